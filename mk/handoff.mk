# hand-off of both levels from their finished builds (make handoff tile=... top=...)
.PHONY: handoff handoff-views handoff-check handoff-cases

HANDOFF ?= build/handoff
handoff_tile = $(HANDOFF)/gre_tile
handoff_top = $(HANDOFF)/gre_top
handoff_logs = $(HANDOFF)/logs
handoff_check = $(HANDOFF)/check

# the finished files are named by absolute path, so that the hand-off never starts their stages again; it
# stops when a build has not finished
tile_final = $(abspath $(tile))
top_final = $(abspath $(top))

# tile views, one corner a session
$(handoff_tile)/gre_tile.lef $(handoff_tile)/gre_tile_slow.lib &: $(tile_final)/finish.odb $(tile_final)/finish.spef flow/gre_tile/views.tcl
	mkdir -p $(handoff_tile) $(handoff_logs)
	$(call run,BUILD=$(tile) VIEWS=$(handoff_tile) CORNER=SS STAGE=finish $(OPENROAD) flow/gre_tile/views.tcl,$(handoff_logs)/gre_tile_views_slow.log)

$(handoff_tile)/gre_tile_typical.lib: $(tile_final)/finish.odb $(tile_final)/finish.spef flow/gre_tile/views.tcl
	mkdir -p $(handoff_tile) $(handoff_logs)
	$(call run,BUILD=$(tile) VIEWS=$(handoff_tile) CORNER=TT STAGE=finish $(OPENROAD) flow/gre_tile/views.tcl,$(handoff_logs)/gre_tile_views_typical.log)

$(handoff_tile)/gre_tile_fast.lib: $(tile_final)/finish.odb $(tile_final)/finish.spef flow/gre_tile/views.tcl
	mkdir -p $(handoff_tile) $(handoff_logs)
	$(call run,BUILD=$(tile) VIEWS=$(handoff_tile) CORNER=FF STAGE=finish $(OPENROAD) flow/gre_tile/views.tcl,$(handoff_logs)/gre_tile_views_fast.log)

# top views, timed on the tile views above
top_views = BUILD=$(top) TILE_BUILD=$(tile) TILE_VIEWS=$(handoff_tile) VIEWS=$(handoff_top) $(OPENROAD) flow/gre_top/views.tcl

$(handoff_top)/gre_top.lef $(handoff_top)/gre_top_slow.lib &: $(top_final)/finish.odb $(top_final)/finish.spef $(handoff_tile)/gre_tile_slow.lib flow/gre_top/views.tcl
	mkdir -p $(handoff_top) $(handoff_logs)
	$(call run,CORNER=SS $(top_views),$(handoff_logs)/gre_top_views_slow.log)

$(handoff_top)/gre_top_typical.lib: $(top_final)/finish.odb $(top_final)/finish.spef $(handoff_tile)/gre_tile_typical.lib flow/gre_top/views.tcl
	mkdir -p $(handoff_top) $(handoff_logs)
	$(call run,CORNER=TT $(top_views),$(handoff_logs)/gre_top_views_typical.log)

$(handoff_top)/gre_top_fast.lib: $(top_final)/finish.odb $(top_final)/finish.spef $(handoff_tile)/gre_tile_fast.lib flow/gre_top/views.tcl
	mkdir -p $(handoff_top) $(handoff_logs)
	$(call run,CORNER=FF $(top_views),$(handoff_logs)/gre_top_views_fast.log)

# netlists with supply pins
$(handoff_tile)/gre_tile.pg.v: $(tile_final)/finish.odb
	mkdir -p $(handoff_tile) $(handoff_logs)
	printf 'read_db %s\nwrite_verilog -include_pwr_gnd %s\n' $(tile)/finish.odb $@ > $(handoff_logs)/gre_tile_netlist.tcl
	$(call run,$(OPENROAD) $(handoff_logs)/gre_tile_netlist.tcl,$(handoff_logs)/gre_tile_netlist.log)

$(handoff_top)/gre_top.pg.v: $(top_final)/finish.odb
	mkdir -p $(handoff_top) $(handoff_logs)
	printf 'read_db %s\nwrite_verilog -include_pwr_gnd %s\n' $(top)/finish.odb $@ > $(handoff_logs)/gre_top_netlist.tcl
	$(call run,$(OPENROAD) $(handoff_logs)/gre_top_netlist.tcl,$(handoff_logs)/gre_top_netlist.log)

handoff_views = $(addprefix $(handoff_tile)/,gre_tile.lef gre_tile_slow.lib gre_tile_typical.lib gre_tile_fast.lib gre_tile.pg.v) \
  $(addprefix $(handoff_top)/,gre_top.lef gre_top_slow.lib gre_top_typical.lib gre_top_fast.lib gre_top.pg.v)

handoff-views: $(handoff_views)

# the top's views around a one-instance wrapper; the ports that the views leave without arcs are the scan
# controls, constant in func, and the unread write data and reserved result bits under [[allow]] in signoff/gre_top.toml
handoff_untimed = scan_en scan_mode $(foreach bit,$(shell seq 16 31),apb_pwdata[$(bit)]) \
  $(foreach bit,23 28 29 30 31 $(shell seq 47 61),grp_data[$(bit)])
wrapper = CHECK=wrapper VIEWS=$(handoff_top) UNTIMED="$(handoff_untimed)" $(OPENROAD) flow/gre_top/views.tcl

handoff-check: $(handoff_views)
	mkdir -p $(handoff_check)
	$(call run,CORNER=SS WORK=$(handoff_check) $(wrapper),$(handoff_logs)/wrapper_slow.log)
	grep '^wrapper SS:' $(handoff_logs)/wrapper_slow.log
	$(call run,CORNER=TT WORK=$(handoff_check) $(wrapper),$(handoff_logs)/wrapper_typical.log)
	grep '^wrapper TT:' $(handoff_logs)/wrapper_typical.log
	$(call run,CORNER=FF WORK=$(handoff_check) $(wrapper),$(handoff_logs)/wrapper_fast.log)
	grep '^wrapper FF:' $(handoff_logs)/wrapper_fast.log

# the wrapper must fail on an abstract without one of its pins
handoff-cases: $(handoff_views)
	mkdir -p $(handoff_check)/cases
	awk -v pin=grp_ready -f tests/cases/handoff_drop_pin.awk $(handoff_top)/gre_top.lef > $(handoff_check)/cases/gre_top.lef
	$(call expect_fail,CORNER=SS LEF=$(handoff_check)/cases/gre_top.lef WORK=$(handoff_check)/cases $(wrapper),$(handoff_check)/cases/wrapper_pin.log,grp_ready is in the liberty but not in the lef)

# a copy and its origin: file, hand-off name, build, log of the stage that wrote it
deliver = cp $(1) $(HANDOFF)/$(2) && printf '%s\t%s\t%s\n' $(2) $(3) $(if $(wildcard $(4)),$(4),none) >> $(HANDOFF)/origins.txt
# a view written here: hand-off name, build it was taken from, log
made = printf '%s\t%s\t%s\n' $(1) $(2) $(3) >> $(HANDOFF)/origins.txt

handoff: handoff-check handoff-cases
	mkdir -p $(HANDOFF)/runs
	rm -f $(HANDOFF)/origins.txt
	$(call deliver,$(tile)/finish.odb,gre_tile/gre_tile.odb,$(tile),$(tile)/finish.log)
	$(call deliver,$(tile)/finish.def,gre_tile/gre_tile.def,$(tile),$(tile)/finish.log)
	$(call deliver,$(tile)/gre_tile.gds,gre_tile/gre_tile.gds,$(tile),$(tile)/gds.log)
	$(call deliver,$(tile)/finish.v,gre_tile/gre_tile.v,$(tile),$(tile)/finish.log)
	$(call deliver,$(tile)/finish.spef,gre_tile/gre_tile.spef,$(tile),$(tile)/finish.log)
	$(call deliver,$(tile)/scan_chains.txt,gre_tile/scan_chains.txt,$(tile),$(tile)/scan.log)
	$(call deliver,constraints/gre_tile.func.sdc,gre_tile/gre_tile.func.sdc,repository,none)
	$(call deliver,constraints/gre_tile.shift.sdc,gre_tile/gre_tile.shift.sdc,repository,none)
	$(call deliver,flow/gre_tile/pin_order.csv,gre_tile/pin_order.csv,repository,none)
	$(call made,gre_tile/gre_tile.lef,$(tile),$(handoff_logs)/gre_tile_views_slow.log)
	$(call made,gre_tile/gre_tile_slow.lib,$(tile),$(handoff_logs)/gre_tile_views_slow.log)
	$(call made,gre_tile/gre_tile_typical.lib,$(tile),$(handoff_logs)/gre_tile_views_typical.log)
	$(call made,gre_tile/gre_tile_fast.lib,$(tile),$(handoff_logs)/gre_tile_views_fast.log)
	$(call made,gre_tile/gre_tile.pg.v,$(tile),$(handoff_logs)/gre_tile_netlist.log)
	$(call deliver,$(top)/finish.odb,gre_top/gre_top.odb,$(top),$(top)/finish.log)
	$(call deliver,$(top)/finish.def,gre_top/gre_top.def,$(top),$(top)/finish.log)
	$(call deliver,$(top)/gre_top.gds,gre_top/gre_top.gds,$(top),$(top)/gds.log)
	$(call deliver,$(top)/finish.v,gre_top/gre_top.v,$(top),$(top)/finish.log)
	$(call deliver,$(top)/finish.spef,gre_top/gre_top.spef,$(top),$(top)/finish.log)
	$(call deliver,$(top)/scan_chains.txt,gre_top/scan_chains.txt,$(top),$(top)/scan.log)
	$(call deliver,constraints/gre_top.func.sdc,gre_top/gre_top.func.sdc,repository,none)
	$(call deliver,constraints/gre_top.shift.sdc,gre_top/gre_top.shift.sdc,repository,none)
	$(call made,gre_top/gre_top.lef,$(top),$(handoff_logs)/gre_top_views_slow.log)
	$(call made,gre_top/gre_top_slow.lib,$(top),$(handoff_logs)/gre_top_views_slow.log)
	$(call made,gre_top/gre_top_typical.lib,$(top),$(handoff_logs)/gre_top_views_typical.log)
	$(call made,gre_top/gre_top_fast.lib,$(top),$(handoff_logs)/gre_top_views_fast.log)
	$(call made,gre_top/gre_top.pg.v,$(top),$(handoff_logs)/gre_top_netlist.log)
	$(call deliver,runs/README.rst,runs/README.rst,repository,none)
	{ echo "commit $$(git rev-parse HEAD)"; \
	  changes=$$(git status --porcelain | wc -l); \
	  if [ $$changes -eq 0 ]; then echo "tree clean"; else echo "tree dirty ($$changes paths changed or untracked)"; fi; \
	  printf 'file\tbytes\tsha256\tbuild\tlog\n'; \
	  while IFS=$$'\t' read -r name build log; do \
	    printf '%s\t%s\t%s\t%s\t%s\n' $$name $$(stat -c %s $(HANDOFF)/$$name) $$(sha256sum $(HANDOFF)/$$name | cut -d' ' -f1) $$build $$log; \
	  done < $(HANDOFF)/origins.txt; } > $(HANDOFF)/manifest.txt
	rm $(HANDOFF)/origins.txt
	cat $(HANDOFF)/manifest.txt
