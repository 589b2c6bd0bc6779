# unit harness of the tile periphery: column chain, merge, sort, reset
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/tile_periph/unit
RTL := $(addprefix $(ROOT)/rtl/tile/,tile_passthrough.sv tile_north.sv tile_skid.sv tile_south.sv tile_chain.sv eig_sort.sv)
BENCH := chain_reference_pkg.sv core_port_model.sv column_tile.sv tile_chain_tb.sv
TESTS := take_forward merge reset random
SEEDS := 1 2 3

.PHONY: all build run bad
all: run bad

$(BUILD)/Vtile_chain_tb: $(RTL) $(BENCH)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tile_chain_tb -Mdir $(BUILD) $(BENCH:%=$(CURDIR)/%) $(RTL) > $(BUILD)/build.log 2>&1

build: $(BUILD)/Vtile_chain_tb

run: build
	@for test in $(TESTS); do for seed in $(SEEDS); do \
	  log=$(BUILD)/$$test.$$seed.log; \
	  $(BUILD)/Vtile_chain_tb +test=$$test +seed=$$seed +verilator+quiet > $$log 2>&1; \
	  if [ $$? -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '%Error\|BENCH FAIL' $$log; then \
	    echo "pass $$test seed $$seed: $$(grep '^sent' $$log)"; \
	  else echo "FAIL $$test seed $$seed (see $(BUILD)/$$test.$$seed.log)"; exit 1; fi; \
	done; done

# the broken packet in tests/cases/tile_chain must make the run fail
bad: build
	@if $(BUILD)/Vtile_chain_tb +test=replay +case=$(ROOT)/tests/cases/tile_chain/short_packet.hex +verilator+quiet > $(BUILD)/bad.log 2>&1 && \
	  grep -q '^BENCH PASS' $(BUILD)/bad.log; then echo "FAIL short packet was not caught"; exit 1; \
	else echo "pass short packet caught: $$(grep -m 1 -o 'Assertion failed.*\|BENCH FAIL.*' $(BUILD)/bad.log)"; fi
