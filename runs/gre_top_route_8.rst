gre_top, eighth route
=====================

The eighth top reruns the seventh one's two eco rounds (:doc:`gre_top_route_7`)
from its routed database, with two changes to ``flow/eco.tcl`` that answer the
seventh top's sign-off. The stages up to detailed routing and the tile are
those of the seventh top, since their inputs did not change.

Cause of the M6 spacing markers
-------------------------------

The seventh top's sign-off found 13 M6 spacing markers, 12 of them between
``column_res_data[16]`` and the row 0 clock wire ``tile_row_0_clk``:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:column_res_data\[16\] net:tile_row_0_clk
       bbox = (91.8840, 101.8560) - (115.5480, 101.9200) on Layer M6

The row wire is 96 nm wide under the ``clock_trunk`` rule, centred at
y = 101.968 um, and the signal wire runs 121 um along the track two pitches
below it, so the gap is 64 nm where the technology's spacing table asks
72 nm beside a wire wider than 33 nm. The router reported no violation there,
and ``check_drc`` on the finished database over the same area (x = 80 to
215 um, y = 95 to 110 um) found none either, with the net's rule in place or
taken off. Re-reading only the row wire from sign-off's DEF, where each wide
segment is a plain rectangle, gave 12 M6 spacing markers on the same pairs.
The router therefore checks a wire drawn under a non-default rule as if it
were of the default width, and sign-off, which reads the wires as plain
shapes, holds it to the table.

Fix: while an eco round routes, ``flow/eco.tcl`` puts obstructions on M6
and M7 in a ring beside every wide shape of the ``clock_trunk`` nets, cut
back where it would come near another trunk shape, and removes them before
the database is written. The first round reroutes every signal net, so no
signal wire of the final layout was routed without them.

Slow edges at tile inputs
-------------------------

The flat timing of the seventh top missed by 3.0 ps at the SI pin of
``g_row[0].g_col[1].u_tile/u_chain.u_north.data[34]`` in ``func`` at SS, a
path from ``scan_in[2]`` that the top's own sign-off read at +59.9 ps. The
port buffer ``input687`` (``BUFx2``) drives 17 fF over about 100 um, and the
tile's first hold buffer behind the pin saw 114 ps of slew:

.. code-block:: text

     1   17.0   87.3   43.4 1046.9 v input687/Y (BUFx2_ASAP7_75t_L)
                114.0  26.9 1073.8 v g_row[0].g_col[1].u_tile/hold12058/A (HB4xp67_ASAP7_75t_L)
     1    1.8   43.8  117.7 1191.5 v g_row[0].g_col[1].u_tile/hold12058/Y (HB4xp67_ASAP7_75t_L)
     1    1.7   40.4   95.1 1287.0 v g_row[0].g_col[1].u_tile/hold6935/Y (HB4xp67_ASAP7_75t_L)

The tile's Liberty view holds one setup value at that pin (142.2 ps falling),
taken at the sharp edge of a view written without a driving cell, and the
top's 5% derates do not reach the tile's cells in the top's own timing. The
first buffer took 23 ps more than its neighbours, and the derates on the
tile's part of the path account for most of the rest.

Fix: the eco stage's first round reads the slew at every tile input that a
top cell drives and mends each one over 60 ps at SS as it mends slow pins
(``eco_block_pin_slew``): the driver is upsized when the pin is near it, and
a pin more than 20 um away gets a ``BUFx12`` halfway.

First try, obstructions from 32 nm
----------------------------------

The first version of the keep-out put the obstructions from 32 to 64 nm
beside the trunk, the distance at which the router had let signal wires
stand, so that its own 32 nm from an obstruction would hold other wires at
least 96 nm away. The first round routed clean (8,934 violations after its
first iteration, 0 after its seventh, 86 minutes), but a count of the wide
M6 and M7 shapes of the ``clock_trunk`` nets showed that it had rerouted
three of the four row wires:

.. code-block:: text

   net               route stage         first round
   tile_row_0_clk    2 wide, 259.4 um    38 wide, 252.5 um
   tile_row_1_clk    2 wide, 257.8 um    0 wide: 259.5 um of 24 nm M4
   tile_row_2_clk    2 wide, 259.4 um    0 wide
   tile_row_3_clk    2 wide, 259.4 um    0 wide

Against an obstruction the trunk keeps its own rule's 72 nm, so each ring
at 32 nm read as a violation of the trunk, and the router moved the row
wires off their guides onto narrow M4. The run was stopped in its second
round. The obstructions now stand from 80 to 112 nm, so that the trunk
clears them by more than its rule and other wires stay at least 144 nm
away. That costs the two tracks on each side of a row wire.

First round
-----------

.. code-block:: text

   eco_start: wns -93.8 ps, tns -12858.5 ps, cell area 5012.0 um2, 51447 instances
   eco: 2 register clock pins over 60 ps at SS, 1 moved to a nearer leaf, 1 given a buffer
   eco: 11 slews over 304 ps mended
   eco: 663 hold buffers on port paths that hold without them become BUFx2_ASAP7_75t_L
   eco: 67 block input slews over 60 ps mended
   [INFO RSZ-0051] Resized 125 instances: 2 up, 0 up match, 0 down, 123 VT
   [INFO RSZ-0032] Inserted 20 hold buffers.
   eco: 74 obstructions beside the clock_trunk wires
   eco: 1738 nets of changed cells and 33997 nets around them to route again

The 67 tile inputs over 60 ps were mostly the covariance data into the row 0
tiles, up to 344 ps at ``g_row[0].g_col[2].u_tile/cov_in_data[50]``, 104 um
from its driver. The slew repair had skipped them, since it leaves block
pins alone, and Liberty's 320 ps limit is not carried by the tile's view.
Most got a ``BUFx12`` halfway. The route went from 8,875 violations to 0 in
seven iterations, and the stage took 101 minutes. The row wires 1 to 3 kept
their two wide shapes each, and the row 0 wire, in the channel beside the
strip, was split into 20 wide pieces by the router, 254.4 um of wide wire
in all (the seventh top's was split into 12).

Second round
------------

A later round now mends only what misses sign-off's limits: slews over
Liberty's 320 ps, and no port hold buffers or tile input slews. In the
stopped run the second round had changed 60 cells: two slews over its 304 ps
bar, 56 more port hold buffers and two tile inputs, much as the seventh top's
second round had.

.. code-block:: text

   eco_start: wns 0.0 ps, tns 0.0 ps, cell area 5011.2 um2, 51536 instances
   eco: 0 register clock pins over 60 ps at SS, 0 moved to a nearer leaf, 0 given a buffer
   eco: 0 slews over 320 ps mended
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0039] Resized 1 instances.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   eco: 146 obstructions beside the clock_trunk wires
   eco: 2 nets of changed cells and 34977 nets around them to route again

The setup repair's own slew pass still resized one cell, so the round routed
every signal net again.

The second round's route went from 8,477 violations to 0 in seven
iterations, and the stage took 97 minutes. The trunk came out of it as the
first round left it. The top finished from it:

.. code-block:: text

   finish: wns 0.0 ps, tns 0.0 ps, cell area 5011.1 um2, 170904 instances
   finish: worst hold 4.3 ps

From the route stage's database to GDS the two rounds took 3 hours 19
minutes, against 2 hours 36 minutes for the seventh top's. The first round's
extra time went into its first two iterations (about 30 minutes each against
19).

Sign-off
--------

``signoff run signoff/gre_top.toml --record -j 9`` on the finished top at
``c986fac`` took 51 minutes beside the flat timing, 50 of them in DRC:

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 583 s
           fail pending/rules/Metal_Spacing/M6: nothing fails under the pending row gre_top:routing:rules/Metal_Spacing/M6: remove the row
   PASS  drc          3 of 3 items passed, 3030 s
   SIGNOFF FAIL gre_top (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, faults, record

The M6 spacing markers are gone, and the routing check failed only on their
pending row, which was removed. The other 28 checks passed, among them:

=========================  ===============  ===============
figure                     seventh top      eighth top
=========================  ===============  ===============
setup, worst of all modes  +9.3 ps          +11.4 ps
hold, worst of all modes   +5.6 ps          +4.3 ps (FF)
M6 spacing markers         13               0
DRC violations             0                0
IR drop VDD, VSS           0.78%, 1.13%     0.78%, 1.13%
power at TT                340.1 mW         340.1 mW
port skew                  -                45.8 ps
=========================  ===============  ===============

A second full run with the row removed (``signoff run signoff/gre_top.toml
--record -j 6 --out build/signoff/gre_top8``, 70 minutes beside a CI run)
gave the top's first sign-off pass, with the same figures:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 624 s
   PASS  drc          3 of 3 items passed, 4154 s
   SIGNOFF PASS gre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Own checks
----------

=====================  ==============================================================
check                  eighth top
=====================  ==============================================================
flat timing            func SS fails: 22 ``pt_in`` endpoints into the row 3 west tile,
                       worst -4.6 ps; func FF, shift SS and shift FF pass; the scan
                       input that missed by 3.0 ps holds +3.8 ps
clock skew             SS fails, late spread 105.9 ps (early 92.1 ps); FF passes,
                       91.4 ps
hold-buffer share      6.13% over the array (tile 6.26%, top 3.25%)
SLVT share             1.24% over the array (tile 1.27%, top 0.41%)
utilization            tile 57.07%, strip 51.48%
scan shift             9 top chains and 4 tile chains shift 256 bits
four-state             passes
floorplan and pins     pass, 541 pins
hand-off               ``make handoff`` built every view of both levels; the wrapper
                       read back 1,472 pins, 1,452 with arcs, at SS, TT and FF
=====================  ==============================================================

The flat miss at row 3 is new. The path from ``pt_in[472]`` reaches the
tile pin through the same four top cells as in the seventh top, and the
row 3 tile's clock pin arrives about 5 ps earlier (451.8 ps at the flop
against 456.6 ps), but the rest of the difference has not been traced.

The skew grew by 4.9 ps at the lower left tile. The router split the row 0
clock wire into 20 wide pieces joined by detours on M4 and M5 (12 in the
seventh top), and the row 0 tiles are the last to be clocked. The first
strip registers are the covariance input stage's, on three leaves
(``clknet_leaf_0``, ``_6`` and ``_295`` of ``clk_regs``), at 434.6 ps.
