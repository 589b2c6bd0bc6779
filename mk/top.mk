.PHONY: top-eco top-cts top-route top-finish top-gds tile-gds gds-cases power-sources

# top stages past placement
ECO_THREADS ?= 14

$(top)/cts.odb: $(top)/scan.odb flow/gre_top/cts.tcl $(tile)/views/gre_tile_slow.lib $(tile)/views/gre_tile_fast.lib
	$(call run,BUILD=$(top) TILE_BUILD=$(tile) $(OPENROAD) flow/gre_top/cts.tcl,$(top)/cts.log)
	grep -E '^(tile insertion|clock sinks|cts:|g_.*ahead)' $(top)/cts.log

$(top)/route.odb: $(top)/cts.odb flow/gre_top/route.tcl
	$(call run,BUILD=$(top) TILE_BUILD=$(tile) $(OPENROAD) flow/gre_top/route.tcl,$(top)/route.log)
	grep -E '^global_route:' $(top)/route.log

$(top)/eco.odb: $(top)/route.odb flow/eco.tcl flow/eco_clock.tcl flow/fill.tcl
	$(call run,LEVEL=gre_top ECO_THREADS=$(ECO_THREADS) BUILD=$(top) TILE_BUILD=$(tile) $(OPENROAD) flow/eco.tcl,$(top)/eco.log)
	grep -E '^(eco_start|eco):' $(top)/eco.log
	$(call run,LEVEL=gre_top BUILD=$(top) TILE_BUILD=$(tile) $(OPENROAD) flow/fill.tcl,$(top)/fill.log)

# a second eco round on the first one's extracted layout: slews in every mode, register clock pins on long
# leaf wires, and the tile tree's spacing; it routes again only when it changed something
$(top)/eco.spef: $(top)/eco.odb flow/gre_top/extract.tcl
	$(call run,BUILD=$(top) TILE_BUILD=$(tile) $(OPENROAD) flow/gre_top/extract.tcl,$(top)/extract.log)

# it routes only what it touched, frees the nets of pins that lose their access point in a further try, and
# routes every signal net again if that fails too or ends with violations
eco2 = env LEVEL=gre_top ECO_THREADS=$(ECO_THREADS) ECO_FROM=eco_unfilled ECO_SPEF=eco ECO_OUT=eco2_unfilled BUILD=$(top) TILE_BUILD=$(tile) $(OPENROAD) flow/eco.tcl
$(top)/eco2.odb: $(top)/eco.odb $(top)/eco.spef flow/eco.tcl flow/eco_round.sh flow/fill.tcl
	$(call run,flow/eco_round.sh $(eco2),$(top)/eco2.log)
	grep -E '^(eco_start|eco):' $(top)/eco2.log
	$(call run,LEVEL=gre_top FILL_FROM=eco2_unfilled FILL_TO=eco2 BUILD=$(top) TILE_BUILD=$(tile) $(OPENROAD) flow/fill.tcl,$(top)/fill2.log)

# the top finishes from its second eco round
$(top)/finish.odb $(top)/finish.def $(top)/finish.v $(top)/finish.spef &: $(top)/eco2.odb flow/gre_top/finish.tcl
	$(call run,BUILD=$(top) TILE_BUILD=$(tile) $(OPENROAD) flow/gre_top/finish.tcl,$(top)/finish.log)
	grep -E '^finish:' $(top)/finish.log

top-eco: $(top)/eco2.odb
top-cts: $(top)/cts.odb
top-route: $(top)/route.odb
top-finish: $(top)/finish.odb

# streams of both levels, with the lvt and slvt cells; the platform ships no layout for the sram, which stays
# an empty cell
platform_dir = $(FLOW_HOME)/platforms/asap7
gds_kit = --tech $(platform_dir)/KLayout/asap7.lyt --lef $(platform_dir)/lef/asap7_tech_1x_201209.lef \
  --lef $(platform_dir)/lef/asap7sc7p5t_28_L_1x_220121a.lef --gds $(platform_dir)/gds/asap7sc7p5t_28_L_220121a.gds \
  --lef $(platform_dir)/lef/asap7sc7p5t_28_SL_1x_220121a.lef --gds $(platform_dir)/gds/asap7sc7p5t_28_SL_220121a.gds
gds_sram = --lef $(platform_dir)/lef/fakeram_256x128.lef --allow-empty fakeram_256x128

$(tile)/gre_tile.gds: $(tile)/finish.odb flow/gds.py
	$(call run,$(PYTHON) flow/gds.py --def $(tile)/finish.def --design gre_tile $(gds_kit) --out $@,$(tile)/gds.log)

$(top)/gre_top.gds: $(top)/finish.odb $(tile)/gre_tile.gds flow/gds.py
	$(call run,$(PYTHON) flow/gds.py --def $(top)/finish.def --design gre_top $(gds_kit) $(gds_sram) \
	  --lef $(tile)/views/gre_tile.lef --block $(tile)/gre_tile.gds --out $@,$(top)/gds.log)

tile-gds: $(tile)/gre_tile.gds
top-gds: $(top)/gre_top.gds

# the stream must fail on a block without a layout
gds-cases:
	mkdir -p $(top)
	$(call expect_fail,$(PYTHON) flow/gds.py --def tests/cases/top_sram_turned.def --design gre_top $(gds_kit) $(gds_sram) \
	  --lef tests/cases/gre_tile_small.lef --out $(top)/case_gds.gds,$(top)/case_gds.log,gre_tile has no layout)

check-cases: gds-cases

# feed points for the ir analysis of both levels, from the grids of the routed top and tile
power-sources: $(top)/finish.def $(tile)/finish.def
	$(PYTHON) flow/gre_top/bumps.py gre_top --top $(top)/finish.def > signoff/gre_top.power.toml
	$(PYTHON) flow/gre_top/bumps.py gre_tile --top $(top)/finish.def --tile $(tile)/finish.def > signoff/gre_tile.power.toml
