gre_tile, first route
=====================

The tile after its clock tree routed globally on M2 to M6 with no overflow,
at a stock adjustment of 0.25 on every layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              370665        169554           45.74%             0 /  0 /  0
   M3              498598        201710           40.46%             0 /  0 /  0
   M4              384289         79962           20.81%             0 /  0 /  0
   M5              366507         38797           10.59%             0 /  0 /  0
   M6              228724          4766            2.08%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 385394 um
   global_route: wns -59.9 ps, tns -17526.3 ps, cell area 8038.8 um2, 70363 instances

With global route parasitics setup falls 60 ps short at 953 endpoints. The
worst path starts at the step counter bit ``u_core.tick[1]``, runs through 23
cells of step decode and ends in ``u_core.u_state.g_slot[0].slot_vec_im[193]``.
Its last driver is a buffer with 50 loads, and the wire from it to the state
register takes 125 ps. The estimate at placement had seen the same path with a
few ps to spare.

A ``repair_timing`` pass on global route parasitics, with incremental global
routing around it, had not left its first iteration after 20 minutes and was
stopped. The route stage now goes from global to detailed routing without a
repair, so the margin has to come before global routing, as the routed result
below shows.

=========================  ==============  ==============
figure                     clock tree      global route
=========================  ==============  ==============
WNS (SS)                   0.0 ps          -59.9 ps
TNS (SS)                   0.0 ps          -17,526.3 ps
failing endpoints          0               953
overflow                   -               0
=========================  ==============  ==============

Global routing took 12 seconds.

Detailed routing then took 66 minutes on 8 threads, with a peak of 19.9 GB, and
ended clean:

.. code-block:: text

   Start 0th optimization iteration. Number of violations = 16390.
   Start 1st optimization iteration. Number of violations = 2846.
   Start 2nd optimization iteration. Number of violations = 2012.
   Start 3rd optimization iteration. Number of violations = 33.
   Start 4th guides tiles iteration. Number of violations = 6.
   Start 5th guides tiles iteration. Number of violations = 6.
   Start 6th stubborn tiles iteration. Number of violations = 0.
   Total wire length = 289656 um.
   Total number of vias = 649843.

Of the wire, 74,602 um lie on M2, 119,292 on M3, 69,399 on M4, 23,021 on M5 and
3,341 on M6. After fill, ``finish.tcl`` extracted the layout with the kit's
rules and timed it at SS. Its first version reported the slack without reading
the extracted parasitics back (+72.6 ps). It now writes the SPEF and reads it,
and then agrees with sign-off's own extraction:

.. code-block:: text

   finish: wns -65.3 ps, tns -6772.7 ps, cell area 8038.8 um2, 150686 instances
   Startpoint: u_core.u_rotation.slot$_DFF_P_
   Endpoint: u_core.u_rotation.g_lane[0].u_lane.stage_x[0][22]$_DFF_P_
                                -65.3   slack (VIOLATED)

``signoff run --only timing`` on the routed tile (a configuration under
``build/`` that points at ``finish.odb``) gave:

.. code-block:: text

   fail setup/func/SS: -0.065255 ns (at least 0), u_core.u_rotation.slot$_DFF_P_/QN to u_core.u_rotation.g_lane[0].u_lane.stage_x[0][22]$_DFF_P_/D; 415 of 4826 endpoints miss, by 6.754 ns in all
   fail hold/func/FF: -0.010725 ns (at least 0), pt_in[129] to u_passthrough.pt_out[129]$_DFF_P_/D; 30 of 4826 endpoints miss, by 0.07199 ns in all

The setup miss is the slot select of the rotation unit. ``u_rotation.slot``
drives three levels of buffers (36, 102 and 29 loads, the last wire taking
161 ps) and then 21 cells of operand select and micro-rotation into the lane
registers. The global route estimate (-59.9 ps) was close to the extracted
figure, so the stalled repair was needed. The fix is in the RTL (a copy of the
slot register for each lane) or in the flow (a setup margin of about 70 ps at
placement and clock tree, and a repair after global routing that finishes).

The hold misses are 30 pass-through bits, by up to 10.7 ps at FF. The clock
tree repair left 6 ps of margin on estimated wires, and routing took about 17
ps from these paths. A larger hold margin at the clock tree (about 25 ps), or a
hold repair after routing, covers them.

=========================  ==============  ==============  ==============
figure                     clock tree      global route    routed
=========================  ==============  ==============  ==============
WNS (SS)                   0.0 ps          -59.9 ps        -65.3 ps
TNS (SS)                   0.0 ps          -17,526.3 ps    -6,772.7 ps
worst hold (FF)            6.2 ps          -               -10.7 ps
router violations          -               -               0
=========================  ==============  ==============  ==============

Electrical, parasitics and corner checks of sign-off passed. Not run yet: the
GDS, the views from the routed tile, and the kit's DRC and LVS decks.
