gre_tile, first global route
============================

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
repair. The timing has to be met with margin before global routing instead:
either a setup margin of about 60 ps in the placement and clock tree repairs,
or a decode of the step counter that is duplicated for each slot in the RTL, so
that no net with 50 loads sits at the end of a 23-cell path.

=========================  ==============  ==============
figure                     clock tree      global route
=========================  ==============  ==============
WNS (SS)                   0.0 ps          -59.9 ps
TNS (SS)                   0.0 ps          -17,526.3 ps
failing endpoints          0               953
overflow                   -               0
=========================  ==============  ==============

Global routing took 12 seconds. Not run yet: detailed routing, DRC, extraction
and hold on routed parasitics.
