gre_tile, second route
======================

The second tile run starts from the RTL of commit ``cdd87a0`` and the flow of
the commit that adds this record. It answers the two setup misses of the first
routed tile:

* the eigenvector write-back controls are registered one cycle ahead instead of
  being decoded from the step counter in the write cycle, which took the 50-load
  decode off the path into the state registers;
* each CORDIC lane selects its operands with its own copy of the issue controls
  of the rotation unit, kept apart by synthesis (``setattr -set keep`` before
  ``synth``); lane 0 shares its copy with the block operand, because register
  merging folds the original register into it.

Placement and clock-tree repair carry 50 ps of setup margin and 25 ps of hold
margin. The scan chains are stitched after placement in four segments of 1,212
or 1,213 flops (``flow/gre_tile/scan.tcl``).

Clock tree and hold
-------------------

The first clock-tree run repaired hold with plain buffers only. It found 4,703
endpoints below the margin, most of them scan inputs, and had not left its first
iteration after ten minutes, so it was stopped::

   [INFO RSZ-0046] Found 4703 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -95.039 | -15038.962 | u_core.u_state.g_slot[1].slot_diag[64]$_DFF_P_/SI

The hold cells of the platform (``HB1xp67`` to ``HB4xp67``), which its dont-use
list bars, give several times the delay of a ``BUFx2`` for their area. The hold
repair now frees them for its own run. With them it finished in a few minutes:

.. code-block:: text

   cts: wns -2.1 ps, tns -8.3 ps, cell area 8391.9 um2, 72915 instances

``scripts/check_layout_shares.py hold`` counts 5,066 hold cells of 516.8 um2 on
the clock-tree database, 6.20% of the cell area, under the 8% bar. Most of them
sit on scan hops, whose slack inside one clock leaf is about 20 ps, under the
25 ps margin. The top found the same and carries 10 ps (``gre_top_route_1``).

Routing
-------

Global routing had no overflow. Its worst path starts at ``u_core.half``, whose
fan-out selects the slot of the convergence check:

.. code-block:: text

   Total          1848476        506406           27.40%             0 /  0 /  0
   global_route: wns -47.5 ps, tns -583.0 ps, cell area 8391.9 um2, 72915 instances

Detailed routing took 79 minutes on 8 threads with a peak of 20.1 GB and ended
with no violations (671,604 vias). Timed on its extracted parasitics at SS and
FF, the routed tile missed setup by 32.1 ps on the lane 0 slot copy and hold by
16.6 ps on ``res_in_valid``:

.. code-block:: text

   finish: wns -32.1 ps, tns -307.2 ps, cell area 8391.9 um2, 150007 instances
   finish: worst hold -16.6 ps

ECO
---

``flow/eco.tcl`` repairs the routed tile on those parasitics, with the cells
that were placed before it locked, and routes again the 44 nets whose cells
changed. Setup repair resized 28 cells and cloned two, and hold repair left one
endpoint below its 8 ps margin:

.. code-block:: text

   final |       0 |      28 |        0 |      2 |     0 |    +0.0% |   -5.627 |     -809.8 |       -5.6 |      2 | u_core.u_rotation.g_lane\[0\].u_lane.stage_x\[0\]\[20\]$_DFF_P_/D
   final |       0 |       0 |            0 |    +0.0% | -10.042 | -10.042 | u_chain.u_skid.write_pointer$_SDFF_PN0_/D

The incremental detailed route ran its first pass over the whole tile again
(about 12 minutes) and then left one violation through its later iterations.

The ECO database was not used: its filler step had not ended after 15 minutes
and it held one M1 spacing violation, so the tile finishes from its routed
database. The ECO stage stays in the flow as ``make tile-eco``.

Sign-off
--------

``signoff run signoff/gre_tile.toml --record`` on the routed tile, views and
GDS (29 minutes with ``-j 6``; figures in ``runs/signoff.csv``):

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 525 s
           fail slew/func/FF: 23 pins over; worst place6670/A 0.3517 ns (at most 0.32), _103534_/A2 0.3516 ns (at most 0.32)
   FAIL  slack        27 of 30 items passed, 530 s
           fail setup/func/SS: -0.032145 ns (at least 0), ...; 24 of 9695 endpoints miss, by 0.3051 ns in all
           fail hold/func/FF: -0.017356 ns (at least 0), res_in_valid to u_chain.u_skid.write_pointer$_SDFF_PN0_/D; 1 of 9695 endpoints miss
   PASS  power        3 of 3 items passed, 683 s
   PASS  ir           2 of 2 items passed, 1280 s
   PASS  routing      6 of 6 items passed, 1302 s
   PASS  gatesim      20 of 20 items passed, 1393 s
   FAIL  rtl          4 of 5 items passed, 1487 s
   PASS  mutants      2 of 2 items passed, 1754 s
   PASS  drc          3 of 3 items passed, 1756 s
   SIGNOFF FAIL gre_tile (not signed off): 23 passed; failed: rtl, slack, electrical

=========================  ==========================================
figure                     routed tile
=========================  ==========================================
setup slack, SS            -32.1 ps (24 endpoints)
hold slack, FF             -17.4 ps (1 endpoint)
clock latency, skew        188 ps mean at SS, 24.7 ps skew, 13.6 ps slew
power (bench run quadrants) 23.7 mW, 5.0 mW of it in the clock
static IR drop             0.25% (1.7 mV), against 0.5%
DRC, LVS                   0 violations, pass
=========================  ==========================================

A first run of the same check failed gatesim, power and IR as well: the tile
bench raised ``scan_en_in`` during reset to check its feed-through, and the
scan netlist shifted its chains on those edges. The bench now skips its
registered-output checks for three samples after a high scan enable.

``rtl`` matches 551 RTL registers with no partner in the final netlist (among
them the rotation unit's ``step`` and ``kind``, which synthesis merged into the
lane 0 copies, and bits of the lane pipelines) and 538 final registers with none
in the RTL; ``equiv`` of the final netlist with the synthesized one passes. The
match has not been traced further.
