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

Result
------

.. code-block:: text

   strip: 9252.2 um2 of cells and srams on 17824.1 um2, 51.9% utilization, middle column 41.472 um wide
   global_place: wns 0.0 ps, tns 0.0 ps, cell area 4293.2 um2, 46586 instances
   place: wns 0.0 ps, tns 0.0 ps, cell area 4366.3 um2, 46764 instances

Floorplan and grid take 20 seconds and placement 6.5 minutes on 8 threads. The
placed strip holds 2,700 um2 of cells, 46.4% with the SRAMs over the 17,985 um2
usable, because about 1,600 um2 of the top's cells (port buffers, taps and the
cells next to the tile pins) lie in the margins and channels. The placement
checks (``make top-checks``) pass.

``signoff run signoff/gre_top.toml --early`` on the placed database passes lock,
placement, constrained and exceptions, and fails sdc only because the
configuration has no budget for ``scan_in`` and ``scan_out`` in ``func``, where
the SDC times them at 500 ps. Not run yet: clock tree, hold, routing, DRC and
flat timing with the tiles.

.. image:: gre_top_place.png
