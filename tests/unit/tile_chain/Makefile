# unit harness of the tile periphery: column chain, merge, sort, reset
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/tile_periph/unit
RTL := $(ROOT)/rtl/common/rst_sync.sv $(addprefix $(ROOT)/rtl/tile/,tile_passthrough.sv tile_north.sv tile_skid.sv tile_south.sv tile_chain.sv eig_sort.sv)
BENCH := chain_reference_pkg.sv core_port_model.sv column_tile.sv tile_chain_tb.sv
TESTS := take_forward merge reset random
SEEDS := 1 2 3

.PHONY: all build run bad reset-stage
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

# the reset stage as the plain register it was before its asynchronous clear
# (tests/cases/tile_chain/plain_reset_stage.patch): the reset runs of this bench and of the tile and top benches,
# the latter two from a random start, must pass on the RTL and fail on a patched copy
PYTHON ?= python3
JOBS ?= 4
STAGE_CASE := $(BUILD)/plain_reset_stage
STAGE_PATCH := $(ROOT)/tests/cases/tile_chain/plain_reset_stage.patch
VARIANTS := unpatched patched
case_build = verilator --binary --timing --assert --timescale 1ns/1ps --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style --build-jobs $(JOBS)

# design files with packages first, and the plusargs entry of a run, from a design file
json_files = $(shell cd $(ROOT) && $(PYTHON) -c 'import glob, json, sys; names = [n for p in json.load(open(sys.argv[1]))["files"] for n in sorted(glob.glob(p))]; print(" ".join(sorted(names, key=lambda n: not n.endswith("_pkg.sv"))))' $(1))
run_args = $(shell cd $(ROOT) && $(PYTHON) -c 'import json, sys; print(next(a for a in json.load(open(sys.argv[1]))["bench"]["plusargs"] if a.split()[0] == sys.argv[2]))' $(1) $(2))
tile_files := $(call json_files,designs/gre_tile.json)
top_files := $(call json_files,design.json)
unit_args := +test=reset +seed=1
tile_args := $(call run_args,designs/gre_tile.json,+test=reset)
top_args := $(call run_args,design.json,+test=corereset)

.PRECIOUS: $(STAGE_CASE)/%/src.stamp
$(STAGE_CASE)/%/src.stamp: $(wildcard $(ROOT)/rtl/*/*.sv) $(STAGE_PATCH)
	rm -rf $(STAGE_CASE)/$*/rtl
	mkdir -p $(STAGE_CASE)/$*
	cp -r $(ROOT)/rtl $(STAGE_CASE)/$*
	if [ $* = patched ]; then patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(STAGE_CASE)/$* -i $(STAGE_PATCH); fi
	touch $@

$(STAGE_CASE)/%/unit/Vtile_chain_tb: $(STAGE_CASE)/%/src.stamp $(BENCH)
	$(case_build) --top-module tile_chain_tb -Mdir $(@D) $(BENCH:%=$(CURDIR)/%) \
	  $(subst $(ROOT)/,$(STAGE_CASE)/$*/,$(RTL)) > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

$(STAGE_CASE)/%/tile/Vgre_tile_tb: $(STAGE_CASE)/%/src.stamp $(ROOT)/tb/gre_tile_tb.sv
	$(case_build) --top-module gre_tile_tb -Mdir $(@D) $(ROOT)/tb/gre_tile_tb.sv \
	  $(addprefix $(STAGE_CASE)/$*/,$(tile_files)) > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

$(STAGE_CASE)/%/top/Vgre_top_tb: $(STAGE_CASE)/%/src.stamp $(ROOT)/tb/gre_top_tb.sv $(ROOT)/tests/fourstate/models.v
	$(case_build) --top-module gre_top_tb -Mdir $(@D) $(ROOT)/tb/gre_top_tb.sv $(ROOT)/tests/fourstate/models.v \
	  $(addprefix $(STAGE_CASE)/$*/,$(top_files)) > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

reset-stage: $(foreach variant,$(VARIANTS),$(addprefix $(STAGE_CASE)/$(variant)/,unit/Vtile_chain_tb tile/Vgre_tile_tb top/Vgre_top_tb))
	@cd $(ROOT); for bench in unit:Vtile_chain_tb tile:Vgre_tile_tb top:Vgre_top_tb; do \
	  name=$${bench%%:*}; \
	  case $$name in unit) args="$(unit_args)";; tile) args="$(tile_args)";; *) args="$(top_args)";; esac; \
	  [ -n "$$args" ] || { echo "FAIL no reset run for the $$name bench in its design file"; exit 1; }; \
	  for variant in $(VARIANTS); do \
	    log=$(STAGE_CASE)/$$variant/$$name.log; \
	    $(STAGE_CASE)/$$variant/$$name/$${bench#*:} $$args +period_ns=1 > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '%Error\|BENCH FAIL\|^ERROR' $$log; then \
	      [ $$variant = unpatched ] || { echo "FAIL $$name $$args passed the plain reset stage (see $$log)"; exit 1; }; \
	    else \
	      [ $$variant = patched ] || { echo "FAIL $$name $$args fails on the RTL (see $$log)"; exit 1; }; \
	      echo "pass $$name $$args: the plain reset stage fails at $$(grep -m 1 '%Error\|^ERROR\|BENCH FAIL' $$log)"; \
	    fi; \
	  done; \
	done
