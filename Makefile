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

# logs go to the stage's folder; a failing stage prints its tail
run = $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

.PHONY: all tile-place tile-views top-place tile-cts tile-route tile-eco tile-finish ci-tile-place top-checks check-cases pictures early-tile early-top clean

all: tile-place top-place

# tile
$(tile)/synth.v: $(tile_rtl) flow/platform.tcl flow/gre_tile/setup.tcl flow/gre_tile/synth.tcl
	mkdir -p $(tile)
	$(call run,SYNTH_FILES="$(tile_rtl)" SYNTH_INCLUDES="$(call includes,$(TILE_JSON))" $(YOSYS) -c flow/gre_tile/synth.tcl,$(tile)/synth.log)

$(tile)/floorplan.odb: $(tile)/synth.v flow/common.tcl flow/gre_tile/floorplan.tcl flow/gre_tile/pin_order.csv
	$(call run,$(OPENROAD) flow/gre_tile/floorplan.tcl,$(tile)/floorplan.log)

$(tile)/pdn.odb: $(tile)/floorplan.odb flow/gre_tile/pdn.tcl
	$(call run,$(OPENROAD) flow/gre_tile/pdn.tcl,$(tile)/pdn.log)

$(tile)/place.odb: $(tile)/pdn.odb flow/gre_tile/place.tcl constraints/gre_tile.func.sdc
	$(call run,$(OPENROAD) flow/gre_tile/place.tcl,$(tile)/place.log)
	grep -E '^(global_place|place):' $(tile)/place.log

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

# repair on the extracted routed tile and an incremental route of what it changed, on demand (make tile-eco)
$(tile)/eco.odb: $(tile)/route.odb flow/eco.tcl flow/fill.tcl
	$(call run,LEVEL=gre_tile $(OPENROAD) flow/eco.tcl,$(tile)/eco.log)
	grep -E '^(eco_start|eco):' $(tile)/eco.log
	$(call run,LEVEL=gre_tile $(OPENROAD) flow/fill.tcl,$(tile)/fill.log)

$(tile)/finish.odb: $(tile)/route.odb flow/gre_tile/finish.tcl
	$(call run,$(OPENROAD) flow/gre_tile/finish.tcl,$(tile)/finish.log)
	grep -E '^finish:' $(tile)/finish.log

tile-cts: $(tile)/cts.odb
tile-route: $(tile)/route.odb
tile-finish: $(tile)/finish.odb
tile-eco: $(tile)/eco.odb

# top
$(top)/synth.v: $(top_rtl) flow/platform.tcl flow/gre_top/setup.tcl flow/gre_top/synth.tcl
	mkdir -p $(top)
	$(call run,SYNTH_FILES="$(top_rtl)" SYNTH_INCLUDES="$(call includes,$(TOP_JSON))" $(YOSYS) -c flow/gre_top/synth.tcl,$(top)/synth.log)

$(top)/floorplan.odb: $(top)/synth.v $(tile)/views/gre_tile.lef $(tile)/views/gre_tile_slow.lib flow/common.tcl flow/gre_top/floorplan.tcl
	$(call run,$(OPENROAD) flow/gre_top/floorplan.tcl,$(top)/floorplan.log)

$(top)/pdn.odb: $(top)/floorplan.odb flow/gre_top/pdn.tcl
	$(call run,$(OPENROAD) flow/gre_top/pdn.tcl,$(top)/pdn.log)

$(top)/place.odb: $(top)/pdn.odb flow/gre_top/place.tcl constraints/gre_top.func.sdc
	$(call run,$(OPENROAD) flow/gre_top/place.tcl,$(top)/place.log)
	grep -E '^(global_place|place):' $(top)/place.log

top-place: $(top)/place.odb

# checks on the placed tile, as ci runs them
ci-tile-place: $(tile)/place.odb
	$(call run,LEVEL=gre_tile $(OPENROAD) flow/check_place.tcl,$(tile)/check_place.log)
	tail -1 $(tile)/check_place.log
	$(PYTHON) scripts/check_floorplan.py gre_tile $(tile)/place.def
	$(PYTHON) scripts/check_pin_alignment.py --tile $(tile)/place.def --order flow/gre_tile/pin_order.csv

top-checks: $(top)/place.odb
	$(call run,LEVEL=gre_top $(OPENROAD) flow/check_place.tcl,$(top)/check_place.log)
	tail -1 $(top)/check_place.log
	$(PYTHON) scripts/check_floorplan.py gre_top $(top)/place.def
	$(PYTHON) scripts/check_pin_alignment.py --tile $(tile)/place.def --order flow/gre_tile/pin_order.csv --top $(top)/place.def

# each check must fail on its bad input in tests/cases, for the reason given
expect_fail = if $(1) > $(2) 2>&1; then echo "$(2): passed a bad input"; exit 1; fi; grep -q '$(3)' $(2) || { tail -5 $(2); exit 1; }; grep -m1 '$(3)' $(2)
check_place = LEVEL=gre_tile $(OPENROAD) flow/check_place.tcl

check-cases: $(tile)/place.odb
	$(call expect_fail,SDC=tests/cases/gre_tile_unmatched.sdc $(check_place),$(tile)/case_unmatched.log,match nothing)
	$(call expect_fail,SDC=tests/cases/gre_tile_unconstrained.sdc $(check_place),$(tile)/case_unconstrained.log,unconstrained or unclocked)
	$(call expect_fail,PATCH=tests/cases/sram_turned.tcl $(check_place),$(tile)/case_macro.log,may not be placed in R90)
	$(call expect_fail,PATCH=tests/cases/supply_open.tcl $(check_place),$(tile)/case_supply.log,supply pins are not on a supply net)
	$(call expect_fail,$(PYTHON) scripts/check_floorplan.py gre_top tests/cases/top_sram_turned.def --lef tests/cases/gre_tile_small.lef,$(tile)/case_floorplan.log,is turned)
	$(call expect_fail,$(PYTHON) scripts/check_pin_alignment.py --tile tests/cases/tile_partner_offset.def --order tests/cases/pin_order_small.csv,$(tile)/case_pins.log,more than one M6 track apart)

pictures:
	$(PYTHON) flow/picture.py $(tile)/place.def runs/gre_tile_place.png --width 360
	$(PYTHON) flow/picture.py $(top)/place.def runs/gre_top_place.png --width 520 --lef $(tile)/views/gre_tile.lef
	$(PYTHON) flow/render.py $(tile)/gre_tile.gds runs/gre_tile_route.png 360 40,50

early-tile: $(tile)/place.odb
	signoff run signoff/gre_tile.toml --early $(tile)/place.odb

early-top: $(top)/synth.v
	signoff run signoff/gre_top.toml --early $(top)/synth.v

# continuous integration: model, function and constraints of both levels, and the tile flow through placement
.PHONY: ci ci-model ci-function ci-flow ci-units

ci:
	$(MAKE) -j2 ci-function ci-flow
	$(MAKE) ci-units

ci-model:
	$(PYTHON) -m pytest -q tests

ci-function: ci-model
	signoff run signoff/gre_tile.toml --only lock,design,bench,coverage,mutants
	signoff run signoff/gre_top.toml --only lock,design,bench,coverage,mutants

ci-flow: ci-tile-place check-cases
	$(MAKE) early-tile early-top

ci-units:
	$(MAKE) -C tests/unit/tile_chain
	$(MAKE) -C tests/unit/sinr_rate
	$(MAKE) -C tests/unit/tile_core


clean:
	rm -rf $(tile) $(top)

# stages and checks past placement
include $(sort $(wildcard mk/*.mk))
