# flat timing of the assembled array, from both levels' final netlists and parasitics
STA ?= sta -no_init -no_splash -exit -threads $(THREADS)

flat ?= $(top)/flat
flat_spef = $(flat)/gre_top_flat.spef
flat_inner = $(flat)/gre_tile_inner.spef
flat_netlists = TILE_NETLIST=$(tile)/finish.v TOP_NETLIST=$(top)/finish.v
flat_session = OUT=$(flat) $(flat_netlists) FLAT_SPEF=$(flat_spef) TILE_INNER_SPEF=$(flat_inner) $(STA)
flat_runs = func-SS func-FF shift-SS shift-FF

.PHONY: flat-timing clock-skew clock-skew-SS clock-skew-FF flat-cases $(addprefix flat-timing-,$(flat_runs))

# nets through a tile edge joined at the tile pins
$(flat_spef) $(flat_inner) $(flat)/gre_top_flat.joins &: $(top)/finish.spef $(tile)/finish.spef scripts/stitch_spef.py
	mkdir -p $(flat)
	$(call run,$(PYTHON) scripts/stitch_spef.py $(top)/finish.spef $(tile)/finish.spef $(flat_spef) $(flat_inner) $(flat)/gre_top_flat.joins,$(flat)/stitch.log)
	cat $(flat)/stitch.log

# one session for each mode and corner; make -j2 runs two at a time
flat-timing: $(addprefix flat-timing-,$(flat_runs))

$(addprefix flat-timing-,$(flat_runs)): flat-timing-%: $(flat_spef)
	$(call run,MODE=$(firstword $(subst -, ,$*)) CORNER=$(lastword $(subst -, ,$*)) $(flat_session) scripts/flat_timing.tcl,$(flat)/timing_$*.log)
	grep '^flat timing $(subst -, ,$*):' $(flat)/timing_$*.log

clock-skew: clock-skew-SS clock-skew-FF

clock-skew-SS clock-skew-FF: clock-skew-%: $(flat_spef)
	$(call run,MODE=func CORNER=$* $(flat_session) scripts/clock_skew.tcl,$(flat)/skew_$*.log)
	grep '^clock skew $*:' $(flat)/skew_$*.log

# each check must fail on its bad input
flat_case = MODE=func CORNER=SS OUT=$(flat)/cases/$(1) $(flat_netlists) TILE_INNER_SPEF=$(flat_inner) $(STA)
flat_case_pin = g_row[0].g_col[0].u_tile/cov_out_data[0]

flat-cases: $(flat_spef)
	mkdir -p $(flat)/cases
	$(call expect_fail,FLAT_SPEF=tests/cases/absent.spef $(call flat_case,missing_spef) scripts/flat_timing.tcl,$(flat)/cases/missing_spef.log,missing: .*tests/cases/absent.spef)
	$(call expect_fail,PATCH=tests/cases/flat_slow_link.tcl FLAT_SPEF=$(flat_spef) $(call flat_case,slow_link) scripts/flat_timing.tcl,$(flat)/cases/slow_link.log,^tile-to-tile north  *setup .* -[1-9][0-9][0-9][0-9]\.[0-9]  g_row\[1\]\.g_col\[0\]\.u_tile/)
	$(call expect_fail,PATCH=tests/cases/flat_late_tile.tcl FLAT_SPEF=$(flat_spef) $(call flat_case,late_tile) scripts/clock_skew.tcl,$(flat)/cases/late_tile.log,last: g_row\[1\]\.g_col\[1\]\.u_tile/)
	$(PYTHON) tests/cases/flat_spef_fault.py resistance '$(flat_case_pin)' $(flat_spef) $(flat)/cases/high_join.spef
	$(call expect_fail,FLAT_SPEF=$(flat)/cases/high_join.spef $(call flat_case,high_join) scripts/flat_timing.tcl,$(flat)/cases/high_join.log,^tile-to-tile north  *setup .* -[1-9][0-9]*[0-9][0-9]\.[0-9]  g_row\[1\]\.g_col\[0\]\.u_tile/)
	$(PYTHON) tests/cases/flat_spef_fault.py drop-top '$(flat_case_pin)' $(top)/finish.spef $(flat)/cases/top_part_removed.spef
	$(PYTHON) scripts/stitch_spef.py $(flat)/cases/top_part_removed.spef $(tile)/finish.spef $(flat)/cases/no_top_part.spef $(flat)/cases/no_top_part_inner.spef $(flat)/cases/no_top_part.joins
	$(call expect_fail,FLAT_SPEF=$(flat)/cases/no_top_part.spef $(call flat_case,no_top_part) scripts/flat_timing.tcl,$(flat)/cases/no_top_part.log,parasitics miss .*g_row\[1\]\.g_col\[0\]\.u_tile/)
