SHELL := /bin/bash
export TMPDIR := /tmp

TILE_JSON ?= designs/gre_tile.json
TOP_JSON ?= design.json
THREADS ?= 8
OPENROAD ?= openroad -threads $(THREADS) -exit -no_init
YOSYS ?= yosys
PYTHON ?= python3

tile := build/gre_tile
top := build/gre_top

# a list from a design file, with its globs expanded
json = $(shell $(PYTHON) -c 'import glob, json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2]) or []; print(" ".join(name for pattern in value for name in sorted(glob.glob(pattern)) or [pattern]))' $(1) $(2))
tile_rtl = $(call json,$(TILE_JSON),files)
top_rtl = $(call json,$(TOP_JSON),files)
includes = $(addprefix -I,$(call json,$(1),inc))

# logs go to the stage's folder and end with the stage's wall and processor time and peak memory, which
# scripts/stage_times.py collects; a failing stage prints its tail
stage_time = stage time: %e s wall, %U s user, %S s system, %M kB peak resident, exit %x
run = /usr/bin/time -a -o $(2) -f '$(stage_time)' $(SHELL) -c '$(subst ','\'',$(1))' > $(2) 2>&1 || { tail -40 $(2); exit 1; }

.PHONY: all tile-place tile-views top-place tile-cts tile-route tile-eco tile-finish tile-checks top-checks check-cases pictures \
  early-tile early-top stage-times clean

all: tile-place top-place

# tile
$(tile)/synth.v: $(tile_rtl) flow/platform.tcl flow/gre_tile/setup.tcl flow/gre_tile/synth.tcl
	mkdir -p $(tile)
	$(call run,BUILD=$(tile) SYNTH_FILES="$(tile_rtl)" SYNTH_INCLUDES="$(call includes,$(TILE_JSON))" $(YOSYS) -c flow/gre_tile/synth.tcl,$(tile)/synth.log)

$(tile)/floorplan.odb: $(tile)/synth.v flow/common.tcl flow/gre_tile/floorplan.tcl flow/gre_tile/pin_order.csv
	$(call run,BUILD=$(tile) $(OPENROAD) flow/gre_tile/floorplan.tcl,$(tile)/floorplan.log)

$(tile)/pdn.odb: $(tile)/floorplan.odb flow/gre_tile/pdn.tcl
	$(call run,BUILD=$(tile) $(OPENROAD) flow/gre_tile/pdn.tcl,$(tile)/pdn.log)

$(tile)/place.odb: $(tile)/pdn.odb flow/gre_tile/place.tcl constraints/gre_tile.func.sdc
	$(call run,BUILD=$(tile) $(OPENROAD) flow/gre_tile/place.tcl,$(tile)/place.log)
	grep -E '^(global_place|place):' $(tile)/place.log

# global placement alone, for ci
$(tile)/global_place.odb $(tile)/global_place.def &: $(tile)/pdn.odb flow/gre_tile/global_place.tcl constraints/gre_tile.func.sdc
	$(call run,THREADS=$(THREADS) $(OPENROAD) flow/gre_tile/global_place.tcl,$(tile)/global_place.log)
	grep -E '^global_place:' $(tile)/global_place.log

# views for the top from the finished tile, one corner a session (TILE_VIEWS_STAGE=place starts the top early)
TILE_VIEWS_STAGE ?= finish
$(tile)/views/gre_tile.lef $(tile)/views/gre_tile_slow.lib &: $(tile)/$(TILE_VIEWS_STAGE).odb flow/gre_tile/views.tcl
	$(call run,CORNER=SS STAGE=$(TILE_VIEWS_STAGE) $(OPENROAD) flow/gre_tile/views.tcl,$(tile)/views_slow.log)

$(tile)/views/gre_tile_fast.lib: $(tile)/$(TILE_VIEWS_STAGE).odb flow/gre_tile/views.tcl
	$(call run,CORNER=FF STAGE=$(TILE_VIEWS_STAGE) $(OPENROAD) flow/gre_tile/views.tcl,$(tile)/views_fast.log)

$(tile)/views/gre_tile_typical.lib: $(tile)/$(TILE_VIEWS_STAGE).odb flow/gre_tile/views.tcl
	$(call run,CORNER=TT STAGE=$(TILE_VIEWS_STAGE) $(OPENROAD) flow/gre_tile/views.tcl,$(tile)/views_typical.log)

tile-views: $(tile)/views/gre_tile.lef $(tile)/views/gre_tile_slow.lib $(tile)/views/gre_tile_fast.lib $(tile)/views/gre_tile_typical.lib

tile-place: $(tile)/place.odb

$(tile)/cts.odb: $(tile)/scan.odb flow/gre_tile/cts.tcl
	$(call run,$(OPENROAD) flow/gre_tile/cts.tcl,$(tile)/cts.log)
	grep -E '^cts:' $(tile)/cts.log

$(tile)/route.odb: $(tile)/cts.odb flow/gre_tile/route.tcl
	$(call run,$(OPENROAD) flow/gre_tile/route.tcl,$(tile)/route.log)

# repair on the extracted routed tile and an incremental route of what it changed; the tile finishes from it
$(tile)/eco.odb: $(tile)/route.odb flow/eco.tcl flow/fill.tcl
	$(call run,LEVEL=gre_tile $(OPENROAD) flow/eco.tcl,$(tile)/eco.log)
	grep -E '^(eco_start|eco):' $(tile)/eco.log
	$(call run,LEVEL=gre_tile $(OPENROAD) flow/fill.tcl,$(tile)/fill.log)

$(tile)/finish.odb $(tile)/finish.def $(tile)/finish.v $(tile)/finish.spef &: $(tile)/eco.odb flow/gre_tile/finish.tcl
	$(call run,$(OPENROAD) flow/gre_tile/finish.tcl,$(tile)/finish.log)
	grep -E '^finish:' $(tile)/finish.log

tile-cts: $(tile)/cts.odb
tile-route: $(tile)/route.odb
tile-finish: $(tile)/finish.odb
tile-eco: $(tile)/eco.odb

# top
$(top)/synth.v: $(top_rtl) flow/platform.tcl flow/gre_top/setup.tcl flow/gre_top/synth.tcl
	mkdir -p $(top)
	$(call run,BUILD=$(top) SYNTH_FILES="$(top_rtl)" SYNTH_INCLUDES="$(call includes,$(TOP_JSON))" $(YOSYS) -c flow/gre_top/synth.tcl,$(top)/synth.log)

$(top)/floorplan.odb: $(top)/synth.v $(tile)/views/gre_tile.lef $(tile)/views/gre_tile_slow.lib flow/common.tcl flow/gre_top/floorplan.tcl
	$(call run,BUILD=$(top) $(OPENROAD) flow/gre_top/floorplan.tcl,$(top)/floorplan.log)

$(top)/pdn.odb: $(top)/floorplan.odb flow/gre_top/pdn.tcl
	$(call run,BUILD=$(top) $(OPENROAD) flow/gre_top/pdn.tcl,$(top)/pdn.log)

$(top)/place.odb: $(top)/pdn.odb flow/gre_top/place.tcl constraints/gre_top.func.sdc
	$(call run,BUILD=$(top) $(OPENROAD) flow/gre_top/place.tcl,$(top)/place.log)
	grep -E '^(global_place|place):' $(top)/place.log

top-place: $(top)/place.odb

# checks on a placed level: constraints, macros and supplies, floorplan rules and pin alignment
check_place = LEVEL=$(1) ODB=$(2) STAGE=$(basename $(notdir $(2))) THREADS=$(THREADS) $(OPENROAD) flow/check_place.tcl
pin_alignment = $(PYTHON) scripts/check_pin_alignment.py --tile $(1) --order $(2)
pin_order := flow/gre_tile/pin_order.csv

tile-checks: $(tile)/place.odb
	$(call run,$(call check_place,gre_tile,$<),$(tile)/check_place.log)
	grep '^placement checks passed' $(tile)/check_place.log
	$(PYTHON) scripts/check_floorplan.py gre_tile $(tile)/place.def
	$(call pin_alignment,$(tile)/place.def,$(pin_order))

top-checks: $(top)/place.odb
	$(call run,$(call check_place,gre_top,$<),$(top)/check_place.log)
	grep '^placement checks passed' $(top)/check_place.log
	$(PYTHON) scripts/check_floorplan.py gre_top $(top)/place.def
	$(call pin_alignment,$(tile)/place.def,$(pin_order)) --top $(top)/place.def

# each check must fail on its bad input in tests/cases, for the reason given; the placement checks take
# the tile's power grid database, so that they need not wait for placement
expect_fail = if $(1) > $(2) 2>&1; then echo "$(2): passed a bad input"; exit 1; fi; grep -q '$(3)' $(2) || { tail -5 $(2); exit 1; }; grep -m1 '$(3)' $(2)
case_place = $(call check_place,gre_tile,$(tile)/pdn.odb)
place_cases = case-unmatched case-unconstrained case-macro case-supply
.PHONY: $(place_cases) case-floorplan case-scan-pins case-utilization case-pins case-pins-top

check-cases: $(place_cases) case-floorplan case-scan-pins case-utilization case-pins case-pins-top

case-unmatched: $(tile)/pdn.odb
	$(call expect_fail,SDC=tests/cases/gre_tile_unmatched.sdc $(case_place),$(tile)/case_unmatched.log,match nothing)

case-unconstrained: $(tile)/pdn.odb
	$(call expect_fail,SDC=tests/cases/gre_tile_unconstrained.sdc $(case_place),$(tile)/case_unconstrained.log,unconstrained or unclocked)

case-macro: $(tile)/pdn.odb
	$(call expect_fail,PATCH=tests/cases/sram_turned.tcl $(case_place),$(tile)/case_macro.log,may not be placed in R90)

case-supply: $(tile)/pdn.odb
	$(call expect_fail,PATCH=tests/cases/supply_open.tcl $(case_place),$(tile)/case_supply.log,supply pins are not on a supply net)

case-floorplan:
	mkdir -p $(tile)
	$(call expect_fail,$(PYTHON) scripts/check_floorplan.py gre_top tests/cases/top_sram_turned.def --lef tests/cases/gre_tile_small.lef,$(tile)/case_floorplan.log,is turned)

case-scan-pins:
	mkdir -p $(top)
	$(call expect_fail,$(PYTHON) scripts/check_floorplan.py gre_top tests/cases/top_scan_pin_far.def --lef tests/cases/gre_tile_small.lef,$(top)/case_scan_pins.log,at x = 100.044 um is not under tile column 0)

case-utilization:
	mkdir -p $(tile)
	$(call expect_fail,$(PYTHON) scripts/check_floorplan.py gre_tile tests/cases/tile_dense_place.def --order tests/cases/pin_order_small.csv,$(tile)/case_utilization.log,utilization 54.7% is outside 51.7% to 54.4%)

case-pins:
	mkdir -p $(tile)
	$(call expect_fail,$(call pin_alignment,tests/cases/tile_partner_offset.def,tests/cases/pin_order_small.csv),$(tile)/case_pins.log,more than one M6 track apart)

case-pins-top:
	mkdir -p $(top)
	$(call expect_fail,$(call pin_alignment,tests/cases/tile_small.def,tests/cases/pin_order_small.csv) --top tests/cases/top_pin_off_track.def,$(top)/case_pins.log,is not on the M6 track of its tile pin)

pictures:
	$(PYTHON) flow/picture.py $(top)/finish.def runs/gre_top_floorplan.png --width 400 --lef $(tile)/views/gre_tile.lef --clock
	$(PYTHON) flow/picture.py $(tile)/place.def runs/gre_tile_place.png --width 360
	$(PYTHON) flow/picture.py $(top)/place.def runs/gre_top_place.png --width 520 --lef $(tile)/views/gre_tile.lef
	$(PYTHON) flow/render.py $(tile)/gre_tile.gds runs/gre_tile_route.png 360 40,50

# continuous integration: the model, function and constraints of both levels, the tile flow through global
# placement, and the top's floorplan; the parts run side by side
CI_JOBS ?= 8
ci_tile := build/ci/gre_tile
ci_top := build/ci/gre_top
ci_parts := ci-model ci-function-tile ci-function-top ci-tile-place ci-top-floorplan early-tile early-top check-cases \
  share-cases ci-unit-chain ci-unit-sinr ci-unit-core
.PHONY: ci $(ci_parts)

ci:
	$(MAKE) -k -j$(CI_JOBS) --output-sync=target $(ci_parts)

ci-model:
	$(PYTHON) -m pytest -q tests

ci-function-tile:
	signoff run signoff/gre_tile.toml --only lock,design,bench,coverage,mutants

ci-function-top:
	signoff run signoff/gre_top.toml --only lock,design,bench,coverage,mutants

early-tile: $(tile)/global_place.odb
	signoff run signoff/gre_tile.toml --early $<

# the top's floorplan is as far as ci takes the top, and it holds the taps
early-top: $(ci_top)/floorplan.odb
	signoff run signoff/gre_top.toml --early $<

ci-tile-place: $(tile)/global_place.odb
	$(call run,$(call check_place,gre_tile,$<),$(tile)/check_place.log)
	grep '^placement checks passed' $(tile)/check_place.log
	$(PYTHON) scripts/check_floorplan.py gre_tile $(tile)/global_place.def
	$(call pin_alignment,$(tile)/global_place.def,$(pin_order))

# the top's floorplan in a folder of its own, on views of the tile's floorplan, which fixes the tile's size
# and pins; ci thus never replaces the views of the finished tile or the top's own floorplan
$(ci_tile)/views/gre_tile.lef $(ci_tile)/views/gre_tile_slow.lib &: $(tile)/floorplan.odb flow/gre_tile/views.tcl
	mkdir -p $(ci_tile)
	ln -sf $(abspath $<) $(ci_tile)/floorplan.odb
	$(call run,BUILD=$(ci_tile) CORNER=SS STAGE=floorplan $(OPENROAD) flow/gre_tile/views.tcl,$(ci_tile)/views_slow.log)

$(ci_top)/floorplan.odb: $(top)/synth.v $(ci_tile)/views/gre_tile.lef $(ci_tile)/views/gre_tile_slow.lib flow/common.tcl \
    flow/gre_top/floorplan.tcl
	mkdir -p $(ci_top)
	ln -sf $(abspath $<) $(ci_top)/synth.v
	$(call run,BUILD=$(ci_top) TILE_BUILD=$(ci_tile) $(OPENROAD) flow/gre_top/floorplan.tcl,$(ci_top)/floorplan.log)

$(ci_top)/floorplan.def: $(ci_top)/floorplan.odb
	$(call run,printf 'read_db %s\nwrite_def %s\n' $< $@ | $(OPENROAD),$(ci_top)/floorplan_def.log)

ci-top-floorplan: $(ci_top)/floorplan.def $(tile)/global_place.def
	$(PYTHON) scripts/check_floorplan.py gre_top $< --floorplan --lef $(ci_tile)/views/gre_tile.lef
	$(call pin_alignment,$(tile)/global_place.def,$(pin_order)) --top $<

ci-unit-chain:
	$(MAKE) -C tests/unit/tile_chain

ci-unit-sinr:
	$(MAKE) -C tests/unit/sinr_rate

ci-unit-core:
	$(MAKE) -C tests/unit/tile_core

stage-times:
	$(PYTHON) scripts/stage_times.py $(tile) $(top) --out runs/stage_times.rst

clean:
	rm -rf $(tile) $(top) build/ci

# stages and checks past placement
include $(sort $(wildcard mk/*.mk))
