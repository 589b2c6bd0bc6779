gre_top, third route
====================

The third top (:doc:`gre_top_cts_3`, built on the tile views of
:doc:`gre_tile_route_2`) was routed with the tile tree's guides redrawn on M6
and M7 and with timing repair left to the eco stage.

Global routing
--------------

With the clock layers back at M4 to M7, global routing resolved its overflow
in extra iterations and ended without any. ``trunk_guides`` then drew the guides
of the eight tile-tree nets longer than 20 um on M6 and M7, and detailed routing
read them without a guide error.

.. code-block:: text

   global_route_before_repair: wns -26.1 ps, tns -668.0 ps, cell area 4864.0 um2, 49840 instances
   global_route: wns -26.1 ps, tns -652.7 ps, cell area 4881.0 um2, 49954 instances
   global_route: 8 tile-tree nets guided on m6 and m7

These figures time the tile tree on the global router's own routes through the
vertical channels, and the -253 ps of hold on ``pt_in`` into the top row comes
from them (:doc:`gre_top_cts_3`). ``repair_design`` added 114 cells.

Detailed routing
----------------

The first pass took 49 minutes on 8 threads beside the tile's route and left
8,582 violations, the same mix as the second top's 7,588, most of them on M2:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   EOL                  0    362      0     64      0     37      0     12      0      6
   Metal Spacing       55    173      0    408      0    132      0     67      0     26
   Recheck              1   1607      0   1100      0    339      0     48      0      4
   Short                0    572     15    197     13    106     15     27      2     24
   eolKeepOut           0   2460      0    217      0    235      0     39      0     27

The second pass left 1,073. The route was stopped in its third pass: the tile
tree's SLVT buffers need SLVT fillers, which the fill list did not hold, so the
stage would have ended in filler placement without writing its database, as the
fourth tile's did (:doc:`gre_tile_route_4`). The fill list and an unfilled
database written before the fill now guard against it.

Not found
---------

The cause of the first pass's M2 violations in the strip is still open. The
report of each iteration was asked for (``-drc_report_iter_step 1``), but the
router writes it only at the end of the stage, so their places were not seen.
