gre_top, ninth route
====================

The ninth top is the first build on a new machine, whose build folder came
empty. It began as ``make -j4 -k signoff`` from a clean clone at ``81be916``,
which carries the eighth top's flow (:doc:`gre_top_route_8`) and a second eco
round that routes only what it touched. On this machine the whole run would
not have ended inside a working session, so it was stopped after the top's
detailed route, and the eco rounds ran again from there on 14 threads with a
new first-round step that pads early strip clock leaves (``304ae3a``).

Machine
-------

The new machine has the same size (15 cores, 48 GB) on an Intel Xeon at
2.0 GHz under KVM. Every stage ran slower than on the machine of the earlier
records (``runs/stage_times.rst`` then and now):

========================  =================  =================
stage                     earlier machine    this machine
========================  =================  =================
gre_top/synth             0:23               0:57
gre_top/place             3:01               6:42
gre_tile/route            44:26              1:02:36
gre_top/route             1:04:48            2:10:11
gre_top/route, processor  7:11:51            14:58:16
========================  =================  =================

The single-threaded stages took 2.0 to 2.5 times as long, and the top's
detailed route twice the processor time for the same result. By the earlier
machine's stage times ``make signoff`` added up to about 6 hours 50 minutes,
and on this one it would take about twice that.

Tile and top to the route stage
-------------------------------

The tile repeated the fourth tile's figures exactly (:doc:`gre_tile_route_4`),
and its sign-off in this run passed with the same figures:

.. code-block:: text

   cts: wns -3.0 ps, tns -12.8 ps, cell area 8305.8 um2, 71890 instances
   global_route: wns -1.8 ps, tns -2.4 ps, cell area 8312.6 um2, 71964 instances
   finish: wns 0.0 ps, tns 0.0 ps, cell area 8312.6 um2, 148193 instances
   SIGNOFF PASS gre_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

In the clone's folder ``signoff`` found no lock to compare, so the lock check
was not applicable there; it passes in the project's checkout. Setup +7.8 ps
and hold +7.1 ps are the recorded figures.

The top repeated the seventh top's stages up to detailed routing
(:doc:`gre_top_route_7`): placement at 0.0 ps, the clock tree at -1.0 ps,
global route at -53.9 ps, and a detailed route from 8,328 violations after
its first pass to 0.

Fault in ``make signoff``
-------------------------

On an empty build folder make stopped the flat-timing cases of ``own-cases``
at once, because no rule named ``finish.spef`` as a target:

.. code-block:: text

   make: *** No rule to make target 'build/gre_top/finish.spef', needed by 'build/gre_top/flat/gre_top_flat.spef'.

The finish stages of both levels now name the DEF, netlist and SPEF they write
as targets (``cb5811d``).

Early strip clock leaves
------------------------

The eighth top's flat skew check failed at SS with a late spread of 105.9 ps,
from the covariance input stage's registers (434.6 ps) to the lower left
tile's last register (540.4 ps). On the ninth top's routed database, with the
route stage's extraction, the strip's 4,848 registers arrive at 435.6 to
516.7 ps at SS (tenth percentile 465.7, median 486.2), and the earliest leaves
are those of the eighth top:

.. code-block:: text

   clknet_leaf_295_clk_regs                 435.6 ps
   clknet_leaf_6_clk_regs                   436.1 ps
   clknet_leaf_0_clk_regs                   437.0 ps
   clknet_4_8_0_u_eig_egress.data_clk       447.5 ps
   clknet_4_9_0_u_eig_egress.data_clk       447.8 ps
   clknet_leaf_199_clk_regs                 454.8 ps

The tile clock pins arrive at 309.6 to 347.9 ps. The row 0 pins of the outer
columns are the latest (347.0 and 347.9 ps) and see the slowest edges (100.8
and 102.8 ps, against 42 to 78 ps at the other pins). With the view's longest
clock tree path (159.3 ps) the tiles' last register would be at 507.2 ps,
33 ps earlier than the flat check found on the eighth top: the view is timed
at a sharp edge on its clock pin, and the joined pin wire adds about 10 ps.

The clock tree stage pads the strip's registers to the tiles' mean insertion
delay on its own wire estimate, and the three covariance leaves stand near the
``clk`` port. The first eco round now reads the tile pins and the view on the
extracted layout, and pads each strip leaf whose first register is more than
half a pad step (10 ps) below 45 ps under the tiles' last registers with the
clock tree stage's pad buffer (``BUFx8``, about 17 ps) in front of its leaf
buffer (``flow/eco_clock.tcl``). A session on the routed database, without
routing, padded the five leaves above and moved the first three to 452.0 to
454.1 ps.

The flat skew check on the routed database before any eco round (the route
stage's netlist and extraction, joined at the tile pins with the finished
tile's; ``scripts/clock_skew.tcl`` in ``func`` at SS, 706 s) passes with a
late spread of 96.4 ps, from the covariance input stage (435.6 ps) to the
lower right tile's last register (532.0 ps); the early spread is 83.7 ps.
The view-based estimate above (507.2 ps) reads the tiles' last register 25 ps
early here. In the eighth top the first eco round's route moved the row 0
tiles about 8 ps later, to 540.4 ps. With the three covariance leaves padded
to about 452 ps and the next unpadded leaf at 454.8 ps, the same layout
would read about 80 ps.

First eco round
---------------

The round ran on 14 threads from the routed database (``304ae3a``):

.. code-block:: text

   eco_start: wns -93.8 ps, tns -12858.5 ps, cell area 5012.0 um2, 51447 instances
   eco: 2 register clock pins over 60 ps at SS, 1 moved to a nearer leaf, 1 given a buffer
   eco: the tiles' last registers at 507.2 ps at SS; strip clock leaves padded towards 462.2 ps
   eco: 5 clock pad buffers
   eco: 11 slews over 304 ps mended
   eco: 663 hold buffers on port paths that hold without them become BUFx2_ASAP7_75t_L
   eco: 67 block input slews over 60 ps mended
   [INFO RSZ-0051] Resized 125 instances: 2 up, 0 up match, 0 down, 123 VT
   [INFO RSZ-0032] Inserted 21 hold buffers.
   eco: 1747 nets of changed cells and 34013 nets around them to route again

Its repairs match the eighth top's but for the five pads and one more hold
buffer. Setup repair ended at +9.7 ps from -92.5 ps, whose worst endpoint was
``g_row[3].g_col[0].u_tile/pt_in[82]``, the tile pin behind the eighth top's
flat-timing miss. The route went from 8,854 violations after its first
iteration to 0 after its seventh, and the stage took 2 hours 38 minutes on 14
threads (the eighth top's: 101 minutes on 8 threads on the earlier machine).

Second eco round, first run
---------------------------

The second round leaves out ``repair_design`` and found no clock pin over
60 ps, but one slew over Liberty's 320 ps: a hold buffer that the first round
put in front of the covariance input stage drives an SI pin 96 um away.

.. code-block:: text

   eco_start: wns 0.0 ps, tns 0.0 ps, cell area 5012.1 um2, 51542 instances
   eco: u_cov_ingress.u_input_stage.out_data[121]$_DFFE_PP_/SI at 355.3 ps, 96.0 um from hold8188, gets eco_slew8191 halfway
   eco: 1 slews over 320 ps mended
   eco: 4 nets of changed cells and 648 nets around them to route again

It therefore routes 652 nets, not every signal net, on the first round's
layout. That run was stopped after 25 minutes for the change below.

Pass-through hold buffers
-------------------------

The path behind the flat-timing miss carries a top hold buffer that the
first round kept (``hold7763``, HB4xp67, 76.4 ps at SS). Read against the
tile's views on the first round's extracted layout, that input holds by
101.6 ps at FF, of which the buffer gives 28.4 ps:

.. code-block:: text

   pt_in[472] -> g_row[3].g_col[0].u_tile/pt_in[82]
   FF hold    slack 101.6 ps   hold7763 (HB4xp67) 28.4 ps
   SS setup   slack  10.4 ps   hold7763 (HB4xp67) 76.4 ps

The first round judged each input's hold buffers as one chain, and at the
route stage this input had three of them (85 ps at FF together), so all were
kept; setup repair then sized two of them to ``BUFx4`` (SLVT). The rule now
frees a chain's buffers one at a time, slowest first, while the path keeps
40 ps of hold slack over them, in every round (``40331bb``). Flat timing in
``func`` at FF on the first round's layout (1,518 s) reads the pass-through
hold 25 to 30 ps below the views (top-to-tile west row 3: +72.4 ps against
about +100 ps), so a freed buffer leaves about 10 ps or more in flat timing.
On the first round's layout the rule frees 58 buffers on ``pt_in`` paths.

Second eco round
----------------

The second round ran from the first round's database on 14 threads with
``40331bb`` and ``d691e7a``:

.. code-block:: text

   eco: 1 slews over 320 ps mended
   eco: 58 hold buffers on port paths that hold without them become BUFx2_ASAP7_75t_L
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: 120 nets of changed cells and 1056 nets around them to route again

Its first try routed 1,176 nets from 1,211 violations to 620 in two
iterations (48 and 42 minutes) and then stopped on an untouched net:

.. code-block:: text

   [ERROR DRT-1231] Pin u_group_accum.g_entry\[31\].group\[3\]$_DFF_P_/SE does not have access point

The make target then routed every signal net again, which takes about
2.5 hours here. That run was stopped. The round now frees the net of such a
pin in a further incremental try (``flow/eco_round.sh``, ``ECO_FREE_PINS``)
before it routes every signal net again (``d691e7a``). The second try,
given the pin above, routed 1,177 nets clean:

=========  ==========  ==============
iteration  violations  elapsed
=========  ==========  ==============
0          1,227       40:42
1          629         41:12
2          599         14:26
3          13          12:17
4          2           7:46
5          2           0:23
6          0           1:53
=========  ==========  ==============

The stage took 2 hours 4 minutes (7,417 s wall, 14.5 GB peak), and the top
finished from it:

.. code-block:: text

   finish: wns 0.0 ps, tns 0.0 ps, cell area 5010.8 um2, 170890 instances
   finish: worst hold 5.4 ps

Its GDS (18.6 s) followed in the same session.

Sign-off and own checks of the finished top
-------------------------------------------

In a later session the finished ninth top was judged in the release clone,
at ``ced9d0a``, whose flow files are those of ``d691e7a``, with the lock at
hand, so ``lock`` was compared. ``signoff run signoff/gre_top.toml --record -j 8``
passed every check, DRC (5,564 s, most of the run) with 0 markers:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 166 s
   PASS  ir           2 of 2 items passed, 1205 s
   PASS  lvs          7 of 7 items passed, 1258 s
   PASS  mutants      2 of 2 items passed, 2569 s
   PASS  drc          3 of 3 items passed, 5564 s
   SIGNOFF PASS gre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ==============  ==============
figure                      eighth top      ninth top
==========================  ==============  ==============
setup slack, sign-off       +11.4 ps        +10.7 ps
hold slack, sign-off        +4.3 ps         +5.4 ps
IR drop VDD / VSS           0.78% / 1.13%   0.78% / 1.13%
power at TT                 340.1 mW        340.1 mW
DRC markers                 0               0
==========================  ==============  ==============

The deck ran on 504 of the die's 2,520 windows, as ``signoff`` draws them,
and 273,433 markers lie in the 20 rules that stock blocks break too, which it
does not judge.

The project's own checks ran beside it on the finished netlists and
extractions of both levels (``make flat-timing clock-skew check-hold-share
check-vt-share check-utilization check-fourstate scan-sim-tile scan-sim-top
top-checks``, ``SCAN_STAGE=finish``), and every one passed. Flat timing, every
crossing net joined at its tile pin (3,956 nets across 6,261 tile pins):

============  ========  ===================================  ==================================
mode, corner  time      worst setup                          worst hold
============  ========  ===================================  ==================================
func SS       1,097 s   +4.1 ps, top-to-tile south row 0     +96.6 ps, tile-to-top east row 1
func FF       1,140 s   +199.1 ps, top-to-tile south row 0   +47.0 ps, tile-to-top east row 1
shift SS      1,080 s   +263.3 ps, top-to-tile south row 0   +96.2 ps, tile-to-top east row 1
shift FF      1,004 s   +577.2 ps, top-to-tile south row 0   +45.5 ps, tile-to-top east row 1
============  ========  ===================================  ==================================

The func SS setup worst lies on a scan input of a row 0 tile
(``g_row[0].g_col[1].u_tile/u_chain.u_north.data[34]$_DFF_P_/SI``), and the
worst hold on ``pt_out[146]``. The ``pt_in`` groups, of which row 3 missed
on the eighth top (-4.6 ps) and on this top's first-round layout, now pass
with room, row by row from the strip:

=========================  ===================  ==============
group, func SS setup       first-round layout   finished
=========================  ===================  ==============
top-to-tile west row 0     +89.7 ps             +91.9 ps
top-to-tile west row 1     +60.8 ps             +60.8 ps
top-to-tile west row 2     +12.0 ps             +50.1 ps
top-to-tile west row 3     -4.4 ps              +34.5 ps
=========================  ===================  ==============

The 58 hold buffers that the second round freed on ``pt_in`` paths are the
change: row 3 gained 38.9 ps, and its hold at FF stays at +163.7 ps. Skew of the assembled array:

======  =========================  ==========================
corner  late spread                early spread
======  =========================  ==========================
SS      87.1 ps (454.0 to 541.1)   74.1 ps (401.8 to 475.9)
FF      90.8 ps (268.0 to 358.8)   79.0 ps (235.9 to 314.9)
======  =========================  ==========================

Both pass against 100 ps; the eighth top read 105.9 ps at SS. The shares
and the rest:

.. code-block:: text

   gre_tile                 5072    517.33        8260.47  6.26%    < 8%
   gre_top                  1602    142.48        4432.77  3.21%    < 8%
   all (12 tiles + top)    62466   6350.41      103558.46  6.13%    < 8%
   gre_tile                890   70176  1.27%  <= 28%
   gre_top                 131   31706  0.41%  <= 28%
   gre_tile         8312.61  14566.00       57.07%  58% +- 1
   gre_top strip    8825.71  17141.97       51.49%  52% +- 1
   FOURSTATE PASS
   scan shift passed on 4 chains
   scan shift passed on 9 chains
   pin alignment checks passed: 541 pins

The layout picture ``runs/gre_top_route.png`` is this top's GDS on M3 to M5
(``flow/render.py build/gre_top/gre_top.gds runs/gre_top_route.png 360
30,40,50``), and ``runs/gre_top_floorplan.png`` its floorplan from
``make pictures``.

With this the rows ``flat_timing`` and ``clock_skew`` leave
``signoff/pending``. The top and the tile are each signed off on this
build, with every own check passed; what stays open is that no single
``make signoff`` run has done it from a clean checkout, and its run time.

Flat skew after the first round
-------------------------------

The flat skew check on the first round's layout (its netlist and extraction,
joined at the tile pins; ``func`` at SS, 633 s) passes:

.. code-block:: text

   strip                            4848      401.8      453.2      454.1      515.2
   late arrivals: 454.1 to 540.5 ps, spread 86.4 ps against 100 ps
     first: u_eig_stage.out_data[27]$_DFFE_PP_/CLK
     last: g_row[0].g_col[0].u_tile/u_core.u_state.g_slot[1].slot_diag[46]$_DFF_P_/CLK
   early arrivals: 401.8 to 475.4 ps, spread 73.5 ps against 100 ps

=======================  ===============  ================================
figure, SS               eighth top       ninth top, first round
=======================  ===============  ================================
first strip register     434.6 ps         454.1 ps
last tile register       540.4 ps         540.5 ps
late spread              105.9 ps, fails  86.4 ps, passes
early spread             92.1 ps          73.5 ps
=======================  ===============  ================================

The lower left tile's last register arrives where it did in the eighth top,
so the pads alone moved the spread. The FF corner and the layout after the
second round have not been checked.

Flat timing after the first round
---------------------------------

Flat timing in ``func`` at SS on the same layout (1,134 s) fails as the
eighth top's did, on 21 endpoints of the row 3 west tile, worst -4.4 ps at
``g_row[3].g_col[0].u_tile/u_passthrough.pt_out[82]$_DFF_P_/D``. The
pass-through inputs lose slack row by row away from the strip:

=========================  =========  =======  ========
group, setup               endpoints  failing  worst ps
=========================  =========  =======  ========
top-to-tile west row 0     130        0        89.7
top-to-tile west row 1     130        0        60.8
top-to-tile west row 2     130        0        12.0
top-to-tile west row 3     130        21       -4.4
=========================  =========  =======  ========

The first round's setup repair ended at +9.7 ps against the tile's view, and
its worst endpoint before repair was the same tile pin (``pt_in[82]`` of the
row 3 west tile), so the view reads that path about 14 ps kinder than flat
timing does. Every other group passes, hold included. The cause is not yet
traced; the tile-pin edge against the view's sharp edge is the suspect.

Trial: holding untouched wires in an eco route
----------------------------------------------

Each eco round's detailed route reworks the whole die: with 1,177 nets freed
the second round's first two iterations took 40 and 41 minutes, as long as
those of the full route. The track assignment of that round handled 154,316
vertical and 115,670 horizontal wires, every net's, and the router read
331,324 guides. A trial on the tile's routed database (before fill, 69,752
routed signal nets) freed 41 nets spread over the die, as an eco round
would, and held the rest in four ways, on 3 or 4 threads beside other runs:

================================  ==========================================================
held nets                         result
================================  ==========================================================
guides cleared, nets left plain   pin access 16 minutes, then the first iteration at 30%
                                  after 7.5 minutes and 16 GB: the router reworked the
                                  held nets too; stopped
marked special, with guides       stopped at once: DRT-0218, guide not connected, on held
                                  nets' guides
marked special, guides cleared    routed in 3 minutes 19 with 0 violations, then crashed
                                  writing access points back (signal 11 in
                                  ``updateDbAccessPoints``)
as above, stored access points    routed in 2 minutes 44 with 0 violations, but the held
cleared                           nets came back without wires, and put back from a copy,
                                  the router's new wires shorted with them (18, 9 and 16
                                  markers in ``check_drc`` boxes around three of the 41
                                  nets): it ignores a special net's plain wire as an
                                  obstacle
as above, held wires copied as    1,171,769 shapes copied in 14 s; the route took 9 minutes
special wires and detached        on 4 threads (3:02 and 5:46 for its first two
                                  iterations, 30 violations after the first, 0 after the
                                  fourth); every held wire put back, the total length
                                  1,338 of 294,010,186 units longer
================================  ==========================================================

In the last form ``check_drc`` found in boxes around five of the rerouted nets
one marker that the original layout does not have, a corner spacing on M2
between a rerouted net (``_000000_``) and a held one (``_000001_``), which the
router's own check had passed; the boxes' other two markers are in the
original layout too. A ``check_drc`` over the whole tile ran out of memory
(20 and 37 GB) and was not repeated. The form stands in ``flow/eco.tcl`` as
``eco_hold_wires``, off at both levels. Both of the ninth top's rounds ran
with it as the tenth top (:doc:`gre_top_route_10`): 2 hours in place of 4
hours 41, but 476 corner-spacing and end-of-line markers in sign-off's routing
check.
