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
