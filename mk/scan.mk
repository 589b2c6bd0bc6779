VERILATOR ?= verilator
# the netlist that the shift runs on: scan for the stitched one, finish for the final one
SCAN_STAGE ?= scan

.PHONY: tile-scan top-scan scan-sim-tile scan-sim-top scan-sim-cases

$(tile)/scan.odb $(tile)/scan_chains.txt &: $(tile)/place.odb flow/scan.tcl flow/gre_tile/scan.tcl
	$(call run,BUILD=$(tile) $(OPENROAD) flow/gre_tile/scan.tcl,$(tile)/scan.log)
	grep -E '^(chain|scan:)' $(tile)/scan.log

# the tile chains' lengths at the top come from the tile's report
$(top)/scan.odb $(top)/scan_chains.txt &: $(top)/place.odb $(tile)/scan_chains.txt flow/scan.tcl flow/gre_top/scan.tcl
	$(call run,BUILD=$(top) TILE_BUILD=$(tile) $(OPENROAD) flow/gre_top/scan.tcl,$(top)/scan.log)
	grep -E '^(chain|scan:)' $(top)/scan.log

tile-scan: $(tile)/scan.odb
top-scan: $(top)/scan.odb

# shift simulation: cell behaviour from the liberty, the netlist of a stage, one run over every chain,
# with the chain lengths compiled in from the level's report; a hierarchical build in an old folder fails
# to link, so each build starts afresh
verilate = $(VERILATOR) --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-PINMISSING \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -I$(abspath $(dir $(@D))) $(abspath $(filter-out %.svh,$^))
scan_bench = tests/scan/missing_cells.v tests/scan/scan_shift.sv

%/scan_sim/cells.v: tests/scan/cells.tcl flow/platform.tcl
	mkdir -p $(@D)
	$(call run,LEVEL=$(notdir $*) MODELS=$@ $(YOSYS) -c tests/scan/cells.tcl,$(@D)/cells.log)

%/scan_sim/chains.svh: %/scan_chains.txt tests/scan/chains.awk
	mkdir -p $(@D)
	awk -f tests/scan/chains.awk $< > $@

$(tile)/scan_sim/$(SCAN_STAGE).v: $(tile)/$(SCAN_STAGE).odb tests/scan/netlist.tcl
	mkdir -p $(@D)
	$(call run,LEVEL=gre_tile ODB=$< NETLIST=$@ $(OPENROAD) tests/scan/netlist.tcl,$(@D)/netlist.log)

$(top)/scan_sim/$(SCAN_STAGE).v: $(top)/$(SCAN_STAGE).odb tests/scan/netlist.tcl
	mkdir -p $(@D)
	$(call run,LEVEL=gre_top ODB=$< NETLIST=$@ $(OPENROAD) tests/scan/netlist.tcl,$(@D)/netlist.log)

$(tile)/scan_sim/obj/Vtile_tb: $(tile)/scan_sim/chains.svh $(tile)/scan_sim/cells.v $(tile)/scan_sim/$(SCAN_STAGE).v $(scan_bench) tests/scan/tile_tb.sv
	rm -rf $(@D)
	$(call run,$(verilate) --top-module tile_tb -Mdir $(@D),$(tile)/scan_sim/verilate.log)

# the top runs on the tile's netlist of the same stage, verilated once for all twelve; the tile's
# ports look combinational from outside, so the links between neighbours show up as false loops,
# and the tile's library is only linked when the model folder is given relative to the working one
$(top)/scan_sim/obj/Vtop_tb: $(top)/scan_sim/chains.svh tests/scan/top.vlt $(top)/scan_sim/cells.v \
    $(tile)/scan_sim/$(SCAN_STAGE).v $(top)/scan_sim/$(SCAN_STAGE).v $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v \
    $(scan_bench) tests/scan/top_tb.sv
	rm -rf $(@D)
	$(call run,(cd $(dir $(@D)) && $(verilate) --hierarchical -Wno-UNOPTFLAT -Wno-SPECIFYIGN --top-module top_tb -Mdir obj),$(top)/scan_sim/verilate.log)

scan-sim-tile: $(tile)/scan_sim/obj/Vtile_tb
	$(call run,$<,$(tile)/scan_sim/shift.log)
	grep -E '^(chain|scan shift)' $(tile)/scan_sim/shift.log

scan-sim-top: $(top)/scan_sim/obj/Vtop_tb
	$(call run,$<,$(top)/scan_sim/shift.log)
	grep -E '^(chain|scan shift)' $(top)/scan_sim/shift.log

# a tile netlist with one scan input opened, and the good netlist against a report that claims one flop more
$(tile)/scan_case/open/open.v: $(tile)/scan.odb tests/scan/netlist.tcl tests/cases/scan_open_input.tcl
	mkdir -p $(@D)
	$(call run,LEVEL=gre_tile ODB=$< PATCH=tests/cases/scan_open_input.tcl NETLIST=$@ $(OPENROAD) tests/scan/netlist.tcl,$(@D)/netlist.log)

$(tile)/scan_case/open/chains.svh: $(tile)/scan_sim/chains.svh
	mkdir -p $(@D)
	cp $< $@

$(tile)/scan_case/open/obj/Vtile_tb: $(tile)/scan_case/open/chains.svh $(tile)/scan_sim/cells.v $(tile)/scan_case/open/open.v $(scan_bench) tests/scan/tile_tb.sv
	rm -rf $(@D)
	$(call run,$(verilate) --top-module tile_tb -Mdir $(@D),$(tile)/scan_case/open/verilate.log)

$(tile)/scan_case/longer/chains.svh: $(tile)/scan_chains.txt tests/scan/chains.awk
	mkdir -p $(@D)
	awk '$$1 == "dn1" { $$2 += 1 } { print }' $< | awk -f tests/scan/chains.awk > $@

$(tile)/scan_case/longer/obj/Vtile_tb: $(tile)/scan_case/longer/chains.svh $(tile)/scan_sim/cells.v $(tile)/scan_sim/$(SCAN_STAGE).v $(scan_bench) tests/scan/tile_tb.sv
	rm -rf $(@D)
	$(call run,$(verilate) --top-module tile_tb -Mdir $(@D),$(tile)/scan_case/longer/verilate.log)

scan-sim-cases: $(tile)/scan_case/open/obj/Vtile_tb $(tile)/scan_case/longer/obj/Vtile_tb
	$(call expect_fail,$(tile)/scan_case/open/obj/Vtile_tb,$(tile)/scan_case/open/shift.log,bits wrong for a length)
	$(call expect_fail,$(tile)/scan_case/longer/obj/Vtile_tb,$(tile)/scan_case/longer/shift.log,bits wrong for a length)
