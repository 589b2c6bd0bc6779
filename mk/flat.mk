# flat timing of the assembled array, from both levels' final netlists and parasitics
STA ?= sta -no_init -no_splash -exit -threads $(THREADS)

flat ?= $(top)/flat
flat_tile = TILE_NETLIST=$(tile)/finish.v TILE_SPEF=$(tile)/finish.spef
flat_top = TOP_NETLIST=$(top)/finish.v TOP_SPEF=$(top)/finish.spef TOP_ESTIMATE=
flat_session = OUT=$(flat) $(flat_tile) $(flat_top) $(STA)

# the cases may run on the placed top while it has no final files: flat_case_top=TOP_ESTIMATE=$(top)/place.odb
flat_case_top ?= $(flat_top)
flat_case = OUT=$(flat)/cases $(flat_tile) $(flat_case_top) OPENROAD="$(OPENROAD)" $(STA)

.PHONY: flat-timing clock-skew flat-cases

flat-timing:
	mkdir -p $(flat)
	$(call run,CORNER=SS $(flat_session) scripts/flat_timing.tcl,$(flat)/timing_SS.log)
	grep '^flat timing SS:' $(flat)/timing_SS.log
	$(call run,CORNER=FF $(flat_session) scripts/flat_timing.tcl,$(flat)/timing_FF.log)
	grep '^flat timing FF:' $(flat)/timing_FF.log

clock-skew:
	mkdir -p $(flat)
	$(call run,CORNER=SS $(flat_session) scripts/clock_skew.tcl,$(flat)/skew_SS.log)
	grep '^clock skew SS:' $(flat)/skew_SS.log
	$(call run,CORNER=FF $(flat_session) scripts/clock_skew.tcl,$(flat)/skew_FF.log)
	grep '^clock skew FF:' $(flat)/skew_FF.log

# each check must fail on its bad input
flat-cases:
	mkdir -p $(flat)/cases
	$(call expect_fail,CORNER=SS OUT=$(flat)/cases $(flat_tile) TOP_NETLIST=$(top)/finish.v TOP_SPEF=tests/cases/absent.spef TOP_ESTIMATE= $(STA) scripts/flat_timing.tcl,$(flat)/cases/missing_spef.log,missing: .*tests/cases/absent.spef)
	$(call expect_fail,CORNER=SS PATCH=tests/cases/flat_slow_link.tcl $(flat_case) scripts/flat_timing.tcl,$(flat)/cases/slow_link.log,^tile-to-tile  setup .* -[1-9][0-9][0-9][0-9]\.[0-9]  g_row\[1\]\.g_col\[0\]\.u_tile/)
	$(call expect_fail,CORNER=SS PATCH=tests/cases/flat_late_tile.tcl $(flat_case) scripts/clock_skew.tcl,$(flat)/cases/late_tile.log,last: g_row\[1\]\.g_col\[1\]\.u_tile/)
