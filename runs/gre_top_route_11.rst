gre_top, eleventh route
=======================

The eleventh top is the layout of the APB crossing mend (``47ab912`` and
``ace72c5``), which changes ``cdc_handshake`` in the strip and leaves the tile
as it was. It began as ``make -j2 -k signoff`` from a clean clone at
``ace72c5`` with an empty build folder, on a new machine whose build folder
came empty. That make was stopped once, after the top's detailed route, and
``make -j2 -k signoff-top own-checks own-cases`` went on from there at
``cde5b54``, which gives the top's two eco rounds 14 threads (``ECO_THREADS``)
in place of 8. The change reaches ``flow/eco.tcl``, which the tile's eco stage
also reads without using the new setting, so its date was set back in the
clone to keep make from rebuilding the tile. No ECO script or patch was used:
every stage of both levels ran from the committed flow.

Machine
-------

15 cores and 48 GB, an AMD EPYC. The stages ran 1.5 to 2.5 times faster than
on the machine of :doc:`gre_top_route_9`:

==========================  ===============  ===============
stage                       ninth top        eleventh top
==========================  ===============  ===============
gre_tile/synth              3:45             1:28
gre_tile/route              1:02:36          31:54
gre_top/place               6:42             3:38
gre_top/route               2:10:11          1:04:45
gre_top/eco                 2:37:45          44:03
gre_top/eco2                2:03:37          59:11
top ``signoff`` run         1 h 33 min       32 min
==========================  ===============  ===============

The ninth top's eco rounds ran on 14 threads too; its first round routed
every signal net again, the eleventh's 35,534.

Tile
----

The tile repeated the fourth tile's figures exactly (:doc:`gre_tile_route_4`),
and its sign-off in this run, with the lock compared, passed:

.. code-block:: text

   cts: wns -3.0 ps, tns -12.8 ps, cell area 8305.8 um2, 71890 instances
   finish: wns 0.0 ps, tns 0.0 ps, cell area 8312.6 um2, 148193 instances
   SIGNOFF PASS gre_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +7.8 ps, hold +7.1 ps, IR 0.23%, 24.6 mW.

Top
---

.. code-block:: text

   place: wns 0.0 ps, tns 0.0 ps, cell area 4589.7 um2, 48569 instances
   cts: wns 0.0 ps, tns 0.0 ps, cell area 4940.8 um2, 50917 instances
   global_route: wns -58.3 ps, tns -4326.1 ps, cell area 4967.0 um2, 51095 instances
   global_route: worst hold -209.0 ps
   eco_start: wns -77.9 ps, tns -4189.4 ps, cell area 4967.0 um2, 51095 instances
   eco: 64 block input slews over 60 ps mended
   eco: 1532 nets of changed cells and 34002 nets around them to route again
   eco: 5 hold buffers on port paths that hold without them become BUFx2_ASAP7_75t_L
   eco: 16 nets of changed cells and 1769 nets around them to route again
   eco: try 1 stopped on a pin without access point; its net is freed in the next try: u_group_accum.g_entry\[30\].group\[3\]$_DFF_P_/SI
   finish: wns 0.0 ps, tns 0.0 ps, cell area 4979.3 um2, 170179 instances
   finish: worst hold 4.0 ps

Violations after each iteration of detailed routing:

====================  =========================================
run                   violations
====================  =========================================
route                 8,437, 885, 563, 12, 0
first eco round       8,440, 868, 574, 24, 0
second eco round      try 1: 1,923, 624, then DRT-1231;
                      try 2: 1,923, 624, 571, 2, 0
====================  =========================================

The first pass of each full route still leaves about 8,400 violations, as in
every earlier top, and the second round's first try again stopped on a pin
without access point, which cost 25 minutes.

Sign-off
--------

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 51 s
   PASS  routing      6 of 6 items passed, 377 s
   PASS  ir           2 of 2 items passed, 478 s
   PASS  lvs          7 of 7 items passed, 571 s
   PASS  mutants      2 of 2 items passed, 841 s
   PASS  drc          3 of 3 items passed, 1696 s
   SIGNOFF PASS gre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==================================  ===============  ===============
figure                              ninth top        eleventh top
==================================  ===============  ===============
setup, worst of modes and corners   +10.7 ps         +11.1 ps
hold, worst of modes and corners    +5.4 ps          +4.0 ps
IR drop VDD / VSS                   0.78% / 1.13%    0.78% / 1.10%
power at TT                         340.1 mW         339.9 mW
cell area                           4,432.8 um2      4,401.3 um2
wire length                         293,686 um       288,755 um
DRC markers, 504 of 2,520 windows   0                0
==================================  ===============  ===============

The crossing check reads the two new reasons of ``signoff/gre_top.toml``.
``runs/signoff.csv`` holds this run's figures (``--record``).

Own checks
----------

Every own check passed on this build. Flat timing in ``func`` at SS failed
at once in the make run, because the own checks and the flat cases each
stitched the parasitics through a make of their own, side by side, and the
session read a half-written SPEF:

.. code-block:: text

   Error: flat_timing.tcl, 139 read_spef build/gre_top/flat/gre_top_flat.spef: Error: 1670 build/gre_top/flat/gre_top_flat.spef line 900869, syntax error

The stitched files then on disk were byte for byte those of a fresh stitch,
and ``make flat-timing-func-SS`` alone passed on them (636 s). The make run
therefore ends with ``own checks failed: flat-timing``. ``make signoff`` now
builds the stitch once, ahead of both (``722b4cb``).

.. code-block:: text

   flat timing func SS: PASS, 636 s
   flat timing func FF: PASS, 514 s
   flat timing shift SS: PASS, 607 s
   flat timing shift FF: PASS, 632 s
   clock skew SS: PASS, 264 s
   clock skew FF: PASS, 272 s
     gre_tile                 5072    517.33        8260.47  6.26%    < 8%
     gre_top                  1405    127.24        4401.32  2.89%    < 8%
     all (12 tiles + top)    62269   6335.17      103527.01  6.12%    < 8%
     gre_tile                890   70176  1.27%  <= 28%
     gre_top                  40   31442  0.13%  <= 28%
     all (12 tiles + top)  10720  873554  1.23%  <= 28%
     gre_tile         8312.61  14566.00       57.07%  58% +- 1
     gre_top strip    8796.17  17101.61       51.43%  52% +- 1
   FOURSTATE PASS
   scan shift passed on 4 chains
   scan shift passed on 9 chains
   placement checks passed
   pin alignment checks passed: 541 pins

The narrowest crossing is +7.8 ps of setup at SS on a row 0 scan input
(``g_row[0].g_col[1].u_tile/u_chain.u_north.data[63]``, func), and the
narrowest crossing hold +30.2 ps at FF into the strip's result collector. Clock
skew at SS is 72.6 ps late (64.4 early), from the strip's eigenmode output
stage (443.6 ps) to a dispatch register (516.2 ps); at FF 64.7 and 55.0. The
ninth top read 87.1 and 90.8 ps late.

Run time
--------

The make started at 03:47 and the top's sign-off ended at 08:12, the own
checks at about 08:27: 4 hours 40 minutes in all, with 6 minutes lost to the
stop after the route. The top's route, its two eco rounds and its sign-off
make 3 hours 20 minutes of that. Without the DRT-1231 retry and with the
stitch race mended, the same machine would finish in about 4 hours 10
minutes, but no single uninterrupted ``make signoff`` has been run, so the
5-hour target is not yet shown.

The layout picture ``runs/gre_top_route.png`` is this top's GDS on M3 to M5,
and ``runs/gre_top_floorplan.png`` its finish DEF from ``make pictures``.

``make handoff`` ran on this build once the run had ended, in the same clone at
``58f53b9``. Its check read back 1,472 signal pins on the outline, 1,452 with
arcs, at SS, TT and FF; the Liberty is up to 38.9 ps optimistic for setup at SS
(``cov_valid``) and 149.3 ps for hold at FF (``cov_ready``) against the netlist
with its SPEF.
