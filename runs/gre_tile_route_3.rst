gre_tile, third route
=====================

The third tile run answers two failures of :doc:`gre_tile_route_2` at sign-off:
the register match with the RTL (``rtl``) and the setup miss on the lane 0 copy
of the rotation unit's issue controls. The RTL is that of ``cdd87a0``.

Register names
--------------

``rtl`` found 551 RTL registers without a partner in the routed tile, most of
them in the lanes' ``stage_x`` and ``stage_y`` pipelines. These are unpacked
arrays, which Yosys keeps as memories until its memory passes map them, and
memory sharing packs four words into one wide word first. Its flops are then
named after the first word: the flop that takes ``g_stage[0].u_odd.x_out[0]``,
which is ``stage_x[1][0]`` in the RTL, is named ``stage_x[0][24]``. The sign-off
reads the RTL without that packing, so the names point at the wrong words.

``flow/gre_tile/synth.tcl`` now runs ``memory_collect`` and ``memory_map``
right after ``proc``, so that every word becomes registers of its own name
before synthesis. The synthesized netlist, linked into a database and checked
with ``signoff run ... --only rtl``, passes:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 1029 s
           note: not a full proof: 105 of 14837 compare points rest on 20000 random cycles

Issue controls
--------------

``setattr -set keep`` now also holds the rotation unit's own ``kind``,
``slot``, ``step`` and ``imaginary``, so that register merging no longer folds
them into the lane 0 copies and the block operand reads its own registers.
With all three copies of the issue kind kept, Yosys's FSM extraction overflowed
its stack (signal 11 in ``fsm_extract``), so these registers carry
``fsm_encoding "none"``.

Synthesis grew from 7,227.3 to 7,353.1 um2 (1.7%). This run widened the
outline by one 4.32 um step to 125.28 x 120.96 um (``outline`` in
``flow/gre_tile/setup.tcl``), because the second tile had routed at 57.6%
against the 58% target. The wider tile routed at 56.0%, but placed at 51.6%,
below the 52% that ``scripts/check_floorplan.py`` accepts at placement, so the
committed setup keeps 120.96 um. On the narrower outline these cells come to
about 58.0%, at the target, and the next tile run settles the outline.

Repair at global route
----------------------

``flow/gre_tile/route.tcl`` now repairs on the global-route parasitics
(``repair_design``, setup with a 20 ps margin, hold with 25 ps and the hold
cells freed) before detailed routing, as the top does.

.. code-block:: text

   cts: wns -6.2 ps, tns -18.5 ps, cell area 8434.5 um2, 73676 instances
   global_route_before_repair: wns -20.3 ps, tns -698.9 ps, cell area 8434.5 um2, 73676 instances
   global_route: wns -5.0 ps, tns -5.0 ps, cell area 8448.9 um2, 73791 instances
   global_route: worst hold -30.7 ps

Hold repair left the port paths from ``cov_in_valid`` and ``res_in_valid``
(RSZ-0064 at the clock tree and at global route). Their input delay is -50 ps
against the mean clock arrival, the capturing register sits on a later leaf,
and the 5% derates widen the gap, so a path of about 50 ps at FF needs about
30 ps more. Detailed routing took 83 minutes on 8 threads (peak 20.5 GB) and
ended with no violations.

.. code-block:: text

   finish: wns -1.4 ps, tns -1.4 ps, cell area 8448.9 um2, 153316 instances
   finish: worst hold -42.0 ps

==========================  ===============  ==============
figure                      second route     this run
==========================  ===============  ==============
setup after extraction, SS  -32.1 ps         -1.4 ps
hold after extraction, FF   -16.6 ps         -42.0 ps
cell area                   8,391.9 um2      8,448.9 um2
outline                     120.96 x 120.96  125.28 x 120.96
==========================  ===============  ==============

ECO
---

``flow/eco.tcl`` now ends hold repair with delay cells in front of the
registers that repair leaves below its margin (``mend_hold`` in
``flow/common.tcl``: one ``HB1xp67`` per endpoint and round, where the
register's setup slack is at least 40 ps). On this tile it placed seven cells
in four rounds. Its first version crashed, because a timing search inside the
loop freed the path objects of the outer search, and it now takes the endpoint
names first.

The ECO's filler placement again did not end. A backtrace showed it in
``dbInst::create``, in the instance name table, after ``remove_fillers`` in the
same session, so the fill now goes in from ``flow/fill.tcl`` in a session of
its own. With the split, the ECO on this tile (setup repair resized one cell, seven
delay cells, 14 nets routed again) ran its detailed route from 110 violations
after the first pass down to 3 in the fourth, and then moved between 3 and 7
violations into its 53rd iteration, so the split fill has not run yet and this tile finishes from
its routed database. The same stage left one violation on the second tile.

Sign-off
--------

``signoff run signoff/gre_tile.toml -j 4`` on the routed tile of this run, with
its GDS and with feed points from ``flow/gre_top/bumps.py`` for the wider tile
(not recorded in ``runs/signoff.csv``, because the top is not built on it):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 685 s
           fail pending/slew/*: nothing fails under the pending row gre_tile:electrical:slew/*: remove the row
   OPEN  slack        23 of 30 items passed, 693 s
           fail setup/func/SS: -0.00135 ns (at least 0), u_core.u_rotation.g_issue[0].slot_copy$_DFF_P_/QN to u_core.u_rotation.g_lane[0].u_lane.stage_x[0][19]$_DFF_P_/D; 1 of 9699 endpoints miss
           fail hold/func/FF: -0.042987 ns (at least 0), cov_in_valid to u_chain.u_north.cov_out_valid$_SDFF_PN0_/D; 2 of 9699 endpoints miss
   PASS  routing      6 of 6 items passed, 1160 s
   FAIL  rtl          6 of 7 items passed, 1575 s
           fail pending/registers: nothing fails under the pending row gre_tile:rtl:registers: remove the row
   PASS  ir           2 of 2 items passed, 1764 s
   PASS  gatesim      20 of 20 items passed, 1820 s
   PASS  drc          3 of 3 items passed, 2058 s
   PASS  mutants      2 of 2 items passed, 2122 s
   FAIL  record       9 of 14 items passed, 0 s
   SIGNOFF FAIL gre_tile (not signed off): 23 passed; failed: rtl, electrical, record; open: slack

Slew and the register match now pass, so only their pending rows fail, and
``record`` fails because the figures differ from those of the recorded tile.
Setup misses by 1.4 ps on one endpoint. Power is 24.0 mW and the IR drop 0.29%
(2.0 mV). Hold misses on the two port paths at
every corner (-30.4 ps at SS, -36.7 ps at TT, -43.0 ps at FF), which is what the
ECO's delay cells are for. The tile's views were not written again, and the top
has not been rebuilt on this tile.
