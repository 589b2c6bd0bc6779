ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/tile_core
RTL := $(addprefix $(ROOT)/rtl/tile/,gre_tile_pkg.sv micro_rotation.sv gain_correct.sv cordic_lane.sv \
       rotation_unit.sv angle_unit.sv converge_check.sv tile_state.sv tile_core.sv)
SIM := $(BUILD)/sim/Vtile_core_tb
CASES := $(BUILD)/cases/tile_core
BAD := $(ROOT)/tests/cases/tile_core/flipped

.PHONY: all cases sim run bad gate clean

all: run bad

cases: $(CASES).exp.hex

$(CASES).exp.hex: make_cases.py $(wildcard $(ROOT)/model/gre_model/*.py)
	python3 make_cases.py --out $(CASES) --random 400 --seed 1

sim: $(SIM)

$(SIM): tile_core_tb.sv $(RTL)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --build-jobs 3 \
	  --top-module tile_core_tb -Mdir $(BUILD)/sim tile_core_tb.sv $(RTL) > $(BUILD)/sim.log 2>&1 \
	  || (tail -30 $(BUILD)/sim.log; false)

run: $(SIM) $(CASES).exp.hex
	$(SIM) +cases=$(CASES) +seed=1
	$(SIM) +cases=$(CASES) +seed=2 +ready=30 +gap=40
	$(SIM) +cases=$(CASES) +seed=3 +ready=5 +gap=5

# the harness must reject an expected state with one eigenvector lsb flipped
bad: $(SIM)
	! $(SIM) +cases=$(BAD) +seed=1 > $(BUILD)/bad.log 2>&1
	grep -q "TILE_CORE FAIL" $(BUILD)/bad.log
	@echo "bad expected file rejected"

# the same runs on a generic yosys netlist, to catch RTL that the synthesis front end reads differently
gate: $(CASES).exp.hex
	mkdir -p $(BUILD)/gate
	TMPDIR=/tmp yosys -q -p "read_slang --ignore-assertions --top tile_core $(RTL); synth -flatten -top tile_core; \
	  opt_clean -purge; write_verilog -noattr $(BUILD)/gate/tile_core_gate.v" > $(BUILD)/gate/yosys.log 2>&1
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 3 --top-module tile_core_tb \
	  -Mdir $(BUILD)/gate/sim tile_core_tb.sv $(BUILD)/gate/tile_core_gate.v > $(BUILD)/gate/sim.log 2>&1
	$(BUILD)/gate/sim/Vtile_core_tb +cases=$(CASES) +seed=1
	$(BUILD)/gate/sim/Vtile_core_tb +cases=$(CASES) +seed=3 +ready=5 +gap=5

clean:
	rm -rf $(BUILD)/sim $(BUILD)/cases $(BUILD)/gate $(BUILD)/sim.log $(BUILD)/bad.log
