gre_top, sixth route
====================

The sixth top takes the fixes that the fifth one's sign-off called for
(:doc:`gre_top_route_5`), on the same signed-off tile (:doc:`gre_tile_route_4`):

- ``eig_last`` is the output stage's last bit gated with ``eig_valid``, so it
  is known from reset (commit ``5329064``; plan, RTL freeze);
- the top's synthesis maps one tie cell per constant pin (commit ``c56c159``);
- the eco stage locks only the cells that kept their master (commit ``a7dae26``);
- the clock tree stage pads the strip's register tree with its clock nets
  estimated as M5 wires, and counts the tile trunk as one sink at its root
  (commit ``5329064``; plan, Clocks and reset);
- the trunk's rule is three times the minimum width, an odd multiple, as the
  deck's M6.W.3 and M7.W.3 ask.

It was built from synthesis to GDS alone on the machine, and then through a
full ``signoff run signoff/gre_top.toml --record`` on 11 cores, beside the flat
timing and skew runs. That sign-off found three misses. A second eco round on
the routed database mended two of them and the flat timing's, and left the
third and one open net that the round made itself (below).

Flow
----

.. code-block:: text

   global_place: wns -17.8 ps, tns -17.8 ps, cell area 4522.5 um2, 48419 instances
   place: wns 0.0 ps, tns 0.0 ps, cell area 4599.3 um2, 48603 instances
   tile clock pins: 242.4 to 315.3 ps at SS, 7 delay buffers of 29.4 ps
   tile trunk: 207.1 to 280.0 ps from its root to the tile pins, mean 253.8 ps
   clock sinks after 186 pads: 484.3 to 544.0 ps, mean 517.8 ps at SS
   cts: wns -1.0 ps, tns -6.5 ps, cell area 4988.2 um2, 51286 instances
   global_route: wns -52.4 ps, tns -5665.1 ps, cell area 5011.6 um2, 51445 instances
   eco_start: wns -92.7 ps, tns -12881.8 ps, cell area 5011.6 um2, 51445 instances
   repair_timing -setup: 436 endpoints, 378 cells resized (375 to SLVT), 1 cloned: +9.6 ps
   repair_timing -hold: 22 hold buffers, +5.0 ps
   eco: 804 nets of changed cells and 8987 nets around them to route again
   finish: wns 0.0 ps, tns 0.0 ps, cell area 5014.9 um2, 170642 instances
   finish: worst hold 5.0 ps

The strip's registers now read later at the clock tree stage (mean 517.8 ps
against 451.6 ps), because the M5 estimate sees the register tree's long wires
that the trunk's values had hidden. The tree stage then timed the tile trunk
with M5 values too, read the tile pins late, and put three ``HB4`` hold
buffers on each ``pt_in`` path to the tiles. On the extracted layout those
paths missed setup by up to 92.7 ps, and the eco stage's repair met them by
turning the hold buffers into SLVT cells. The global-route figures time the
tile tree on the global router's channel routes, as before.

Detailed routing went from 8,635 violations after its first pass to 0 in 61
minutes; the eco stage's detailed route from 6,488 to 0 in 7 iterations and 65
minutes.

=================  =========  ===========
stage              wall time  peak memory
=================  =========  ===========
synthesis          0:23       0.3 GB
placement          4:03       1.2 GB
scan               0:27       1.2 GB
clock tree         3:05       1.6 GB
route              67:05      14.4 GB
eco                67:46      14.9 GB
finish and GDS     1:23       1.4 GB
=================  =========  ===========

Eco detailed routing
--------------------

The fifth top's eco stage freed about 18,600 nets for 103 changed cells, and
its detailed route took 67 minutes. A trial on the fifth top's routed database
freed only the nets of cells within 1 um of a changed cell (4,593 instead of
17,847 neighbours): the router's first iteration still took 20.9 minutes
(18.7 before, each beside another route) and still left 7,090 violations
(8,234 before). The first iteration works over the whole die and reroutes it,
whatever the number of freed nets, and leaves about as many violations as the
first detailed route of the top (8,100 to 8,600). It does not reroute a wire
that its own check finds clean, though: the M6 spacing marker below survived
the second round unchanged. The eco stage's detailed route therefore costs
about as much as the first one; freeing fewer nets does not shorten it, and
the trial was not adopted.

Sign-off after the first eco round
----------------------------------

The run took 44 minutes on 11 cores beside the flat timing and skew runs, 44
minutes of it DRC on 504 of the die's 2,520 windows. It passed the register
match (7 of 7), the gate-level simulation (24 of 24), setup in both modes at
every corner (+8.9 ps), hold (+5.0 ps), output setup, port skew (36.6 ps
against 50; it was 54.5), IR drop (VDD 0.78%, VSS 1.13%), power (340.2 mW),
every DRC rule, the bench, the goals and the mutants. The placement overlap,
the short, the DRC rules of the fifth top and its port misses are gone. It
failed on three new misses:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst wire5822/A 0.348 ns (at most 0.32), _48121_/Y 0.3265 ns (at most 0.32)
   fail slew/func/TT: 64.111 ps (at most 60), u_apb_regs.active_power_noise0[25]$_SDFFE_PN0P_/CLK; 2 of 4921 pins over
   fail rules/Metal_Spacing/M6: 4 in .../routing/violations.txt: column_res_data[88] and tile_row_0_clk at 229.424 101.888 um

- ``wire5822/A`` is a buffer of the ``scan_en`` tree, 140 um from its
  driver. ``repair_design`` leaves that tree alone, since the functional
  constraints hold ``scan_en`` constant, and sign-off checks slews in every
  mode. An SLVT driver took it only from 354.0 to 352.9 ps at FF: the wire
  sets it. ``_48121_`` is an ``INVx1`` that drives a row 0 tile's
  ``cov_in_data`` pin across the channel.
- The two register clock pins hang on one leaf buffer, 107 and 66 um away.
- The technology's spacing table asks 72 nm beside any M6 or M7 wire wider than
  33 nm, and the trunk's rule gave 64 (twice the minimum). The fifth top's
  doubled width had the same shortfall without a neighbour at that distance.

The own checks on this layout: the skew across tiles and top passes at SS
(late spread 88.5 ps, early 76.1 ps) and FF; the flat timing passes in shift
at SS and FF and in func at FF, and misses in func at SS on 64 endpoints, the
``pt_in`` paths into the tiles' pass-through registers of the west column
(rows 1 to 3, worst -21.1 ps) and the scan input of row 0's middle tile
(-5.2 ps). The joined parasitics see those paths up to 21 ps slower than the
top's sign-off does through the tile's Liberty view, and they carry the three
hold buffers that the clock tree stage put in.

Second eco round
----------------

``flow/eco.tcl`` runs again on the eco stage's routed database, with the
extraction of that database (``flow/gre_top/extract.tcl``), as the stage
``eco2`` from which the top now finishes. It:

- gives the trunk's rule the technology's 72 nm spacing on M6 and M7 (and the
  clock tree stage creates the rule with it);
- moves a register clock pin whose slew is over 60 ps at SS to the nearest
  leaf of the same clock source within 40 um that arrives within the skew
  allowance, or gives it a leaf buffer of its own (the TT limit lies about 10%
  below SS: 64.1 ps at TT was 70.7 ps at SS);
- reads the slews on the extraction with the scan controls released, against
  304 ps (Liberty's 320 ps less 5%), and upsizes the driver of an overloaded
  output or puts a buffer halfway along a long wire;
- turns the hold buffers on the ``pt_in`` and ``scan_in`` paths into plain
  buffers where the path holds by 40 ps more than their delay, and lets the
  hold repair put back what the extracted layout needs.

.. code-block:: text

   eco: clock_trunk spacing on M6 from 0.064 to 0.072 um
   eco: clock_trunk spacing on M7 from 0.064 to 0.072 um
   eco: u_apb_regs.active_power_noise0\[25\]$_SDFFE_PN0P_ gets eco_clock_18121 (BUFx8_ASAP7_75t_L) on clknet_leaf_166_clk_regs
   eco: u_sinr_rate.f_octave\[0\]$_DFF_P_ from clknet_leaf_166_clk_regs to clknet_leaf_164_clk_regs, 11.7 um from its driver
   eco: wire5822/A at 354.0 ps, 140.0 um from wire5823, gets eco_slew8122 halfway
   eco: _48121_/Y at 326.5 ps, _48121_ from INVx1_ASAP7_75t_L to INVx2_ASAP7_75t_L
   eco: 5 slews over 304 ps mended
   eco: 478 hold buffers on port paths that hold without them become BUFx2_ASAP7_75t_L
   repair_timing -hold: 1 hold buffer, +5.0 ps
   eco: 970 nets of changed cells and 2979 nets around them to route again

The round's detailed route went from 2,726 violations after its first pass to
0 in 64 minutes. The session then stopped with a Tcl error after it had written
its database (``invalid command name "_db"`` on the line after ``write_db``):
the script had been edited while the session was running, and OpenROAD reads a
script as it goes. The database was checked by the sign-off run below. A stray
``make`` then rebuilt the top's stages from the floorplan to global routing in
the build folder, because flow files were newer than those stages, and it was
stopped there; the routed, eco and finished databases were not touched, and the
own checks below ran their recipes by hand on the finished databases. One
name clash was mended by hand before the finish stage: the slew buffer and its
net had both been named ``eco_slew8122``, which the SPEF reader takes for a pin
of that buffer; the net is now ``eco_slew_net8122``, and the script names it
so.

Sign-off after the second eco round
-----------------------------------

.. code-block:: text

   finish: wns 0.0 ps, tns 0.0 ps, cell area 5001.5 um2, 170618 instances
   finish: worst hold 4.9 ps

The run took 43 minutes on 11 cores, 39 of them DRC, beside the clean-clone CI
run. It passed 26 of 29 checks: setup in both modes at every corner (+14.3 ps),
hold (+4.9 ps), every slew (electrical 13 of 13) and clock-pin slew (worst 55.1
ps at TT), port skew (36.2 ps), IR drop (VDD 0.78%, VSS 1.13%), power (340.2
mW), every DRC rule, the register match, the gate-level simulation, the bench
and the mutants. Its figures are recorded in ``runs/signoff.csv``. It failed on:

.. code-block:: text

   FAIL  parasitics   fail SS: 1 of 35868 loaded nets have no or partial parasitics (unrouted or open?): eco_clock_1_clk8121
   FAIL  routing      fail opens: 1 of 36091 signal nets open: eco_clock_1_clk8121 (u_apb_regs.active_power_noise0[25]$_SDFFE_PN0P_/CLK on M1 at 212.463 54.128 um does not reach eco_clock_18121/Y)
                      fail rules/Metal_Spacing/M6: 4 in .../routing/violations.txt: column_res_data[88] and tile_row_0_clk at 229.424 101.888 um
   FAIL  lvs          fail opens: 1 of 36093 nets open: eco_clock_1_clk8121

- The open net is the new leaf buffer's output. The round made it before its
  incremental global route started, so the global router gave it no guide and
  detailed routing left it unrouted. ``flow/eco.tcl`` now makes its clock
  repairs inside the incremental global route; this has not run.
- The M6 spacing markers are the same four as before the round. Raising the
  rule's spacing did not make the router move a wire that its own check finds
  clean, and it holds the neighbour to the LEF's spacing for the neighbour's
  own width. ``flow/gre_top/cts.tcl`` now creates the rule with 72 nm, so that
  the first detailed route keeps that distance; this has not run.

These four items now stand in ``signoff/pending``; a run of the three checks
with those rows (``--only parasitics,routing,lvs``) shows them open. The run
itself started before the rows were written, so it reports them as failed.

The own checks, by their make recipes run by hand on the finished databases:

.. code-block:: text

   gre_tile                 5072    517.33        8260.47  6.26%    < 8%
   gre_top                  1603    149.66        4423.53  3.38%    < 8%
   all (12 tiles + top)    62467   6357.59      103549.22  6.14%    < 8%
   all (12 tiles + top)  11063  873750  1.27%  <= 28%
   gre_tile         8312.61  14566.00       57.07%  58% +- 1
   gre_top strip    8824.11  17141.97       51.48%  52% +- 1
   floorplan checks passed
   pin alignment checks passed: 541 pins
   scan shift passed on 9 chains
   scan shift passed on 4 chains
   FOURSTATE PASS

The flat timing and the skew stopped at once on the open net: ``parasitics miss
a load, the first: u_apb_regs.active_power_noise0[25]$_SDFFE_PN0P_/CLK on the
net driven by eco_clock_18121/Y, which has no parasitics``. They fail, as they
must on a load that they cannot annotate, and their pending rows give the
figures of the first round's layout.

=================  =========  ===========
stage              wall time  peak memory
=================  =========  ===========
second eco round   67:18      15.2 GB
finish and GDS     1:05       1.4 GB
=================  =========  ===========
