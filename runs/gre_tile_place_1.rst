gre_tile, first placement
=========================

The first synthesis of the tile RTL gave 66,150 cells and 7,299 um2, of which
4,829 flip-flops (1,408 um2). The swap to scan flops before the floorplan adds
0.073 um2 a flop, so the scan netlist is 7,651 um2. With 10% growth to routing
at 58% this asks for 14,511 um2 of core, and the outline rule gives
120.96 x 120.96 um. That outline is now fixed in ``flow/gre_tile/setup.tcl``.

.. code-block:: text

   swapped 4829 flops for scan flops
   outline 120.960 x 120.960 um, scan netlist 7651.3 um2, 52.3% utilization
   global_place: wns -1.2 ps, tns -1.2 ps, cell area 7650.9 um2, 66693 instances
   place: wns 0.0 ps, tns 0.0 ps, cell area 7723.3 um2, 66866 instances

Timing is at SS with 5% derates, 30 ps of setup uncertainty and ideal clocks.
The worst path runs from the step counter ``u_core.tick[0]`` through the pair
decode into ``u_core.u_angle.recode_angle[0][18]``, 30 cells deep, with 6.5 ps
to spare. The next nine endpoints are the other recode bits, the converge
magnitude and the slot diagonal, all within 11 ps. The decode of the step
counter fans out to 29 loads before the first buffer, so this is the path to
watch once the clock tree adds skew.

The scan enable tree took 172 buffers. Case analysis holds ``scan_en_in`` low,
which hides its load from ``repair_design``, so the flow lifts it while that
net is buffered.

=========================  ==============  ==============
figure                     global place    placed
=========================  ==============  ==============
WNS (SS)                   -1.2 ps         0.0 ps
TNS (SS)                   -1.2 ps         0.0 ps
cell area                  7,650.9 um2     7,723.3 um2
utilization (taps in)      52.5%           53.0%
slew, cap, fanout misses   -               0
=========================  ==============  ==============

Synthesis took 3.5 minutes and floorplan, grid and placement 13.3 minutes on 8
threads. The placement checks (``make ci-tile-place``) and
``signoff run signoff/gre_tile.toml --early`` passed (SIGNOFF PARTIAL, with
lock, placement, exceptions, constrained and sdc passing). The early run notes
4,830 scan inputs without a driver, since the chains are not yet stitched.

Not run yet: clock tree, hold at FF, global routing and its overflow, and any
DRC. The picture shows the cells packed to the placement density of 0.70,
which leaves the north-east and south-west corners light.

.. image:: gre_tile_place.png
