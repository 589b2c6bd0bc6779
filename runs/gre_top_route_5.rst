gre_top, fifth route
====================

The fifth top carries the two fixes of :doc:`gre_top_route_4`: synthesis keeps
``u_dispatch.column`` and ``last_column`` apart (commit ``e662dd8``), and the
tile chains' scan ports stand under their columns (commit ``1506a73``). It was
built from synthesis to GDS on the signed-off tile of :doc:`gre_tile_route_4`,
beside the fourth top's route, and then through a full
``signoff run signoff/gre_top.toml --record`` on 11 cores.

Flow
----

.. code-block:: text

   global_place: wns -83.7 ps, tns -819.0 ps, cell area 4521.1 um2, 48299 instances
   place: wns 0.0 ps, tns 0.0 ps, cell area 4599.6 um2, 48498 instances
   tile clock pins: 249.6 to 323.0 ps at SS, 8 delay buffers of 28.6 ps
   clock sinks after 135 pads: 432.5 to 482.3 ps, mean 451.6 ps at SS
   cts: wns 0.0 ps, tns 0.0 ps, cell area 4878.8 um2, 50155 instances
   global_route: wns -43.3 ps, tns -414.3 ps, cell area 4904.4 um2, 50327 instances
   eco_start: wns -47.2 ps, tns -304.7 ps, cell area 4904.4 um2, 50327 instances
   repair_timing -setup: -47.166 -> 19.468 ps (34 cells resized)
   repair_timing -hold: -84.869 -> 5.106 ps (69 hold buffers)
   eco: 744 nets of changed cells and 17847 nets around them to route again
   finish: wns 0.0 ps, tns 0.0 ps, cell area 4939.1 um2, 168371 instances
   finish: worst hold 5.3 ps

The scan ports under the columns took the tile chain inputs off the list of
failing paths, and the clock tree met timing. The global-route figures time the
tile tree on the global router's channel routes, as before. Detailed routing
went from 8,430 violations after the first pass to 0 in 17 iterations.

=================  =========  ===========
stage              wall time  peak memory
=================  =========  ===========
synthesis          0:34       0.3 GB
placement          3:40       1.2 GB
clock tree         3:26       1.5 GB
route              73:45      14.5 GB
eco                70:07      14.5 GB
finish and GDS     0:57       1.4 GB
=================  =========  ===========

Route and eco ran beside the fourth top's route and eco, 16 threads on 15
cores. The eco stage's detailed route took most of its time, because the 103
changed cells freed about 18,600 nets (8,234 violations after its first pass,
0 after 9 iterations).

Sign-off
--------

The run took 32 minutes 28 seconds on 11 cores, 32 minutes of it DRC on 504 of
the die's 2,520 windows. It passed the register match (7 of 7, with 6
``g_fraction`` points on random cycles), the gate-level simulation (all 24
runs, on the new reset stage), hold at FF (+5.3 ps), output setup, clock slew,
IR drop, power (339.6 mW), the bench and the goals. Five of the failed checks
failed only because a pending row had nothing left under it (register match,
gate-level simulation, IR, levels, and the hold and clock slew rows); those
rows are removed. The rest failed on:

.. code-block:: text

   FAIL  placement   fail legal: check_placement: overlap (1): place4730 (BUFx6f_ASAP7_75t_SL) overlaps _29566_ (AO21x1_ASAP7_75t_L)
   FAIL  routing     fail shorts: 1 shorts: net4730 to net5693 on M1 at 190.053 60.789 um
   FAIL  lvs         fail shorts: 1 shorts: net4730 to net5693 to the inside of _29566_ to the inside of place4730
   FAIL  slack       fail setup/func/SS: -0.020502 ns, cov_valid to u_cov_ingress.u_input_stage.spare_data[18]$_DFFE_PP_/D; 25 of 13519 endpoints miss
                     fail setup/shift/SS: -0.59573 ns, rst_n to g_row[3].g_col[2].u_tile/rst_out_n; 10 of 13520 endpoints miss
   FAIL  clocks      fail port_skew/func/SS/clk: 0.054474 ns (at most 0.05), u_cov_ingress.u_input_stage.spare_data[110]$_DFFE_PP_/CLK at 0.4736, mean 0.4192; 35 of 613 port registers over
   FAIL  electrical  fail slew/shift/SS: 24 pins over; worst _48104_/A 0.791 ns (at most 0.32)
   FAIL  drc         fail rule/LIG.LISD.S.9A: 4 at (190.11, 60.90) in gre_top ...
                     fail rule/M6.W.3: 4 of 'M6 vertical width may not be an even integer multiple of its minimum width'
                     at (198.06, 100.88) in gre_top ...
                     fail rule/V0.M1.AUX.3: 2 at (190.11, 60.88) ...
                     fail rule/VT.AUX.2: 1 of 'VT layers (LVT, SLVT, and SRAMVT) may not overlap' at (190.08, 60.89)

Overlap and short. The eco stage upsized ``place4730`` from ``BUFx3`` to
``BUFx6f`` in place and then locked every cell that had been placed before
repair, the resized one too, so legalization could not move it. The 0.108 um
it grew by lies over its neighbour, and its pin shorts the neighbour's on M1.
``flow/eco.tcl`` now locks only the cells that kept their master, and checks
the placement after legalization.

Three of the four DRC rules mark the same overlap. ``M6.W.3`` marks vertical
M6 jogs of the tile clock spine where it meets the channel between strip and
array (x = 198 um). The spine's non-default rule doubles the M6 width
(``create_ndr ... -width {M6:M7 *2}`` in ``cts.tcl``), and the deck forbids a
vertical M6 width that is an even multiple of the minimum. An odd multiple on
M6, or the jogs kept on M7, removes it. It needs a new top run.

Reset chain in shift. The shift constraints lacked the exception through the
tile's ``rst_in_n`` and ``rst_out_n`` pins that the functional constraints
carry, so ``rst_n`` was timed through the four tiles of a column in one bound.
``constraints/gre_top.shift.sdc`` now declares it, for the same reason. With it,
``signoff run ... --only slack`` on the same top passes every shift item (41
of 42 items), and only the functional miss on ``cov_valid`` remains.

Tie net. ``_48104_`` and the 23 other pins are the buffers of the reserved
``grp_data`` bits and other constant inputs, all on one ``TIELO`` net with 219
loads (``hilomap -singleton`` in the top's synthesis). The functional mode does
not report it, since the net is constant there. The top's synthesis now maps
one tie cell per constant pin, which gives 227 ``TIELO`` cells on the same RTL.
No top has been placed and routed with it yet.

Covariance port. ``cov_valid`` reaches the spare registers of the input stage
20.5 ps late at SS, and those registers are clocked up to 54.5 ps after the
register mean, against the 50 ps that the port budget allows. The input stage
sits at the west end of the strip, at the far end of the register tree from
the spine. The padding of the port registers to the mean (``cts.tcl``) does not
reach them. It needs a new clock tree.

Own checks on this build (``make check-hold-share check-vt-share
check-utilization top-checks``):

.. code-block:: text

   gre_tile                 5072    517.33        8260.47  6.26%    < 8%
   gre_top                   940     95.91        4361.10  2.20%    < 8%
   all (12 tiles + top)    61804   6303.84      103486.78  6.09%    < 8%
   gre_tile                890   70176  1.27%  <= 28%
   gre_top                  38   30829  0.12%  <= 28%
   gre_tile         8312.61  14566.00       57.07%  58% +- 1
   gre_top strip    8829.92  17101.61       51.63%  52% +- 1
   floorplan checks passed
   pin alignment checks passed: 541 pins

The routed strip is at 51.63%, within one point of its 52% target.

Flat timing and skew
--------------------

``make flat-timing clock-skew`` on this top and the signed-off tile, every
crossing net joined at its tile pin (3,763 nets at 6,261 tile pins), first
failed to link, because the tile now uses SLVT cells and the script read only
the LVT libraries. With both read:

.. code-block:: text

   flat timing func SS: FAIL (top-to-tile south row 0 setup misses at 1 endpoints), 604 s
   top-to-tile south row 0    setup   513   1   -5.1   g_row[0].g_col[2].u_tile/u_chain.u_north.data[34]$_DFF_P_/SI
   top-to-tile west row 0     setup   130   0   72.7
   top-to-tile west row 3     setup   130   0   61.2
   flat timing func FF: PASS, 637 s
   flat timing shift SS: PASS, 600 s
   flat timing shift FF: PASS, 547 s
   late arrivals: 400.6 to 503.7 ps, spread 103.1 ps against 100 ps
     last: u_cov_ingress.u_input_stage.spare_data[110]$_DFFE_PP_/CLK
   clock skew FF: PASS, 339 s

The west pass-through, which missed by 10.4 ps on the second top, now meets
by 59.3 ps or more. The one flat miss is the scan input of the east column in
``func``, 5.1 ps short where the top's own timing on the tile view met it. The
late end of the spread is the covariance input stage of the port-skew miss.
