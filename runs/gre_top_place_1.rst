gre_top, first placements
=========================

The top netlist has 25,889 cells and 3,300 um2 around 12 tiles and four SRAMs.
The floorplan swaps 4,592 flops for scan flops. The four flops of the reset
synchronizers keep their asynchronous reset, and the 111 clock gates come from
the RTL's wrapper. The tiles are placed from the views of the placed tile
(abstract and SS timing model), so the timing below leaves out paths inside
the tiles and is an estimate at the tile pins.

Strip shape
-----------

In the first floorplan the usable part of the strip was the two SRAM pairs and
two bands, 7.83 um tall, across the whole middle (248 um). The group result
logic spread along those bands, far from its pins:

.. code-block:: text

   global_place: wns -91.1 ps, tns -6749.7 ps, cell area 4300.0 um2, 46265 instances
   Startpoint: grp_ready (input port clocked by clk)
   Endpoint: u_group_accum.grp_data[17]$_SDFFE_PN0P_
                                -91.1   slack (VIOLATED)

That path enters at 450 ps and crosses 12 cells, seven of them buffers that the
placement inserted on long wires. After legalization ``repair_timing`` started
at -191 ps and had not finished its first pass after 10 minutes, so the run was
stopped there.

The usable middle is now one column of full strip height in the middle of the
die, 41.472 um wide for this netlist, with the APB, clock, reset and group
result pins in it. With three tile columns each column of the array then stands
over a usable region.

=========================  ==================  ==================
figure                     middle bands        middle column
=========================  ==================  ==================
global place WNS (SS)      -91.1 ps            0.0 ps
global place TNS (SS)      -6,749.7 ps         0.0 ps
placed WNS (SS)            not reached         0.0 ps
placed TNS (SS)            not reached         0.0 ps
=========================  ==================  ==================

Legalization
------------

Two detailed placement failures followed, both from the fence. The fence first
reached 93.68 um, 0.26 um into the last strip row, so the taps of that row were
left inside the blockage (``DPL-0004 Placed in rows check failed (9)``). The
fence now ends on the row boundary at 93.42 um. Then the placer left one flop,
``u_cov_ingress.error_flags[1]``, at (123.1, 29.0) um, 48 to 55 um inside the
west fence, beyond the legalizer's 50 um window (``DPL-0036``). The window is
now 120 um.

Channels
--------

Without further guidance the placer put 750 um2 of strip logic into the 10 um
channel above the strip and 350 um2 into the channels between tiles. A soft
blockage over the array and the strip channel kept all of it in the strip,
which then reached 52.6%, but paths across the strip grew long:

.. code-block:: text

   place: wns -155.8 ps, tns -4157.3 ps, cell area 4435.7 um2, 47094 instances
   Startpoint: _45402_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_eig_egress.read_strobe$_SDFF_PN0_
                               -155.8   slack (VIOLATED)

The startpoint sits at the west edge of the strip (3.2, 40.2 um) and the
endpoint in the eigenvector pair (345.3, 42.9 um), 340 um apart. The soft
blockage now covers the tile array only, from the array origin up. The channels
between tiles stay free of strip logic, and the strip channel holds the cells
at the pins of tile row 0.

=========================  ============  ====================  ==============
figure                     no blockage   array and strip       array only
                                         channel
=========================  ============  ====================  ==============
placed WNS (SS)            0.0 ps        -155.8 ps             0.0 ps
placed TNS (SS)            0.0 ps        -4,157.3 ps           0.0 ps
cells in strip channel     750 um2       0                     991 um2
cells between tiles        353 um2       0                     0
strip utilization          46.4%         52.6%                 47.0%
=========================  ============  ====================  ==============

Result
------

.. code-block:: text

   strip: 9252.2 um2 of cells and srams on 17824.1 um2, 51.9% utilization, middle column 41.472 um wide
   global_place: wns 0.0 ps, tns 0.0 ps, cell area 4298.4 um2, 46621 instances
   place: wns 0.0 ps, tns 0.0 ps, cell area 4371.0 um2, 46797 instances

The worst path runs inside ``u_dispatch``, from ``column[0]`` to
``end_users[5]``, with 9.0 ps to spare. Floorplan and grid take 20 seconds and
placement 6 minutes on 8 threads. The strip holds 2,727 um2 of cells, 47.0%
with the SRAMs over the 17,985 um2 usable, which is below the 52% target
because a quarter of the top's cells sit in the strip channel. The placement
checks (``make top-checks``) pass.

``signoff run signoff/gre_top.toml --early`` on the placed database passes lock,
placement, constrained and exceptions, and fails sdc only because the
configuration has no budget for ``scan_in`` and ``scan_out`` in ``func``, where
the SDC times them at 500 ps. Not run yet: clock tree, hold, routing, DRC and
flat timing with the tiles.

.. image:: gre_top_place.png
