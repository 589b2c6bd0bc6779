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
