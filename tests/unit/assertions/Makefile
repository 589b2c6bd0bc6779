# bad cases of the RTL assertions, each run on a patched copy of the RTL
ROOT := $(abspath ../../..)
OUT ?= $(ROOT)/build/assertions
JOBS ?= 4
PYTHON ?= python3
VERILATOR ?= verilator
SHELL := /bin/bash

# one build at a time, so that JOBS bounds the threads
.NOTPARALLEL:

# the runs take seconds, so an unoptimized build is the faster choice
build_command = $(VERILATOR) --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --build-jobs $(JOBS) \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

json_files = $(shell cd $(ROOT) && $(PYTHON) -c 'import glob, json, sys; print(" ".join(name for pattern in json.load(open(sys.argv[1]))["files"] for name in sorted(glob.glob(pattern))))' $(1))
packages_first = $(filter %_pkg.sv,$(1)) $(filter-out %_pkg.sv,$(1))
rtl_files := $(call json_files,design.json)

# benches
core.top := tile_core_tb
core.bench := tests/unit/tile_core/tile_core_tb.sv
core.rtl := $(addprefix rtl/tile/,gre_tile_pkg.sv micro_rotation.sv gain_correct.sv cordic_lane.sv rotation_unit.sv \
  angle_unit.sv converge_check.sv tile_state.sv tile_core.sv)
core.args := +cases=$(OUT)/cases/tile_core +seed=1
core.pass := ^TILE_CORE PASS
core.inputs := $(OUT)/cases/tile_core.exp.hex

chain.top := tile_chain_tb
chain.bench := $(addprefix tests/unit/tile_chain/,chain_reference_pkg.sv core_port_model.sv column_tile.sv tile_chain_tb.sv)
chain.rtl := rtl/common/rst_sync.sv $(addprefix rtl/tile/,tile_passthrough.sv tile_north.sv tile_skid.sv tile_south.sv tile_chain.sv eig_sort.sv)
chain.pass := ^BENCH PASS

tile.top := gre_tile_tb
tile.bench := tb/gre_tile_tb.sv
tile.rtl := $(call packages_first,$(call json_files,designs/gre_tile.json))
tile.pass := ^BENCH PASS

top.top := gre_top_tb
top.bench := tb/gre_top_tb.sv tests/fourstate/models.v
top.rtl := $(call packages_first,$(rtl_files))
top.pass := ^BENCH PASS

# a case names its bench, its run arguments, and the file and line text of the assertion that must
# fire. Its patch is tests/cases/assertions/CASE.patch unless it names another (rtl for none), and
# the run on the RTL takes the same arguments unless the case gives its own.
CASES := write_decode_ahead_step write_decode_ahead_start step_open claim_vectoring claim_phase_1 claim_phase_2 \
  claim_recode claim_issue claim_hold claim_block claim_converge long_step load_slot_free framing no_underflow \
  buffer_empty_when_written own_packet_whole done_held packet_framing credit_bound top_row_taken

write_decode_ahead_step.bench := core
write_decode_ahead_step.assert := rtl/tile/tile_core.sv write_decode_ahead: assert

write_decode_ahead_start.bench := core
write_decode_ahead_start.assert := rtl/tile/tile_core.sv write_decode_ahead: assert

step_open.bench := core
step_open.assert := rtl/tile/tile_core.sv step_read[s] |-> !step_open[s]

claim_vectoring.bench := core
claim_vectoring.assert := rtl/tile/tile_core.sv !(claim_vectoring[0] && claim_vectoring[1])

claim_phase_1.bench := core
claim_phase_1.assert := rtl/tile/tile_core.sv !(claim_phase_1[0] && claim_phase_1[1])

claim_phase_2.bench := core
claim_phase_2.assert := rtl/tile/tile_core.sv !(claim_phase_2[0] && claim_phase_2[1])

claim_recode.bench := core
claim_recode.assert := rtl/tile/tile_core.sv !(claim_recode[0] && claim_recode[1])

claim_issue.bench := core
claim_issue.assert := rtl/tile/tile_core.sv !(claim_issue[0] && claim_issue[1])

claim_hold.bench := core
claim_hold.assert := rtl/tile/tile_core.sv !(claim_hold[0] && claim_hold[1])

# windows of four and three cycles meet only when both slots share a frame, and the wider
# windows fail first then, so these runs go on past the first failures
claim_block.patch := slots_one_frame
claim_block.bench := core
claim_block.args := +verilator+error+limit+1000
claim_block.assert := rtl/tile/tile_core.sv !(claim_block[0] && claim_block[1])

claim_converge.patch := slots_one_frame
claim_converge.bench := core
claim_converge.args := +verilator+error+limit+1000
claim_converge.assert := rtl/tile/tile_core.sv !(claim_converge[0] && claim_converge[1])

# the write-back decode wraps at the half frame, so a longer step shows in the windows, not in step_open
long_step.bench := core
long_step.assert := rtl/tile/tile_core.sv !(claim_issue[0] && claim_issue[1])

load_slot_free.bench := tile
load_slot_free.args := +test=forward
load_slot_free.assert := rtl/tile/tile_core.sv load_valid |-> slot_free[load_slot]

# a packet of four beats from the strip
framing.patch := rtl
framing.bench := chain
framing.args := +test=replay +case=tests/cases/tile_chain/short_packet.hex
framing.good := +test=merge +seed=1
framing.assert := rtl/tile/tile_north.sv framing: assert

no_underflow.bench := tile
no_underflow.args := +test=merge
no_underflow.assert := rtl/tile/tile_skid.sv no_underflow: assert

buffer_empty_when_written.bench := chain
buffer_empty_when_written.args := +test=merge +seed=1
buffer_empty_when_written.assert := rtl/tile/tile_south.sv buffer_empty_when_written: assert

own_packet_whole.bench := chain
own_packet_whole.args := +test=merge +seed=1
own_packet_whole.assert := rtl/tile/tile_south.sv own_packet_whole: assert

done_held.bench := tile
done_held.args := +test=quadrants
done_held.assert := rtl/tile/eig_sort.sv done_held: assert

packet_framing.bench := top
packet_framing.args := +test=workload
packet_framing.assert := rtl/top/result_collect.sv packet_framing: assert

credit_bound.bench := top
credit_bound.args := +test=rank1
credit_bound.assert := rtl/top/dispatch.sv credit_bound: assert

top_row_taken.bench := top
top_row_taken.args := +test=workload
top_row_taken.assert := rtl/top/gre_top.sv top_row_taken: assert

patch_of = $(or $($(1).patch),$(1))
binary = $(OUT)/$(1)/$(2)/V$($(2).top)
bad_args = $($($(1).bench).args) $($(1).args)
good_args = $(or $($(1).good),$(call bad_args,$(1)))
assert_file = $(firstword $($(1).assert))
assert_text = $(wordlist 2,100,$($(1).assert))

.PHONY: all $(CASES)
all: $(CASES)

$(OUT)/cases/tile_core.exp.hex: $(ROOT)/tests/unit/tile_core/make_cases.py $(wildcard $(ROOT)/model/gre_model/*.py)
	cd $(ROOT) && $(PYTHON) $< --out $(OUT)/cases/tile_core --random 4 --count 10

# copy of the RTL with one patch applied
define copy_rule
$(OUT)/$(1)/src.stamp: $(addprefix $(ROOT)/,$(rtl_files)) $(2)
	@echo "copy the RTL to $(1)"
	@rm -rf $(OUT)/$(1)/src
	@mkdir -p $(OUT)/$(1)/src
	@cp -r $(ROOT)/rtl $(OUT)/$(1)/src
	@$(if $(2),patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(OUT)/$(1)/src -i $(2))
	@touch $$@
endef

define build_rule
$(call binary,$(1),$(2)): $(OUT)/$(1)/src.stamp $(addprefix $(ROOT)/,$($(2).bench))
	@echo "build $(2) bench on $(1)"
	@$(build_command) --top-module $($(2).top) -Mdir $(OUT)/$(1)/$(2) $(addprefix $(ROOT)/,$($(2).bench)) \
	  $(addprefix $(OUT)/$(1)/src/,$($(2).rtl)) > $(OUT)/$(1)/$(2).build.log 2>&1 \
	  || { tail -20 $(OUT)/$(1)/$(2).build.log; exit 1; }
endef

# the run on the RTL must pass, and the run on the patched copy must stop at the assertion's line
define case_rule
$(1): $(call binary,rtl,$($(1).bench)) $(call binary,$(call patch_of,$(1)),$($(1).bench)) $($($(1).bench).inputs)
	@mkdir -p $(OUT)/runs
	@cd $(ROOT); log=$(OUT)/runs/$(1).rtl.log; \
	  $(call binary,rtl,$($(1).bench)) $(call good_args,$(1)) > $$$$log 2>&1; status=$$$$?; \
	  if [ $$$$status -ne 0 ] || ! grep -q '$($($(1).bench).pass)' $$$$log || grep -q 'Assertion failed\|%Error\|BENCH FAIL' $$$$log; then \
	    echo "$(1): the run on the RTL fails (see $$$$log)"; exit 1; fi
	@cd $(ROOT); log=$(OUT)/runs/$(1).log; source=$(OUT)/$(call patch_of,$(1))/src/$(call assert_file,$(1)); \
	  line=$$$$(grep -nF '$(call assert_text,$(1))' $$$$source | cut -d: -f1); \
	  [ "$$$$(wc -w <<< "$$$$line")" = 1 ] || { echo "$(1): no single line of $$$$source holds the assertion"; exit 1; }; \
	  if $(call binary,$(call patch_of,$(1)),$($(1).bench)) $(call bad_args,$(1)) > $$$$log 2>&1; then \
	    echo "$(1): passed a bad input (see $$$$log)"; exit 1; fi; \
	  where="$(notdir $(call assert_file,$(1))):$$$$line: Assertion failed"; \
	  grep -q "%Error: $$$$where" $$$$log || { echo "$(1): the run does not fail at $$$$where (see $$$$log)"; tail -5 $$$$log; exit 1; }; \
	  echo "$(1): passes on the RTL, stops on the bad input at $$$$(grep -m1 -o "\[[0-9]*\] %Error: $$$$where in [^:]*" $$$$log)"
endef

patches := $(sort $(foreach case,$(CASES),$(call patch_of,$(case))))
builds := $(sort $(foreach case,$(CASES),$(call patch_of,$(case)):$($(case).bench) rtl:$($(case).bench)))

$(eval $(call copy_rule,rtl,))
$(foreach patch,$(filter-out rtl,$(patches)),$(eval $(call copy_rule,$(patch),$(ROOT)/tests/cases/assertions/$(patch).patch)))
$(foreach pair,$(builds),$(eval $(call build_rule,$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair))))))
$(foreach case,$(CASES),$(eval $(call case_rule,$(case))))
