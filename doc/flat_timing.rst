Flat timing
===========

``gre_top`` is closed as two levels, but its paths between tiles and between a tile and the strip are judged once
the levels are put together. The array is then timed flat in OpenSTA: the top's netlist is linked with the tile's,
the parasitics of both levels are read with every net that crosses a tile edge joined at the tile pin, and the top's
constraints are read with propagated clocks. Each of the two checks loads the array in a session of its own, one mode
and one corner a session. Both exit non-zero when a bar is missed, and also when an input file, a Liberty view, a
parasitic of any loaded net or a report line is missing or can't be read.

.. list-table::
   :header-rows: 1

   * - check
     - make target
     - script
     - bar
   * - flat timing
     - ``flat-timing``
     - ``scripts/flat_timing.tcl``
     - setup and hold met on every path that crosses a tile edge, in ``func`` and ``shift`` mode, at SS and at FF
   * - clock skew
     - ``clock-skew``
     - ``scripts/clock_skew.tcl``
     - arrivals of ``clk`` at every flip-flop of the tiles and the strip within 100 ps, at SS and at FF

Both targets start from ``build/gre_tile/finish.v``, ``build/gre_tile/finish.spef``, ``build/gre_top/finish.v`` and
``build/gre_top/finish.spef``, and ``make tile=... top=... flat=...`` names other folders. The joined parasitics,
the logs and the reports go to ``build/gre_top/flat/``, the reports under ``MODE/CORNER/timing/`` and
``MODE/CORNER/skew/``. The scripts take their files from the environment (``MODE``, ``CORNER``, ``TILE_NETLIST``,
``TOP_NETLIST``, ``FLAT_SPEF``, ``TILE_INNER_SPEF``, ``SDC``, ``OUT``). Fillers, decaps and taps have no Liberty
view, so they are left out of a copy of each netlist before linking. Any other cell without a view stops the check.
``make -j2 flat-timing`` runs two of the four sessions at a time.

Parasitics
----------

The top's SPEF treats each tile as one instance, so a net that crosses a tile edge ends at the tile's pin there, and
the tile's SPEF starts the same net at its port. OpenSTA reads both parts but does not join them, and a driver would
see only the wire on its own side. ``scripts/stitch_spef.py`` therefore writes the parasitics of the flat design
as two files.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - read
   * - ``gre_top_flat.spef``
     - the top's nets, each crossing net as one net under the top's net name, and the nets of tile ports that no top
       net reaches
     - once
   * - ``gre_tile_inner.spef``
     - the tile's nets that reach no port
     - once for each of the 12 instances, with ``read_spef -path``
   * - ``gre_top_flat.joins``
     - the two source files, every joined tile pin with its net and node, and every open tile pin
     - by the timing check for its report, and by the bad cases

A crossing net holds the top's part and the part inside every tile it reaches. The instance pin of the top's part
and the port of the tile's part become one internal node, so no resistance is added between them. The tile part's
internal nodes are numbered after the top's, and its instance names get the instance path. A coupling capacitor
that names a node of a joined part is renamed with it. Tile ports that the top leaves unconnected (the 69 north-edge
outputs of each tile in the top row) keep their tile part as a net of the instance. The script stops on any line of
either SPEF that it cannot parse, on a port with two nets, on units that differ between the files and on a joined
net without a driver.

Every load must be annotated. After reading, the check runs ``report_parasitic_annotation -report_unannotated`` and
stops when any load is listed as unannotated, naming the first ones. A driver may be unannotated only when nothing
it drives has a Liberty view, which is true of the 16 unused inputs ``apb_pwdata[31:16]``.

As an example, the output buffer behind ``cov_out_data[0]`` of the lower left tile now drives 0.94 fF of wire
(0.08 fF in its own tile, 0.80 fF in the channel as extracted at the top and 0.07 fF in the tile above) and the pin
of the receiving hold buffer, which OpenSTA reduces to an effective 1.63 fF at SS.

Modes and constraints
---------------------

Each mode is timed with the top's constraints for it (``constraints/gre_top.func.sdc`` and
``constraints/gre_top.shift.sdc``), with recovery and removal checks. The tile's own constraints are not read. Inside
the tiles, the clock arrives through the flat netlist and the case analysis on ``scan_en`` reaches each tile's
``scan_en_in`` through the top, so the tiles are timed under the same mode as the strip. The clock tree is the same in
both modes, so the skew check runs in ``func`` mode only.

Path groups
-----------

The worst path to every endpoint is found once from each tile's registers through that tile's output pins, and once
from the top's registers, SRAM clock pins and inputs. Each path that crosses an edge is put in a group by the edge it
crosses first. A path from a tile is grouped by the edge it leaves by, and a path from the top by the edge of the tile
it enters and that tile's row. The edges come from the tile's pin order (``flow/gre_tile/pin_order.csv``). Row 0 lies
next to the strip.

.. list-table::
   :header-rows: 1

   * - group
     - starts in
     - crosses
     - carries
   * - tile-to-tile north
     - a tile
     - its north edge into the tile above
     - covariance beats, result ready, reset, scan up
   * - tile-to-tile south
     - a tile
     - its south edge into the tile below
     - result beats, scan down
   * - tile-to-tile east
     - a tile
     - its east edge into the next tile of the row
     - the pass-through bus
   * - tile-to-tile loop
     - a tile of the top row
     - its north edge and back into the same tile
     - the scan loop
   * - top-to-tile south row 0
     - the strip
     - the south edge of a tile in row 0
     - covariance beats, result ready, reset, scan in
   * - top-to-tile west row N
     - the top's ``pt_in`` inputs
     - the west edge of the row's first tile
     - the pass-through bus
   * - tile-to-top south row 0
     - a tile in row 0
     - its south edge into the strip
     - results, scan out
   * - tile-to-top east row N
     - the row's last tile
     - its east edge to the top's ``pt_out`` outputs
     - the pass-through bus

For each group and for setup and hold, ``flat_timing.rpt`` gives the number of endpoints, the number that miss and
the worst slack with its endpoint and path. A last query finds the worst path to every endpoint of the design, and
the endpoints whose worst path starts and ends in one tile or in the top are listed as ``inside a tile`` and
``inside top`` for information. Those paths are signed off in each level's own run and do not count here.

What is left out
----------------

* Coupling capacitance is grounded at its full value, as ``read_spef -reduce`` does, so no crosstalk delay is
  computed.
* Each tile instance gets the tile's own extraction. Coupling between the top's wires and a tile's wires is in
  neither SPEF.
* The SRAMs are timed by their typical model with the 10% derates of the top's constraints.
* The inside groups are for information only.

The flat check also sees what the top's own sign-off can't. The tile's Liberty views hold one setup and one hold
value for each input pin, taken at the sharp edge of a view written without a driving cell, and the top's timing
applies its 5% derates only to its own cells and wires. A tile input reached by a slow edge from the top therefore
reads better in the top's sign-off than it is. In the seventh top a scan input of the lower middle tile, driven by a
``BUFx2`` over 100 um, reached the tile's first hold buffer with 114 ps of slew and read +59.9 ps in the top's
sign-off but -3.0 ps here. The eco stage now holds the slew at every tile input that the top drives to 60 ps at SS
(``eco_block_pin_slew``).

Results
-------

Eleventh top
~~~~~~~~~~~~

``make flat-timing clock-skew`` ran on the finished eleventh top (run record *gre_top, eleventh route*, commit
``ace72c5``, eco rounds at ``cde5b54``) and its tile, two sessions at a time beside the top's ``signoff`` run. The
stitch joined 3,956 nets at 6,261 tile pins and left 207 tile pins open. Every load was annotated in all six
sessions, which took 4.4 to 10.6 minutes each, and every group passes in both modes at both corners. Worst slack in
ps of each group in ``func`` mode; no endpoint fails:

.. list-table::
   :header-rows: 1

   * - group
     - endpoints
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - tile-to-tile east
     - 1,040
     - 479.4
     - 702.3
     - 207.5
     - 93.7
   * - tile-to-tile loop
     - 6
     - 469.4
     - 705.9
     - 310.2
     - 163.3
   * - tile-to-tile north
     - 1,539
     - 308.4
     - 594.4
     - 207.5
     - 104.1
   * - tile-to-tile south
     - 1,224
     - 357.3
     - 638.6
     - 233.9
     - 121.6
   * - top-to-tile south row 0
     - 513
     - 7.8
     - 205.8
     - 157.7
     - 81.9
   * - top-to-tile west row 0
     - 130
     - 87.0
     - 261.7
     - 118.7
     - 57.9
   * - top-to-tile west row 1
     - 130
     - 65.8
     - 253.4
     - 144.4
     - 68.0
   * - top-to-tile west row 2
     - 130
     - 54.9
     - 254.3
     - 148.5
     - 63.3
   * - top-to-tile west row 3
     - 130
     - 37.1
     - 251.5
     - 159.4
     - 62.4
   * - tile-to-top east row 0
     - 130
     - 288.0
     - 379.6
     - 118.6
     - 56.4
   * - tile-to-top east row 1
     - 130
     - 313.2
     - 390.0
     - 95.3
     - 46.2
   * - tile-to-top east row 2
     - 130
     - 300.8
     - 375.8
     - 105.8
     - 58.2
   * - tile-to-top east row 3
     - 130
     - 297.8
     - 366.8
     - 108.5
     - 65.9
   * - tile-to-top south row 0
     - 621
     - 92.2
     - 243.3
     - 91.3
     - 30.2
   * - inside a tile
     - 112,242
     - 7.7
     - 397.5
     - 53.7
     - 22.0
   * - inside top
     - 10,916
     - 11.1
     - 146.3
     - 12.7
     - 4.0

In ``shift`` mode the worst setup slack is +225.5 ps at SS and +543.8 ps at FF, and the worst hold +96.4 ps at SS and
+45.7 ps at FF (``pt_out[146]``, tile-to-top east row 1).

Clock skew on the eleventh top, in ps: at SS the early spread is 64.4 and the late spread 72.6, from the strip's
eigenmode output stage (443.6) to a dispatch register (516.2); at FF 55.0 and 64.7, where the last register is in
the upper left tile. Both pass against 100. The SRAM clock pins, clocked early on purpose (early arrivals 332.4 to 366.0 ps at SS), are not counted.

Ninth top
~~~~~~~~~

``make flat-timing clock-skew`` ran on the finished ninth top (run record *gre_top, ninth route*, flow of commit
``d691e7a``, checked out at ``ced9d0a``) and the signed-off tile, three sessions at a time beside the top's
``signoff`` run. The stitch joined 3,956 nets at 6,261 tile pins and left 207 tile pins open. Every load was
annotated in all six sessions, which took 10.5 to 19 minutes each, and every group passes in both modes at both
corners. Worst slack in ps of each group in ``func`` mode; no endpoint fails:

.. list-table::
   :header-rows: 1

   * - group
     - endpoints
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - tile-to-tile east
     - 1,040
     - 470.9
     - 694.8
     - 205.7
     - 92.3
   * - tile-to-tile loop
     - 6
     - 469.5
     - 705.9
     - 310.2
     - 163.3
   * - tile-to-tile north
     - 1,539
     - 302.1
     - 588.1
     - 207.5
     - 104.1
   * - tile-to-tile south
     - 1,224
     - 357.3
     - 638.6
     - 227.6
     - 115.3
   * - top-to-tile south row 0
     - 513
     - 4.1
     - 199.1
     - 137.3
     - 47.2
   * - top-to-tile west row 0
     - 130
     - 91.9
     - 267.4
     - 109.4
     - 48.7
   * - top-to-tile west row 1
     - 130
     - 60.8
     - 245.5
     - 156.6
     - 74.1
   * - top-to-tile west row 2
     - 130
     - 50.1
     - 246.6
     - 161.7
     - 70.8
   * - top-to-tile west row 3
     - 130
     - 34.5
     - 250.0
     - 163.7
     - 66.9
   * - tile-to-top east row 0
     - 130
     - 286.6
     - 377.0
     - 121.0
     - 58.7
   * - tile-to-top east row 1
     - 130
     - 313.2
     - 389.3
     - 96.6
     - 47.0
   * - tile-to-top east row 2
     - 130
     - 300.7
     - 375.0
     - 107.0
     - 58.9
   * - tile-to-top east row 3
     - 130
     - 297.8
     - 366.0
     - 109.9
     - 66.6
   * - tile-to-top south row 0
     - 621
     - 77.0
     - 227.9
     - 102.0
     - 58.8
   * - inside a tile
     - 112,314
     - 7.7
     - 397.5
     - 53.7
     - 22.0
   * - inside top
     - 10,858
     - 10.7
     - 161.9
     - 16.7
     - 5.4

In ``shift`` mode the worst setup slack is +263.3 ps at SS and +577.2 ps at FF, and the worst hold +96.2 ps at SS and
+45.5 ps at FF (``pt_out[146]``, tile-to-top east row 1). The ``pt_in`` paths into the row 3 west tile, which missed
on the eighth top by 4.6 ps, hold +34.5 ps: the second eco round turned the hold buffers in front of them into plain
buffers one at a time while each path kept 40 ps of hold slack over them.

Clock skew on the ninth top, in ps: at SS the early spread is 74.1 and the late spread 87.1, from the strip's
eigenmode output stage (454.0) to the lower left tile (541.1); at FF 79.0 and 90.8. Both pass against 100. The first
eco round pads the strip's early clock leaves against the tiles' last registers (``flow/eco_clock.tcl``).

Eighth top
~~~~~~~~~~

``make flat-timing clock-skew`` ran on the eighth top (run record *gre_top, eighth route*, commit ``c986fac``) and
the signed-off tile, three sessions at a time on 2 threads each. The stitch joined 3,956 nets at 6,261 tile pins and
left 207 tile pins open. Every load was annotated in all six sessions, which took 7.5 to 18 minutes each. Worst
slack in ps of each group in ``func`` mode, with the count of failing endpoints:

.. list-table::
   :header-rows: 1

   * - group
     - endpoints
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - tile-to-tile east
     - 1,040
     - 471.7
     - 695.6
     - 206.3
     - 92.9
   * - tile-to-tile loop
     - 6
     - 469.5
     - 705.9
     - 310.2
     - 163.3
   * - tile-to-tile north
     - 1,539
     - 303.0
     - 588.8
     - 207.5
     - 104.1
   * - tile-to-tile south
     - 1,224
     - 357.3
     - 638.6
     - 228.4
     - 116.0
   * - top-to-tile south row 0
     - 513
     - 3.8
     - 198.4
     - 136.7
     - 48.1
   * - top-to-tile west row 0
     - 130
     - 89.5
     - 266.7
     - 124.4
     - 56.7
   * - top-to-tile west row 1
     - 130
     - 60.7
     - 245.5
     - 156.2
     - 73.8
   * - top-to-tile west row 2
     - 130
     - 11.8
     - 231.1
     - 161.5
     - 70.6
   * - top-to-tile west row 3
     - 130
     - -4.6 (22 miss)
     - 227.2
     - 172.0
     - 72.1
   * - tile-to-top east row 0
     - 130
     - 287.4
     - 377.6
     - 120.7
     - 58.5
   * - tile-to-top east row 1
     - 130
     - 313.3
     - 389.3
     - 96.9
     - 47.2
   * - tile-to-top east row 2
     - 130
     - 300.8
     - 375.1
     - 107.3
     - 59.1
   * - tile-to-top east row 3
     - 130
     - 297.8
     - 366.1
     - 110.2
     - 66.8
   * - tile-to-top south row 0
     - 621
     - 77.8
     - 228.6
     - 100.6
     - 57.7
   * - inside a tile
     - 112,312
     - 7.7
     - 397.5
     - 53.7
     - 22.0
   * - inside top
     - 10,861
     - 11.4
     - 156.2
     - 16.2
     - 4.3

The misses are the ``pt_in`` paths into the west tile of row 3 (22 endpoints, worst -4.6 ps at
``g_row[3].g_col[0].u_tile/u_passthrough.pt_out[82]$_DFF_P_/D``). The scan input that missed by 3.0 ps in the seventh
top now holds +3.8 ps.

Worst slack in ps of each group in ``shift`` mode:

.. list-table::
   :header-rows: 1

   * - group
     - endpoints
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - tile-to-tile east
     - 1,040
     - 9471.7
     - 9695.6
     - 206.3
     - 92.9
   * - tile-to-tile loop
     - 6
     - 9469.5
     - 9705.9
     - 310.2
     - 163.3
   * - tile-to-tile north
     - 1,539
     - 9303.0
     - 9588.8
     - 207.5
     - 104.1
   * - tile-to-tile south
     - 1,224
     - 9357.3
     - 9638.6
     - 228.4
     - 116.0
   * - top-to-tile south row 0
     - 378
     - 262.6
     - 576.4
     - 136.7
     - 56.7
   * - top-to-tile west row 0
     - 130
     - 5588.4
     - 5764.8
     - 124.8
     - 57.9
   * - top-to-tile west row 1
     - 130
     - 5559.6
     - 5743.5
     - 156.6
     - 75.0
   * - top-to-tile west row 2
     - 130
     - 5510.8
     - 5729.2
     - 161.8
     - 71.8
   * - top-to-tile west row 3
     - 130
     - 5494.4
     - 5725.2
     - 172.3
     - 73.3
   * - tile-to-top east row 0
     - 130
     - 5788.4
     - 5879.5
     - 120.3
     - 57.3
   * - tile-to-top east row 1
     - 130
     - 5814.4
     - 5891.3
     - 96.6
     - 46.0
   * - tile-to-top east row 2
     - 130
     - 5801.9
     - 5877.0
     - 106.9
     - 57.9
   * - tile-to-top east row 3
     - 130
     - 5798.9
     - 5868.0
     - 109.8
     - 65.6
   * - tile-to-top south row 0
     - 63
     - 5578.9
     - 5730.5
     - 182.8
     - 99.3
   * - inside a tile
     - 112,384
     - 9007.7
     - 9397.5
     - 53.7
     - 22.0
   * - inside top
     - 6,841
     - 165.3
     - 570.1
     - 17.0
     - 6.3

Clock skew on the eighth top, in ps: at SS the early spread is 92.1 and the late spread 105.9, from the strip's
covariance input stage (434.6) to the lower left tile (540.4), so the check fails. At FF the spreads are 78.9 and
91.4, and it passes.

Earlier run
~~~~~~~~~~~

The run below used the tile's netlist and SPEF from ``build/tile_run2/finish.v`` and
``build/tile_run2/finish.spef`` and the top's from ``build/gre_top/finish.v`` and ``build/gre_top/finish.spef``, the
top having been built on that tile. The stitch joined 3,767 nets at 6,261 tile pins and left 207 tile pins open. It
wrote 29,648 other nets of the top and 70,858 nets inside the tile in 22 s. Every load was annotated in all four
sessions. A session on 4 threads took 22 to 33 minutes and peaked at 8.9 to 9.3 GB. Reading the parasitics took 5
to 9 minutes and reading the constraints another 4 to 7, because the constraints compute the mean clock arrival with
a full timing update.

Worst slack in ps and endpoint count of each group in ``func`` mode:

.. list-table::
   :header-rows: 1

   * - group
     - endpoints
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - tile-to-tile north
     - 1,413
     - 250.2
     - 581.4
     - 191.3
     - 86.2
   * - tile-to-tile south
     - 1,224
     - 345.7
     - 622.2
     - 126.2
     - 66.5
   * - tile-to-tile east
     - 1,040
     - 462.2
     - 707.4
     - 202.5
     - 93.2
   * - tile-to-tile loop
     - 6
     - 472.1
     - 704.9
     - 287.1
     - 144.2
   * - top-to-tile south row 0
     - 471
     - **-36.7** (2 miss)
     - 166.2
     - 66.0
     - 8.2
   * - top-to-tile west row 0
     - 130
     - 48.7
     - 238.2
     - 54.5
     - 24.8
   * - top-to-tile west row 1
     - 130
     - 21.0
     - 225.6
     - 84.8
     - 38.3
   * - top-to-tile west row 2
     - 130
     - **-4.3** (5 miss)
     - 214.1
     - 112.2
     - 50.4
   * - top-to-tile west row 3
     - 130
     - **-10.4** (13 miss)
     - 213.7
     - 118.5
     - 50.3
   * - tile-to-top south row 0
     - 621
     - **-2.6** (1 miss)
     - 168.3
     - 132.4
     - 67.9
   * - tile-to-top east row 0
     - 130
     - 230.5
     - 343.3
     - 141.6
     - 73.6
   * - tile-to-top east row 1
     - 130
     - 291.2
     - 378.9
     - 86.2
     - 40.8
   * - tile-to-top east row 2
     - 130
     - 296.6
     - 378.6
     - 80.6
     - 40.5
   * - tile-to-top east row 3
     - 130
     - 301.9
     - 377.5
     - 75.0
     - 40.8

Worst slack in ps and endpoint count of each group in ``shift`` mode:

.. list-table::
   :header-rows: 1

   * - group
     - endpoints
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - tile-to-tile north
     - 1,413
     - 9,250.2
     - 9,581.4
     - 191.3
     - 86.2
   * - tile-to-tile south
     - 1,224
     - 9,345.7
     - 9,622.2
     - 126.2
     - 66.5
   * - tile-to-tile east
     - 1,040
     - 9,462.2
     - 9,707.4
     - 202.5
     - 93.2
   * - tile-to-tile loop
     - 6
     - 9,472.1
     - 9,704.9
     - 287.1
     - 144.2
   * - top-to-tile south row 0
     - 279 setup, 276 hold
     - 331.2
     - 643.3
     - 93.8
     - 36.8
   * - top-to-tile west row 0
     - 130
     - 5,547.6
     - 5,737.7
     - 53.9
     - 25.6
   * - top-to-tile west row 1
     - 130
     - 5,519.9
     - 5,725.1
     - 84.2
     - 39.1
   * - top-to-tile west row 2
     - 130
     - 5,494.5
     - 5,713.6
     - 111.7
     - 51.2
   * - top-to-tile west row 3
     - 130
     - 5,488.5
     - 5,713.2
     - 118.0
     - 51.0
   * - tile-to-top south row 0
     - 63
     - 5,498.6
     - 5,668.8
     - 167.2
     - 82.8
   * - tile-to-top east row 0
     - 130
     - 5,731.6
     - 5,843.8
     - 142.1
     - 72.8
   * - tile-to-top east row 1
     - 130
     - 5,792.3
     - 5,879.4
     - 86.7
     - 40.0
   * - tile-to-top east row 2
     - 130
     - 5,797.8
     - 5,879.1
     - 81.1
     - 39.7
   * - tile-to-top east row 3
     - 130
     - 5,803.1
     - 5,877.9
     - 75.6
     - 40.1

``func`` at SS fails with 21 setup misses, and the other three sessions pass. The worst miss (-36.7 ps) runs from
the input ``scan_in[4]`` (500 ps input delay) through one top buffer to the scan input of a register in the lower
right tile, where the first hold buffer in the tile takes 200 ps behind the long wire. The pass-through misses (-4.3
and -10.4 ps) end at registers of ``u_passthrough`` in the first tile of rows 2 and 3, the worst at ``pt_out[69]``.
The miss at ``scan_out[5]`` (-2.6 ps) starts in the lower right tile.

The endpoint counts of the three kinds (3,683 tile-to-tile, 991 top-to-tile and 1,141 tile-to-top in ``func`` mode)
are those that the check found before the nets were joined, but the slacks moved. The earlier run, on the same top
and a tile whose inside figures agree to 0.1 ps, timed each part of a crossing net from its driver's side and gave
the following worst slacks in ``func`` mode:

.. list-table::
   :header-rows: 1

   * - kind
     - check
     - SS, parts apart
     - SS, joined
     - FF, parts apart
     - FF, joined
   * - tile-to-tile
     - setup
     - 255.3
     - 250.2
     - 584.7
     - 581.4
   * - top-to-tile
     - setup
     - -7.4
     - -36.7
     - 186.7
     - 166.2
   * - tile-to-top
     - setup
     - 31.1
     - -2.6
     - 189.3
     - 168.3
   * - tile-to-tile
     - hold
     - 123.9
     - 126.2
     - 65.9
     - 66.5
   * - top-to-tile
     - hold
     - 47.4
     - 54.5
     - 14.1
     - 8.2
   * - tile-to-top
     - hold
     - 71.5
     - 75.0
     - 38.8
     - 40.5

The paths to and from the strip's scan ports lose the most (``scan_out[5]`` by 33.7 ps at SS and 21.0 ps at FF),
because the whole of each crossing net, the top's part and the tile's, is now seen by its driver and in the slew at
its loads.

Clock skew
----------

The clock arrival is read at the pin of every flip-flop on ``clk``, in the 12 tiles through their own trees and in
the strip. Latches and clock gates are left out. The early and the late arrival are taken separately, and each must
stay within 100 ps from the first flip-flop to the last. ``clock_skew.rpt`` lists the range of each tile and of the
strip. The four SRAM clock pins are clocked about 50 ps ahead of the flip-flops, because their inputs need 50 ps of
hold. They are listed apart and are not counted in the spread. The wire from the top's last clock buffer to a tile's
``clk`` pin and on to the tile's root buffer is one joined net, so each tile's arrivals include it.

Clock skew on the run above, in ps:

.. list-table::
   :header-rows: 1

   * - corner
     - early spread
     - late spread
     - result
   * - SS
     - 98.5
     - 109.9
     - fails on the late spread, from the strip's ``u_cov_ingress`` to the lower right tile
   * - FF
     - 66.4
     - 76.9
     - passes

With the parts of each net apart, the same netlists gave 98.4 and 109.1 ps at SS and 58.8 and 68.1 ps at FF. Joining
the clock nets at the tile pins puts every tile's arrivals about 10 ps later at SS and 8 ps later at FF, while the
strip's stay where they were.

Failing cases
-------------

``make flat-cases`` runs each check on a bad input and requires the failure. The joined cases use
``g_row[0].g_col[0].u_tile/cov_out_data[0]``, which the lower left tile drives into the tile above.

.. list-table::
   :header-rows: 1

   * - case
     - check
     - must report
   * - ``FLAT_SPEF=tests/cases/absent.spef``
     - flat timing
     - the missing file
   * - ``tests/cases/flat_slow_link.tcl``, 2 ns on the wire from ``cov_out_data[0]`` of the lower left tile to the
       tile above it
     - flat timing
     - a tile-to-tile north setup miss of more than 1 ns, ending in the upper tile
   * - ``tests/cases/flat_late_tile.tcl``, 10 ns on the root clock buffer of the middle tile in the second row
     - clock skew
     - that tile's flip-flops as the last arrivals
   * - ``tests/cases/flat_spef_fault.py resistance``, every resistor at the joined node of that pin set to 1 Mohm in
       the joined SPEF
     - flat timing
     - a tile-to-tile north setup miss of more than 100 ps, ending in the upper tile
   * - ``tests/cases/flat_spef_fault.py drop-top``, the top's part of that net left out of the top's SPEF before
       joining
     - flat timing
     - loads in the upper tile without parasitics

Every case failed as required on the run above.

.. list-table::
   :header-rows: 1

   * - case
     - reported
   * - absent SPEF
     - ``missing: tests/cases/absent.spef, tests/cases/absent.joins``
   * - slow link
     - tile-to-tile north setup -1,756.8 ps at ``g_row[1].g_col[0].u_tile/u_chain.u_north.data[0]$_DFF_P_/D``
   * - late tile
     - the last early and late arrivals in ``g_row[1].g_col[1].u_tile``
   * - 1 Mohm at the joined pin
     - two resistors changed, tile-to-tile north setup -2,915.7 ps at the same endpoint as the slow link
   * - top's part left out
     - ``parasitics miss a load``, the hold buffer ``hold12601/A`` in the upper tile on the net driven by
       ``output265/Y`` of the lower left tile, which has no parasitics

In the last case the stitch leaves both tile parts of the net open, and they are read as nets of their instances.
OpenSTA looks up a driver's parasitics by the net at the top of the hierarchy, so the driver finds none and the
check stops on its load.
