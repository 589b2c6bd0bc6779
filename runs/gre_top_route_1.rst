gre_top, first clock tree and route
===================================

The top was placed again with the strip ending on a row edge, so that the
channel from the strip to the tile array is 9.99 um (it was 10.26 um with the
strip fences snapped down), and the strip holds 47.3% of cells and SRAMs over
its usable area (``scripts/check_floorplan.py``). Placement met timing with
ideal clocks:

.. code-block:: text

   place: wns 0.0 ps, tns 0.0 ps, cell area 4369.1 um2, 46774 instances
   chain scan0: 9696 flops through 8 tile segments
   chain scan6: 2258 clk flops, 6225 um
   chain scan7: 2259 clk flops, 4459 um
   chain scan8: 69 pclk flops, 121 um

Clock tree
----------

Four trees were tried before the one in ``flow/gre_top/cts.tcl``. All of them
run the tree builder on the strip's registers with the tile and SRAM clock pins
taken off the clock net, because on the whole net the builder put the twelve
tiles and the 111 clock gates on one macro tree and the registers arrived
between 180 and 1,343 ps.

==============================================  ============================================================
tile tree                                       result
==============================================  ============================================================
one buffer per tile row, driving three pins     global route: hold -300.4 ps; the 400 um row nets were slow
tree builder on the twelve pins alone            5 buffers, 327 um average sink wire, pins at 499 to 1,086 ps
spine on M7 over the middle column               global route: hold -254.6 ps; the 130 um spine nets went to
                                                 M3 to M5 and took 130 to 165 ps each at FF
spine in the channel, repeaters every 60 um      global route: hold +5.0 ps (this run)
==============================================  ============================================================

Global routing puts these hand-built nets on M3 to M5 whatever the clock layer
range says, so the final tree keeps every wire under 60 um: a spine in the
vertical channel west of the middle column, and in each horizontal channel a row
driver with a string of repeaters to a leaf buffer under each tile clock pin.

With the tiles' registers counted at their clock pin plus the insertion delay of
the view (154 to 175 ps at SS), the tiles came 500 ps after the strip, and the
strip is padded to match. Pads were first put on each early branch, so that the
register tree and the clock-gate tree of the strip each got about 15 pads of
their own below the clock port, and the hold repair added about 6,000 cells
(13% of the cell area), 3,800 of them on scan inputs. Early loads of a net now
share one string of pads, and the strip's chains are stitched again after the
tree so that each visits one clock leaf at a time. That alone took the count to
5,574. A scan hop inside one clock leaf was then found to have about 20 ps of
hold slack at FF before repair (28 ps clock-to-output, no wire, 5 ps hold time,
8 ps uncertainty), under the 25 ps hold margin of the tile flow, so every hop got
a hold cell for the margin alone. The top now carries 10 ps:

.. code-block:: text

   clock sinks after 257 pads: 891.2 to 941.1 ps, mean 909.0 ps at SS
   restitched scan_in[6]: 2258 flops on 734 clock nets
   restitched scan_in[7]: 2259 flops on 612 clock nets
   restitched scan_in[8]: 69 flops on 16 clock nets
   cts: wns -86.4 ps, tns -4653.7 ps, cell area 4698.9 um2, 48782 instances

=====================  ===================  ==================  ==================
figure                 pads on each branch  shared pads, 25 ps  shared pads, 10 ps
=====================  ===================  ==================  ==================
hold cells             6,106                5,574               829
hold share             13.29%               12.35%              2.05%
=====================  ===================  ==================  ==================

The clock latency of about 910 ps at SS comes from the tile tree: the farthest
tile clock pin is 18 buffers from the clock port. The strip's own tree reaches
its registers between 352 and 512 ps.

Routing
-------

.. code-block:: text

   Total          9926713        474192            4.78%             0 /  0 /  0
   global_route: wns -78.6 ps, tns -6118.8 ps, cell area 4698.9 um2, 48782 instances
   global_route: worst hold -5.2 ps

The setup misses at the clock tree and at global routing are port paths
(``scan_in`` to the bottom tiles' ``scan_up_in``, ``grp_ready``) and the group
sum path in ``u_group_accum``, which runs from a state register through four
buffer levels of 28 to 65 loads and is 987 ps long.

Detailed routing on 6 threads took 61 minutes for its first pass, which ended
with 8,556 violations, and had reached 30% of its second pass (6,581
violations) after another 23 minutes, at about a third of the tile's rate per
pass. It was stopped there, so this run has no routed database, GDS or
sign-off run of the top:

.. code-block:: text

   Completing 100% with 5865 violations.
   elapsed time = 01:00:47, memory = 10353.25 (MB).
   [INFO DRT-0199]   Number of violations = 8556.
   Completing 30% with 6581 violations.
   elapsed time = 00:22:52, memory = 10972.62 (MB).

Not run on the top yet: detailed routing to the end, the finish stage, GDS,
``signoff``, flat timing and skew on final files, and the IR analysis. The
crossings check passed on the clock-tree database (a configuration under
``build/`` pointing at ``cts.odb``).
