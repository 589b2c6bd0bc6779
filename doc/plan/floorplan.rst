Floorplan
=========

The die is a rectangle. Twelve copies of the hardened tile (``gre_tile``) are
placed in R0 as an array of four rows of three above a control strip on the
south edge. The strip holds the top's own logic and the four SRAMs. Pass-through pins lie on
the west and east edges, all other top pins on the south edge.

The floorplans are built by ``flow/gre_tile/floorplan.tcl`` and
``flow/gre_top/floorplan.tcl``. Both find the objects that they place by query:
tiles and SRAMs by master, tile rows and columns from the instance names, and
pass-through pins by the tile pin that each top port drives.

Grid and pitches
----------------

The placement site is 0.054 x 0.270 um. The signal pins use M5 (vertical,
0.048 um pitch, tracks at 0.012 um) and M6 (horizontal, 0.064 um pitch, tracks
at 0.016 um). A tile origin that sits on the site grid and the M5 tracks across
is a multiple of 0.432 um, and one that sits on the rows and the M6 tracks up
is a multiple of 8.64 um. Placed on that grid, every tile pin lands on a track
of the top.

The supply straps of both levels repeat every 4.32 um on M5 and on M6. The top
continues the tiles' straps into the channels, so a tile pin that keeps clear
of its own straps also keeps clear of the top's. This holds when the tile
pitch is a multiple of 4.32 um across and 8.64 um up. The tile width is
therefore a multiple of 4.32 um and the tile height a multiple of 8.64 um, and
the channels are 8.64 um wide.

Tile
----

The outline is sized from the scan netlist (after the DFF to scan flop swap)
with 10% allowed for growth up to routing, at the 58% utilization of the
specification:

.. code-block:: text

   core area = cell area x 1.10 / 0.58
   height    = core area square root, rounded to 8.64 um
   width     = core area / height, rounded up to 4.32 um

The first scan netlist has 7,651 um2 of cells, which gives 14,511 um2 and an
outline of 120.96 x 120.96 um. The outline is fixed in
``flow/gre_tile/setup.tcl`` (``outline``), so that later netlists do not move
the pins. Utilization is cell area, taps included, over the row area. The
rows are inset by one row (0.27 um) at the south and north edges, which keeps
the vias of the edge rails inside the die. Tap cells stand 25 um apart, inside
the kit's 30 um rule.

The tile routes on M1 to M6.

Tile pins
---------

``flow/gre_tile/pin_order.csv`` lists the pins in order along their edge (west
to east on the south and north edges, south to north on the west and east
edges), each with its partner on the opposite edge. A bus range such as
``pt_in[0:129]`` stands for its bits in that order.

=========  =========  ===========================================================
edge       layer      pins, in order
=========  =========  ===========================================================
west       M6         ``pt_in[0]`` to ``pt_in[129]``
east       M6         ``pt_out[0]`` to ``pt_out[129]``
south      M5         ``cov_in_valid``, ``cov_in_last``, ``cov_in_data[0:63]``,
                      ``rst_in_n``, ``scan_en_in``, ``scan_up_in[0:1]``, ``clk``,
                      ``scan_dn_out[0:1]``, ``res_out_ready``, ``res_out_valid``,
                      ``res_out_last``, ``res_out_data[0:63]``
north      M5         the partners of the south pins at the same offsets, and no
                      pin above ``clk``
=========  =========  ===========================================================

The covariance stream enters on the west part of the south edge and leaves
north above it. The result stream enters from the north on the east part and
leaves south below it. This matches the column ports of ``dispatch`` and
``result_collect`` under each column.

The floorplan spreads each edge's pins evenly over the free tracks of its
layer, from 1 um inside each corner. A track is free when a pin on it keeps
the wide-wire spacing of 0.072 um to the supply straps of that layer. A pin and
its partner take the same offset, so in the array they lie on one track across
the channel. M5 pins are 0.024 x 0.192 um and M6 pins 0.192 x 0.032 um.

Top
---

=============================  ===============================================
item                           rule
=============================  ===============================================
west, east and north margins   8.64 um, for the port buffers and the north loop
channels between tiles         8.64 um
channel above the strip        10 um
array origin                   x = 8.64 um, y = 103.68 um
strip                          y = 0.27 um to 93.68 um
die width                      2 x 8.64 + columns x (tile width + 8.64) - 8.64
die height                     103.68 + rows x (tile height + 8.64)
=============================  ===============================================

The array origin is the lowest multiple of 8.64 um that clears the SRAMs
(4.32 + 84.00 um), their 2.16 um halo and the 10 um channel. With the
120.96 um tile the die is 397.44 x 622.08 um.

Tile row 0 is the south row, next to the strip, and column 0 the west column.
``pt_in[130*r +: 130]`` enters tile row r in column 0 and ``pt_out[130*r +: 130]``
leaves it from the last column. The column chains join each tile's north pins
to the south pins of the tile above.

SRAMs
-----

The SRAMs (``fakeram_256x128``, 16.72 x 84.00 um, pins on M4 on the west edge
in R0) are placed only in R0, R180, MX or MY. A quarter turn would put the
macro's gates across those of the standard cells, which a FinFET process does
not allow. Each pair faces the logic between its two copies.

==================  ======================  ============  ============  ==========
pair                copy (sorted by name)   x (um)        orientation   pins face
==================  ======================  ============  ============  ==========
covariance          first                   8.640         MY            east
covariance          second                  55.728        R0            west
eigenvector         second                  324.864       MY            east
eigenvector         first                   371.952       R0            west
==================  ======================  ============  ============  ==========

The outer copies stand 8.64 um from the die edge and the inner copies 30.24 um
of logic away from them, rounded to the 0.432 um grid. Every SRAM sits at
y = 4.32 um, a multiple of the M4 pitch and the row height, so its pins are on
the M4 tracks.

The rows below each SRAM and its 2.16 um halo are removed, and a placement
blockage covers them. The macro cuts the M1 and M2 rails of those rows off from
the straps above, so cells placed there hang on a long rail and dropped 3.44%
at the top's first sign-off.

Strip utilization
-----------------

The usable strip is sized so that the top's own standard cells and the SRAMs
fill 52% of it. It is the two SRAM pairs with their logic and a column in the middle
of the die, each of full strip height. The area between them is fenced off by
placement blockages, and the rows under the blockages are removed, so that no
tap is left inside. The column width follows from the netlist:

.. code-block:: text

   usable = (0.85 x cell area + 4 x 1404.5 um2) / 0.52
   column = (usable - pair areas + cleared) / 93.41 um, rounded up to 0.432 um, at least 20.736 um

The factor 0.85 is the routed strip's cell area over the synthesized cell area
of the second routed top: placement removes more synthesis buffers than the
clock tree and repair add in the strip. ``cleared`` is the area under the SRAMs
that has no rows.

With three tile columns each column of the array stands over a usable region:
the west column over the covariance pair, the middle column over the middle,
and the east column over the eigenvector pair. The column ports of ``dispatch``
and ``result_collect`` therefore lie under their columns, and the APB, clock,
reset and group result logic lies next to its pins. For the first top netlist
the column is 41.472 um wide.

A soft placement blockage covers the tile array, from the array origin up and
between the west and east margins. It keeps the strip logic out of the channels
between tiles during global placement and still lets repair and clock buffers
be legalized there. The channel above the strip stays open, because the cells
that drive and receive the pins of tile row 0 belong next to them. A blockage
over that channel as well brought the strip to 52.6% but left paths across the
whole strip 156 ps short at placement. Utilization counts the standard cells
that lie in the strip, so the cells in the channels and the port buffers in
the margins are left out. The first placement gave 47.0%, because about a
quarter of the top's cells sit in the strip channel.

Top pins
--------

South pins use M5 and run west to east in four groups, each spread over its own
span of free tracks:

==========================================  ===================================
group                                       span
==========================================  ===================================
covariance (``cov_*``)                      over the covariance pair
APB with clocks, resets and scan            west part of the middle column
group result (``grp_*``)                    east part of the middle column
eigenmodes (``eig_*``)                      over the eigenvector pair
==========================================  ===================================

The middle column is split between the two middle groups in proportion to
their pin counts. Each pass-through pin on M6 sits at the height of the tile pin
that it feeds or that feeds it.

The scan ports of the six tile chains (``scan_in[5:0]`` and ``scan_out[5:0]``)
are placed before the groups, each on the free track nearest the ``scan_up_in``
or ``scan_dn_out`` pin of its column's row 0 tile. A tile chain has no top
register, so its port feeds a tile input pin directly, and that pin's setup in
the tile view is about 140 ps at SS. With the pins in the middle group the wire
to the east column took about 190 ps, and ``scan_in[4]`` missed its 500 ps
``func`` budget by 50.2 ps at the first clock tree on the signed-off tile's
views (build of commit 96de837). ``scripts/check_floorplan.py`` leaves these pins out of the
group order and checks that each lies under its tile column.

Power grid
----------

==========  ==========  ==========  ============  ==========  ===========  =========
layer       direction   width (um)  spacing (um)  pitch (um)  offset (um)  level
==========  ==========  ==========  ============  ==========  ===========  =========
M1, M2      rails       0.018       -             0.54        rows         tile, top
M5          vertical    0.12        0.072         4.32        0.60         tile, top
M6          horizontal  0.288       0.096         4.32        0.60         tile, top
M7          vertical    0.544       0.256         8.64        2.00         top
M8          horizontal  1.6         0.8           17.28       4.00         top
M9          vertical    1.6         0.8           17.28       4.00         top
==========  ==========  ==========  ============  ==========  ===========  =========

The spacing is between the VSS and the VDD strap of a pair, and the offset is to
the centre of the first strap from the core origin. The tile's supply pins are
its M6 straps. At the top, M7 lands on them through a macro grid, and the SRAM
rails on M4 are joined by the M5 straps that cross them. The M6 to M7 vias use
a cut pitch of 0.34 x 0.08 um and the M8 to M9 vias 0.114 um, because the
default arrays break the cut spacing of the deck. The top's supply pins are
its M9 straps.

Checks
------

``scripts/check_floorplan.py`` holds a placed DEF to these rules: the outline
grid, the utilization (measured as above), pin edges and layers, tile
orientation, origins and channels, SRAM orientation, halves and facing, the
south pin groups, the scan ports (two chains a column and three in the strip),
that every flop is a scan flop but those of the reset synchronizers, and the
top routing layer in the flow settings. On a floorplan (option
``--floorplan``) the cells are not placed yet, so the utilization is not
judged there.

The routed tile must land within one point of 58% and the routed strip within
one point of 52%. A placed design has not had its clock tree, hold cells and
timing repairs yet, so its utilization is held to the routed window divided by
the growth still to come. The lower bound is divided by the larger growth and
the upper bound by the smaller one:

=====  =================  =============  ================
level  growth to routing  routed window  placement window
=====  =================  =============  ================
tile   1.085 to 1.103     57% to 59%     51.7% to 54.4%
strip  1.033              51% to 53%     49.4% to 51.3%
=====  =================  =============  ================

The tile outline is sized with a growth of 1.10 from the scan netlist. In the
second, third and fourth tile runs the cell area grew by 1.100, 1.096 and 1.103
from global placement to routing, and by 1.088, 1.085 and 1.090 from the end of
placement (Runs). The lower bound therefore uses 1.103, which holds at global
placement, where CI checks the tile, and the upper bound 1.085, which holds
after the placement repairs. The strip figure comes from the first routed top, whose strip went
from 47.3% at placement to 48.85% after routing. It rests on that one run, and
it is smaller than the tile's because the SRAMs, which take most of the filled
area, do not grow. A tile placed at 54.7%, above its window, is among the bad
inputs on which CI sees the check fail.

``scripts/check_pin_alignment.py`` checks that every pin of the order file is
on its edge and on a track, in order, and within one track of its partner. In
the array it checks that every tile pin is within one track of its partner on
the neighbouring tile, and that every pass-through pin of the top lies on the
M6 track of the tile pin that it feeds or that feeds it. CI runs both scripts
on the tile's global placement, and on the top's floorplan built on views of
the tile's floorplan, which fixes the tile's size and pins.
