gre_tile, fourth route
======================

The fourth tile run is the first on the 120.96 um square since the RTL change
of the reset stage (a one-flop ``rst_sync`` with asynchronous clear and its
output gated by ``rst_in_n``), and it carries four flow changes against
:doc:`gre_tile_route_3`:

* SLVT clock buffers (``BUFx4``, ``BUFx8``, ``BUFx12``) for the tile's own tree;
* SLVT cells allowed in the setup repair at global route, and held back
  everywhere else;
* ``mend_hold`` after hold repair at the clock tree and at global route: a delay
  cell at the input of each register that repair leaves below its margin, where
  the register has 40 ps of setup slack;
* the eco stage between route and finish, with the wires of every net near a
  changed cell routed again and at most 30 router iterations.

Port-path hold
--------------

In the third run hold repair left the paths from ``cov_in_valid`` and
``res_in_valid`` 30 to 43 ps short (RSZ-0064). Repair on that run's clock-tree
database, with ``-verbose``, inserted nothing in 80 iterations:

.. code-block:: text

   [INFO RSZ-0046] Found 43 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -28.180 | -44.735 | u_chain.u_north.cov_out_valid$_SDFF_PN0_/D
   final |       0 |       0 |            0 |    +0.0% | -28.180 | -44.735 | u_chain.u_north.cov_out_valid$_SDFF_PN0_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The hold path from ``cov_in_valid`` to ``u_north.cov_out_valid`` shares its
input buffer and an AND gate with the setup path to ``u_north.cov_out_last``,
which had -0.5 ps at SS behind a 76 ps hold cell. Repair judges a fix by the
setup slack at the driver it would buffer, so it gave up on the whole cone. A
delay cell at the register's own input does not touch the shared gates, and
``mend_hold`` now places one there in the flow:

.. code-block:: text

   mend_hold: 25 delay cells in round 1
   mend_hold: 3 delay cells in round 2
   mend_hold: 2 delay cells in round 3
   mend_hold: 1 delay cells in round 4
   cts: wns -3.0 ps, tns -12.8 ps, cell area 8305.8 um2, 71890 instances
   global_route: wns -1.8 ps, tns -2.4 ps, cell area 8312.6 um2, 71964 instances
   global_route: worst hold 13.4 ps

Global routing had no overflow. The cell area after repair at global route is
8,312.6 um2, 57.3% of the core.

Detailed routing
----------------

The first detailed route of this run, on 7 threads beside the top's, ended
with no violations after 73 minutes (peak 18.9 GB) and then stopped in filler
placement:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [ERROR DPL-0050] No fillers found for SLVTN.

The setup repair at global route had swapped cells to SLVT, and a row with an
SLVT cell needs SLVT fillers next to it. The route stage wrote its database only
after the fill, so the routed layout was lost. The fill list of both levels now
holds the SLVT fillers and decaps, and the route stage writes
``route_unfilled.odb`` before filling. An earlier start of the same detailed
route was stopped by the kernel's memory limit (signal 9 at 18.4 GB) while the
top's route and two flat timing sessions ran beside it.

================  ==========  =========
iteration         violations  minutes
================  ==========  =========
0                 15,405      28
1                 2,083       25
2                 1,271       19
3                 28          6
4 to 6            1, 1, 0     3
================  ==========  =========

The detailed route was run again from the global-route database on 14 threads
and ended with no violations after 44 minutes (peak 21.9 GB), with the same
count after every pass (15,405, 2,083, 1,271, 28, 1, 1, 0).

Eco stage
---------

On the extracted routed tile the eco stage found nothing to repair:

.. code-block:: text

   eco_start: wns 0.0 ps, tns 0.0 ps, cell area 8312.6 um2, 148193 instances
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   eco: 0 nets of changed cells and 0 nets around them to route again

Its detailed route still started a track assignment of every wire of the tile,
so the stage now skips detailed routing when no net was touched. The stage's
convergence on real changes (the third tile's 3 to 7 violations) is therefore
still untested.

Rebuild from a clean build folder and sign-off
----------------------------------------------

The whole tile was built again from the committed files at commit ``adc6f32``
into an empty build folder, on 8 threads a stage, and repeated the figures of
the first build exactly: placement 0.0 ps, clock tree -3.0 ps, global route
-1.8 ps with hold +13.4 ps, and detailed routing with the same violation count
after every pass (15,405, 2,083, 1,271, 28, 1, 1, 0). On this host the route
stage, global and detailed, took 27 minutes 41 seconds (peak 20.0 GB), against
44 minutes for the detailed route alone on 14 threads before; the times of every
stage are in :doc:`stage_times`.

Filler placement stopped again, for over 37 minutes at 354 MB, in the fill
session that reads the eco stage's database. A stack trace of the running
session showed where:

.. code-block:: text

   #0  __strcmp_avx2
   #1  odb::dbHashTable<odb::_dbInst, 128u>::hasMember(char const*)
   #2  odb::dbInst::create(...)
   #4  dpl::Opendp::placeRowFillers(...)
   #5  dpl::Opendp::fillerPlacement(...)

The eco stage had removed the route stage's 76,000 fillers before writing its
database, and every new instance name is then checked against a name table
that a fresh session does not rebuild. The eco stage now starts from
``route_unfilled.odb``, which the route stage writes before its fill, and never
removes fillers. Filler placement then took 2.6 seconds (76,229 fillers); the
same command on the clock-tree database, which never held fillers, took 0.6 s.
The GDS stream also took the SLVT cells' LEF and layout from then on: without
them it stopped on 43 cells with no layout.

The eco stage found nothing to repair on the extracted tile (0 delay cells, 0
nets to route), and the finish stage read setup 0.0 ps and hold +11.1 ps.

``signoff run signoff/gre_tile.toml --record`` on this build (commit
``2d68d00`` with the tile's pending rows removed) gave:

.. code-block:: text

   figures: synth_cells=64086 die_area_um2=14631 core_area_um2=14566 cell_area_um2=8260.5
     wire_length_um=2.9338e+05 power_mw=24.606 period_ns=1 setup_slack_ns=0.007814
     hold_slack_ns=0.007138 timed_endpoints=19932 exceptions=3 excepted_endpoints=1
   SIGNOFF PASS gre_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The first run on the same build failed only slack, electrical and rtl, each
because its pending row (setup, hold, slew, registers) no longer had anything
under it; the rows were removed and the run repeated. The sign-off took about
11 minutes, most of it the register match (rtl, 642 s) and IR (399 s).

==================  ============================  =========================
figure              last tile sign-off (run 2)    this run
==================  ============================  =========================
setup at SS         -32.1 ps on 24 endpoints      +7.8 ps
hold at FF          -17.4 ps                      +7.1 ps
slew                18 to 23 pins over 320 ps     met
register match      640 registers                 met
cell area           8,339.8 um2                   8,260.5 um2
die area            14,631 um2                    14,631 um2
verdict             SIGNOFF FAIL                  SIGNOFF PASS
==================  ============================  =========================
