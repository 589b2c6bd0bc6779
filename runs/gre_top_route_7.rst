gre_top, seventh route
======================

The seventh top carries the two fixes that the sixth one's last sign-off called
for (:doc:`gre_top_route_6`), and runs every eco feature in its first round:

- the clock tree stage creates the tile trunk's rule with the 72 nm spacing
  that the technology's table asks beside an M6 or M7 wire wider than 33 nm;
- the eco stage makes its register clock-pin repairs inside the incremental
  global route, so that a new leaf buffer's net gets a guide.

The tile is the signed-off fourth tile (:doc:`gre_tile_route_4`). Its eco stage
ran again with the current ``flow/eco.tcl`` and changed nothing, and a full
``signoff run signoff/gre_tile.toml`` on the finished tile at ``510db24`` gave
SIGNOFF PASS with the recorded figures (setup +7.8 ps, hold +7.1 ps, 28
checks passed). The top was built from synthesis at ``510db24``, alone on the
machine but for that run.

Flow
----

.. code-block:: text

   global_place: wns -17.8 ps, tns -17.8 ps, cell area 4522.5 um2, 48419 instances
   place: wns 0.0 ps, tns 0.0 ps, cell area 4599.3 um2, 48603 instances
   tile clock pins: 242.4 to 315.3 ps at SS, 7 delay buffers of 29.4 ps
   tile trunk: 207.1 to 280.0 ps from its root to the tile pins, mean 253.8 ps
   clock sinks after 186 pads: 484.3 to 544.0 ps, mean 517.8 ps at SS
   cts: wns -1.0 ps, tns -6.5 ps, cell area 4988.2 um2, 51286 instances
   global_route: wns -53.9 ps, tns -5907.9 ps, cell area 5012.0 um2, 51447 instances
   global_route: worst hold -214.5 ps

Up to the clock tree the stages repeat the sixth top's figures exactly. The
wider spacing of the trunk's rule moves the global route a little (-53.9 ps
against -52.4 ps). Detailed routing went from 8,328 violations after its first
pass to 0 in 8 iterations and 65 minutes.

First eco round, stopped
------------------------

.. code-block:: text

   eco_start: wns -93.8 ps, tns -12858.5 ps, cell area 5012.0 um2, 51447 instances
   eco: u_apb_regs.active_power_noise0\[25\]$_SDFFE_PN0P_ gets eco_clock_18095 (BUFx8_ASAP7_75t_L) on clknet_leaf_166_clk_regs
   eco: u_sinr_rate.f_octave\[0\]$_DFF_P_ from clknet_leaf_166_clk_regs to clknet_leaf_164_clk_regs, 11.7 um from its driver
   eco: 2 register clock pins over 60 ps at SS, 1 moved to a nearer leaf, 1 given a buffer
   eco: 11 slews over 304 ps mended
   eco: 663 hold buffers on port paths that hold without them become BUFx2_ASAP7_75t_L
   repair_timing -setup: 125 cells resized (123 to another Vt): +9.7 ps
   repair_timing -hold: 21 endpoints, 20 hold buffers
   eco: 1609 nets of changed cells and 11107 nets around them to route again
   [INFO DRT-0199]   Number of violations = 6806.
   [INFO DRT-0199]   Number of violations = 673.
   [ERROR DRT-1231] Pin u_sinr_rate.d_quotient\[10\]$_DFF_P_/D does not have access point

The round's repairs did in one pass what the sixth top needed two rounds for.
Its detailed route then stopped 56 minutes in, in its third iteration, on a
register input that the round had not touched.

The database just before ``detailed_route`` was written by a probe session
(the stage script with ``detailed_route`` replaced by ``write_db``). In it,
the register, its master (``SDFHx1``), its orientation and the 30 cells within
2 um of it are as routed, the net on its ``D`` pin keeps its wire, and the pin has its
stored access point. The router's own pin access found an access point for
every standard-cell pin (``#stdCellPinNoAp = 0``). The pin therefore lost its
access point only inside the router, once the third iteration ripped up the
kept wire that ends on it.

The fix is in ``flow/eco.tcl`` (commit ``1eb3c0f``): with ``eco_reroute_all``,
which the top sets, a round that changes anything takes the wires of every
signal net and routes them again from their guides, so that no kept wire meets
the new pin access. The clock nets keep their wires, so the tree that the
round timed stays as extracted. This costs nothing in time: the eco route's
first iteration already reworks the whole die and takes 19 to 25 minutes
(:doc:`gre_top_route_6`), about as long as the first iteration of the full
route.

First eco round with every signal net rerouted
-----------------------------------------------

The round ran again from the routed database with ``eco_reroute_all``. Its
repairs came out the same, and 34,004 nets went back to their guides:

.. code-block:: text

   eco: 1609 nets of changed cells and 34004 nets around them to route again
   [INFO DRT-0199]   Number of violations = 8472.
   [INFO DRT-0199]   Number of violations = 1015.
   [INFO DRT-0199]   Number of violations = 627.
   [INFO DRT-0199]   Number of violations = 25.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.

Its first iteration took 19 minutes, as the kept-wire rounds' did, and the
route ended clean after 7 iterations. The whole stage took 73 minutes, against
68 for the sixth top's first round.

The second round, on the extraction of the first one's layout, found setup met
and no clock pin over 60 ps, and still changed 60 cells: 56 more hold buffers
on port paths that hold without them became plain buffers, and four loads of
one ``wire8096`` buffer between 304 and 307.3 ps (Liberty's limit is 320 ps, the
round's own bar 304 ps) got buffers. Any change costs a detailed route of the
whole die, so the second round routed again (1,214 violations after its second
iteration).

.. code-block:: text

   eco_start: wns 0.0 ps, tns 0.0 ps, cell area 4997.1 um2, 51476 instances
   eco: 0 register clock pins over 60 ps at SS, 0 moved to a nearer leaf, 0 given a buffer
   eco: 4 slews over 304 ps mended
   eco: 56 hold buffers on port paths that hold without them become BUFx2_ASAP7_75t_L
   eco: 119 nets of changed cells and 34897 nets around them to route again

The second round's route ended clean after its eighth iteration, and the
top finished from it:

.. code-block:: text

   finish: wns 0.0 ps, tns 0.0 ps, cell area 4996.5 um2, 170822 instances
   finish: worst hold 5.6 ps

Sign-off
--------

``signoff run signoff/gre_top.toml --record -j 11`` took 35 minutes beside the
flat timing and skew runs, the DRC ending last. It passed 28 checks, among
them setup in both modes at every corner (+9.3 ps), hold (+5.6 ps), every slew
and clock-pin slew, parasitics, LVS (no open net), IR, power (340.1 mW), the
register match and the gate-level simulation. It failed on one check:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 580 s
         fail rules/Metal_Spacing/M6: 13 in .../routing/violations.txt: column_res_data[16] and tile_row_0_clk at 103.716 101.888 um, ...
   SIGNOFF FAIL gre_top (not signed off): 28 passed; failed: routing

The open net of the sixth top is gone. The trunk rule created at 72 nm did not
clear the M6 spacing: 13 markers now lie along the row 0 clock wire at
y = 101.9 um beside ``column_res_data[16]``. Their distances have not been read
yet.

The flat timing and skew, by the recipes of ``mk/flat.mk`` run by hand on the
finished databases:

.. code-block:: text

   flat timing func FF: PASS
   flat timing func SS: FAIL (top-to-tile south row 0 setup misses at 1 endpoints)
   top-to-tile south row 0    setup        513        1       -3.0  g_row[0].g_col[1].u_tile/u_chain.u_north.data[34]$_DFF_P_/SI
   flat timing shift FF: PASS
   flat timing shift SS: PASS
   clock skew FF: PASS
   clock skew SS: FAIL (late spread 101.0 ps)

The 64 ``pt_in`` misses of the sixth top are gone. One scan input misses in
func by 3.0 ps, and the late skew at SS is 1.0 ps over its 100 ps. The
hold-buffer, SLVT and utilization shares, the scan shift simulations, the
top's floorplan checks and the four-state simulation were not run on this
build.

=================  =========  ===========
stage              wall time  peak memory
=================  =========  ===========
synthesis          0:23       0.3 GB
placement          3:01       1.2 GB
scan               0:25       1.2 GB
clock tree         2:55       1.6 GB
route              64:48      14.3 GB
eco, stopped       56:30      15.1 GB
eco, rerouted      73:20      14.8 GB
extraction         0:15       0.6 GB
second eco round   82:37      14.7 GB
finish and GDS     1:02       1.4 GB
=================  =========  ===========
