gre_top, fourth route
=====================

The fourth top was built by ``make -j2 -k signoff`` from an empty build folder
at commit ``96de837``, on the tile of :doc:`gre_tile_route_4`, which the same
run rebuilt and signed off again with the same figures (SIGNOFF PASS, setup
+7.8 ps, hold +7.1 ps). The top was routed and its eco stage was stopped in its
detailed route, after two faults had been found and fixed for the fifth top
(:doc:`gre_top_route_5`). No sign-off of this top was run.

Register match
--------------

``signoff run ... --only rtl`` on a floorplan database of the synthesized top
(88 s) failed as before:

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 88 s
           fail registers: 118 of 4986 registers' next states differ from the RTL: u_dispatch.batch[0],
           u_dispatch.batch[1], u_dispatch.batch[2], u_dispatch.batch_alloc[0], u_dispatch.batch_alloc[1] and 113 more

Every listed register of ``u_dispatch`` is loaded when ``launch`` is true, and
none of those that do not depend on ``launch`` is listed. ``column`` and
``last_column`` both load ``column_choice`` on ``launch``, and their reset
values (0 and ``TILE_COLS - 1``, that is 2) agree only in bit 0, so synthesis
merged ``last_column[0]`` into ``column[0]``. The netlist has no flop of that
name, so the comparison started the RTL's ``last_column[0]`` from a free value.
A proof on ``dispatch`` alone (Yosys ``sat -seq 2``, synthesized with the top's
own commands) shows the difference: from ``state`` = READY, ``column`` = 0,
``last_column[1]`` = 1 and credit in column 0 only, the netlist reads
``last_column`` = 2 and launches to column 0, while the RTL with the free bit
at 1 reads ``last_column`` = 3, tries columns 1, 2 and 3 and does not launch.
The state is not reachable from reset, so the netlist was correct, but the
check cannot pair the registers.

Keeping one of the two registers moves the merge to the other side (194
registers then differ), so ``flow/gre_top/synth.tcl`` now keeps both, as it
already did for ``user_batch`` and ``end_batch``. The synthesized top then
passes, at the cost of one flop:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 113 s
           note: not a full proof: 6 of 19376 compare points rest on 20000 random cycles
           (u_sinr_rate.g_fraction[0], u_sinr_rate.g_fraction[1], u_sinr_rate.g_fraction[2] and 3 more)

The six ``g_fraction`` bits come from a Booth multiplier that the check's proof
leaves undecided. A SAT proof of that multiplier and its table alone, read with
the same reader settings, shows it equal to the RTL.

Scan ports into the tiles
-------------------------

The clock tree met every path but the tile chains' scan inputs, timed in
``func`` against their 500 ps budget:

.. code-block:: text

   tile clock pins: 248.7 to 322.2 ps at SS, 8 delay buffers of 28.6 ps
   clock sinks after 121 pads: 416.1 to 466.1 ps, mean 440.3 ps at SS
   cts: wns -50.2 ps, tns -204.2 ps, cell area 4847.6 um2, 49755 instances

   scan_in[4] (in)                                 949.5
   input689/Y (BUFx6f_ASAP7_75t_L)         22.6    972.1
   place5904/Y (BUFx12f_ASAP7_75t_L)       26.6    998.7
   place5903/Y (BUFx12f_ASAP7_75t_L)      122.1   1120.8
   g_row[0].g_col[2].u_tile/scan_up_in[0]  13.9   1134.6
   library setup time                    -142.2   1084.5   slack -50.2

A tile chain has no top register, so ``scan_in`` feeds the row 0 tile's
``scan_up_in`` pin directly, and that pin's setup in the tile view is 142 ps.
The scan pins sat in the middle group of the south edge, about 190 ps of wire
from the east column. ``flow/gre_top/floorplan.tcl`` now places each tile
chain's ``scan_in`` and ``scan_out`` on the free track nearest its row 0 tile's
chain pins, and ``scripts/check_floorplan.py`` checks that they stand under
their column (``make case-scan-pins`` shows it failing on a pin under the wrong
column). The eco stage of this top brought the path only to -41.6 ps, with 4
endpoints left.

Detailed route
--------------

The route stage took 82 minutes beside the fifth top's stages, 75 of them in
detailed routing, and ended clean after 17 iterations, with a peak of 14.0 GB:

==========  ==========  ==========
iteration   violations  wall time
==========  ==========  ==========
0           8,129       22:32
1           1,028       27:46
2           511         11:15
3           12          5:42
4 to 16     4 to 3      under 5 min each
17          0           0:01
==========  ==========  ==========

The first pass leaves the same mix as the earlier tops, most of it end-of-line
keep-out and rechecks on M2. The per-iteration reports of the fifth top's route
(``route.drc.rpt-1.rpt``, after iteration 1) place what the first iterations
leave: 955 violations, of which 588 lie between x = 160 and 240 um, the
strip's middle column, and 381 between y = 80 and 100 um, the top of the
strip below the array. That is where the fences pack the strip's logic and
where the column ports and clock spine meet the tiles, so the router's
first passes there are a matter of pin access among dense cells rather than a
fault of one net or layer. Per instance the top's first pass leaves fewer
violations than the tile's (163 against 214 per 1,000 instances), and both
converge. No change was made for it.

Eco stage
---------

.. code-block:: text

   eco_start: wns -54.9 ps, tns -1265.4 ps, cell area 4868.7 um2, 49895 instances
   repair_timing -setup: -54.864 -> -41.574 ps, 88 -> 4 endpoints (scan_up_in of the east row 0 tile)
   [INFO RSZ-0046] Found 333 endpoints with hold violations.   worst -44.1 ps
   [INFO RSZ-0032] Inserted 430 hold buffers.
   eco: 889 nets of changed cells and 19252 nets around them to route again

The route stage leaves timing repair to the eco stage, because the global
router's wires of the tile tree are not the ones that detailed routing draws.
The eco stage therefore inserts several hundred hold buffers, and clearing the
wires within 3 um of each changed cell frees about 20,000 nets, so its detailed
route starts like a first pass (7,936 violations after iteration 0). It was
stopped there. A shorter eco route needs fewer changes at this stage, which
means hold repair on better parasitics before detailed routing.
