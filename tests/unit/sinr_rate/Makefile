# unit harness of sinr_rate against the bit-exact rate model
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/top_rtl/unit/sinr_rate
RTL := $(ROOT)/rtl/common/clock_gate.sv $(ROOT)/rtl/top/product_pipe.sv $(ROOT)/rtl/top/sinr_rate.sv
BENCH := icg_model.sv sinr_rate_tb.sv
SEEDS := 1 2 3
BAD := $(ROOT)/tests/cases/sinr_rate/wrong_rate

.PHONY: all build run bad
all: run bad

$(BUILD)/Vsinr_rate_tb: $(RTL) $(BENCH)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module sinr_rate_tb -Mdir $(BUILD) $(BENCH:%=$(CURDIR)/%) $(RTL) > $(BUILD)/build.log 2>&1

build: $(BUILD)/Vsinr_rate_tb

run: build
	@for seed in $(SEEDS); do \
	  python3 gen_vectors.py --seed $$seed --out $(BUILD)/seed$$seed || exit 1; \
	  log=$(BUILD)/seed$$seed.log; \
	  $(BUILD)/Vsinr_rate_tb +case=$(BUILD)/seed$$seed +verilator+quiet > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q '%Error\|BENCH FAIL' $$log; then \
	    echo "pass seed $$seed: $$(grep '^sent' $$log)"; \
	  else echo "FAIL seed $$seed (see $$log)"; exit 1; fi; \
	done

# the case with one wrong expected rate must make the run fail
bad: build
	@if $(BUILD)/Vsinr_rate_tb +case=$(BAD) +verilator+quiet > $(BUILD)/bad.log 2>&1 && \
	  grep -q '^BENCH PASS' $(BUILD)/bad.log; then echo "FAIL wrong rate was not caught"; exit 1; \
	else echo "pass wrong rate caught: $$(grep -m 1 '^vector' $(BUILD)/bad.log)"; fi
