gre_tile, first clock tree
==========================

The clock tree stage loads the SS and FF views in one session, so that setup
repair sees SS and hold repair FF. With both corners loaded the tree builder
stopped before buffering:

.. code-block:: text

   [INFO CTS-0018]     Created 710 clock buffers.
   [ERROR CTS-0118] No phyiscal master cell found for dummy cell CKINVDCx6p67_ASAP7_75t_L.

The dummy loads that balance light branches are taken from the liberty cells,
and with two libraries of each cell loaded the builder does not find their
master. The tree is now built with ``-dont_use_dummy_load``. The second run
built the tree, re-read the SDC with ``clock_tree_built`` set, so that the port
budgets count from the mean arrival of the registers, and repaired setup and
hold.

.. code-block:: text

   [INFO RSZ-0046] Found 338 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -84.042 | -15596.747 | u_chain.u_north.data[61]$_DFF_P_/D
       final |       0 |     617 |            0 |    +1.5% |   6.171 |   0.000 | u_passthrough.pt_out[81]$_DFF_P_/D
   cts: wns 0.0 ps, tns 0.0 ps, cell area 8038.8 um2, 70363 instances

The hold misses are the neighbour paths. Every tile input has a minimum delay of
-50 ps from the mean clock arrival, and at FF the pass-through registers are
clocked about 17 ps after that mean, so each pass-through bit needs about 77 ps
of delay from its pin. Three hold buffers a bit account for most of the 617.
The hold margin is 6 ps, for the tile's own hold seen in the array.

=========================  ==============  ==============
figure                     placed          clock tree
=========================  ==============  ==============
WNS (SS)                   0.0 ps          0.0 ps
TNS (SS)                   0.0 ps          0.0 ps
worst hold (FF)            -               6.2 ps
clock buffers              -               710
hold buffers               -               617 (1.5% of area)
cell area                  7,790.6 um2     8,038.8 um2
=========================  ==============  ==============

The latest register is clocked 238 ps after the clock pin and the earliest 192
ps after it, at SS on estimated wires. The worst setup path still runs from
``u_core.u_angle.angle_start`` into the vectoring stage, with 0.4 ps to spare.
The stage took 3.5 minutes. Not run yet: routing, extracted timing and
sign-off's own hold at FF.
