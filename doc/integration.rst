Integration notes
=================

``gre_top`` is delivered as a hard macro with its own clock trees, power grid
and SRAMs. It holds twelve copies of the hardened tile ``gre_tile`` in four rows
of three above a control strip, and the SoC instantiates it once per 100 MHz
carrier. The ports and their behaviour are specified in :doc:`interface`, and
the floorplan, clocking and constraints in :doc:`plan`.

The figures in these notes come from several builds, and each table names its
source. The latest top is the eleventh (run record *gre_top, eleventh route*,
commit ``ace72c5``, eco rounds at ``cde5b54``), on a tile rebuilt with the
fourth tile's figures (*gre_tile, fourth route*). Both levels pass sign-off on
that build, and so do the project's flat timing, skew, share, scan and pin
checks. Its sign-off gives a mean register arrival for ``clk`` of 454.5 ps at
SS, 341.8 ps at TT and 277.9 ps at FF, and for ``pclk`` of 63.0, 46.8 and
37.5 ps. The port registers lie within 38.1 ps of that mean, every port budget
is met in both modes and at every corner, the clock pins' slew at TT is at most
37.7 ps, and the IR drop is 0.78% on ``VDD`` and 1.10% on ``VSS``.
``make handoff`` ran on the eleventh top and its tile (manifest at
``58f53b9``), and its check read back 1,472 signal pins on the outline, 1,452
of them with arcs, at SS, TT and FF. The tables below that name the ninth,
eighth, sixth or an earlier top have not been redrawn from the eleventh. No
release has been made.

Connections
-----------

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - what the SoC provides
   * - covariance, eigenmodes, group result
     - south
     - valid/ready streams in the ``clk`` domain from the projection engine, to the precoder weight generator and to the scheduler
   * - APB3
     - south
     - a slave port on ``pclk``, 100 MHz, asynchronous to ``clk``
   * - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - south
     - both resets may assert asynchronously, ``rst_n`` must stay low for at least five ``pclk`` cycles, and ``presetn`` for at least one
   * - pass-through
     - west in, east out
     - the neighbouring equalizer's 520-bit uplink sample bus, delayed by three ``clk`` cycles and never reset
   * - scan
     - south
     - ``scan_en``, ``scan_mode`` and nine chains, shifted at 10 ns on both clocks

Outline and pins
----------------

The outline is 397.44 x 622.08 um and the block routes on M1 to M7, with its
supply mesh on M8 and M9. The abstract blocks M1 to M9 over the whole outline up
to 0.25 um below its north edge, so the SoC routes no signal over the block.

.. list-table:: Pins of ``gre_top`` (abstract of ``build/gre_top``)
   :header-rows: 1

   * - edge
     - layer
     - pins
     - content
   * - south
     - M5
     - 193 in, 239 out
     - from west to east: covariance (x = 1.0 to 74.6 um), clocks, resets, scan and APB (178.1 to 203.4 um), group result (203.5 to 219.4 um), eigenmodes (322.7 to 396.4 um)
   * - west
     - M6
     - 520 in
     - ``pt_in``, 130 bits at the height of each tile row (y = 105.2 to 612.4 um)
   * - east
     - M6
     - 520 out
     - ``pt_out``, at the same heights as ``pt_in``
   * - north
     - -
     - none
     -
   * - over the block
     - M9
     - ``VDD``, ``VSS``
     - 23 straps each, 1.6 um wide, over the full height

M5 pins are 0.024 x 0.192 um and M6 pins 0.192 x 0.032 um, each on a routing
track when the block's origin is on the SoC's track grid. The abstract also
lists the ends of the block's rails and straps that reach the outline (M1, M2,
M6 and M8) as shapes of ``VDD`` and ``VSS``. They are not connection points.

The Liberty area (109,718 um2) is the sum of the instances inside the block.
The outline area is 247,239 um2. The Liberty lists ``VDD`` and ``VSS`` as
plain inputs without arcs, because ``write_timing_model`` writes no supply
pins, so a flow that needs supply pins takes them from the LEF and from
``gre_top.pg.v``.

Orientation
-----------

Both copies are placed in R0, side by side or apart, each with its own
equalizer bus entering on its west edge. R0 is the orientation in which the
block was built and in which its views, pin tracks and IR drop were checked.

No copy may be turned a quarter turn (R90, R270, MXR90, MYR90), because its
FinFET gates would then run across those of the SoC, as for the SRAMs inside
it. The mirrored orientations are legal for the silicon but move the pins off
the routing tracks. The kit's M5 tracks lie 0.012 um and its M6 tracks
0.016 um past a multiple of their pitch, so in MY every M5 pin falls half a
track (0.024 um) off the SoC's M5 tracks, in MX every M6 pin falls 0.032 um off
the M6 tracks, and R180 does both. MY would also put ``pt_in`` on the east
edge. In R0 every pin is on a track when the origin is a multiple of 0.432 um
in x and 8.64 um in y, the grid on which the tiles are placed inside the
block.

Clocks
------

``clk`` (1.0 GHz) and ``pclk`` (100 MHz, asynchronous) each reach their
registers through the block's own tree. The SoC's tree must balance against the
arrivals below, measured from the clock pin of the block. Early and late
arrivals carry the 5% derates, and no driver is set on the clock ports.

.. list-table:: Clock arrival inside the eleventh top at ``clk``, from ``make clock-skew`` (flat, every crossing net joined at its tile pin), earliest early to latest late arrival; the mean over the port registers from its sign-off
   :header-rows: 1

   * - clock, corner
     - strip registers
     - tile registers
     - SRAM clock pins
     - mean over the port registers
   * - ``clk``, SS
     - 389.4 to 516.2 ps
     - 394.6 to 514.6 ps
     - 332.4 to 411.5 ps
     - 454.5 ps
   * - ``clk``, FF
     - 245.5 to 325.7 ps
     - 251.1 to 342.3 ps
     - 208.5 to 256.6 ps
     - 277.9 ps
   * - ``pclk``, SS
     - not measured
     - -
     - -
     - 63.0 ps
   * - ``pclk``, FF
     - not measured
     - -
     - -
     - 37.5 ps

The flat check times the tile registers through the tile's own netlist and
extraction, so no view's insertion delay enters these figures. The late spread
over all registers is 72.6 ps at SS and 64.7 ps at FF. The SRAM clock pins are
clocked about 50 ps ahead of the registers on purpose. At TT the mean arrival
over the port registers is 341.8 ps for ``clk`` and 46.8 ps for ``pclk``. The
range of ``pclk`` arrivals was not measured on the eleventh top; on the build
before the clock redesign it spread over 13 ps at SS.

The mean arrival is the reference of every port budget, so the SoC meets the
budgets when its registers on each interface are clocked that much later than
the block's clock pin. Note that the clock tree paths of the Liberty view do
not give these figures. For ``clk`` they span 321.2 to 355.8 ps (minimum) and
464.0 to 518.2 ps (maximum) at SS, and at FF the minimum (209.2 to 219.8 ps) is
larger than the maximum (198.9 to 210.1 ps). For ``pclk`` they are 51.5 to
58.5 ps and 57.5 to 64.1 ps at SS. Balance against the table above.

Resets
------

Both resets assert asynchronously and are released through two-flop
synchronizers. ``rst_n`` must stay low for at least five ``pclk`` cycles. No
port accepts a transfer while the logic behind it is in reset.

When ``rst_n`` falls, the strip's reset synchronizer clears at once, and so
does the reset stage of each tile, a one-flop synchronizer that clears with
the reset of the tile below it. Every tile therefore enters reset at the first
``clk`` edge after the fall, or at the next one when the fall lies within the
clear delay of its column before an edge. On release the strip leaves reset two
``clk`` cycles after ``rst_n`` rises, and the tiles follow one cycle per row.
``eig_last`` is gated with ``eig_valid``, so it is low whenever ``eig_valid`` is
low.

.. list-table:: Release of ``rst_n``, in ``clk`` cycles after it rises
   :header-rows: 1

   * - cycle
     - event
   * - 2
     - strip leaves reset
   * - 3
     - ``cov_ready`` rises, and a word offered in that cycle is taken; tile row 0 leaves reset
   * - 4, 5, 6
     - tile rows 1, 2 and 3 leave reset
   * - 10
     - dispatch may send its first packet

An APB access whose setup phase is sampled at the third ``pclk`` edge after
``rst_n`` rises, or at a later edge, completes normally.

.. list-table:: Each reset alone
   :header-rows: 1

   * - reset
     - what it clears
     - what the ports show
     - what it leaves alone
   * - ``rst_n`` low
     - the strip's core registers and every tile: batches in flight, both covariance buffers, the shadow and active configuration, the counters
     - ``cov_ready``, ``eig_valid`` and ``grp_valid`` low from the moment ``rst_n`` falls, without a ``clk`` edge; an APB access that the core had not answered before the fall ends with PSLVERR and a ``STATUS`` read returns bit 0 set, while one that it had answered can still end normally with that answer; a write already handed to the core may or may not land
     - the APB side; the pass-through, which has no reset and keeps flowing
   * - ``presetn`` low
     - the APB side: its state, the request and its sequence bit
     - ``apb_pready`` low while ``presetn`` is low; an access in flight is abandoned, and no stale acknowledge can end a later one
     - core traffic, the configuration and the counters

Port budgets
------------

Each budget is the share of the period outside the block, in both directions of
its interface, counted from the mean clock arrival at the block's registers
(see Clocks). Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output
loads 5 fF in the block's own timing. All minimum delays are 0 ps.

=========================================================  =========  ========  =========
ports                                                      clock      ``func``  ``shift``
=========================================================  =========  ========  =========
``cov_valid``, ``cov_data``, ``cov_ready``                 ``clk``    400 ps    4 ns
``eig_valid``, ``eig_last``, ``eig_data``, ``eig_ready``   ``clk``    500 ps    4 ns
``grp_valid``, ``grp_data``, ``grp_ready``                 ``clk``    450 ps    4 ns
``pt_in``, ``pt_out``                                      ``clk``    500 ps    4 ns
``scan_in[7:0]``, ``scan_out[7:0]``                        ``clk``    500 ps    4 ns
``scan_in[8]``, ``scan_out[8]``                            ``pclk``   500 ps    4 ns
``apb_*``                                                  ``pclk``   4 ns      4 ns
=========================================================  =========  ========  =========

``rst_n`` and ``presetn`` have no budget. Their release is bounded to 1 ns
inside the block. The scan ports carry no data in ``func``, and their 500 ps
only keeps the chain ends timed there.

In the sign-off of the sixth top, after each of its two eco rounds (run record
*gre_top, sixth route*), every port budget is met in both modes and at every
corner, and the port registers lie within 36.6 ps of the mean against the 50 ps
that the budgets allow. In the fifth top the covariance inputs had missed by up
to 20.5 ps, and that stage's registers had been clocked 54.5 ps after the mean.

Pass-through and throughput
---------------------------

``pt_out`` equals ``pt_in`` of three ``clk`` cycles before, one register in
each tile of a row, and takes a new 520-bit word in every cycle. It has no
reset and keeps flowing while ``rst_n`` is low. Between a pin and its tile
register a bit passes one port buffer, and the 500 ps budgets apply at both
edges.

The block takes one covariance every 38.0 ``clk`` cycles in steady state, an
eight-user group every 304 cycles, against the specification's 40 cycles for
twelve tiles (top testbench, workload run, in the sign-off of *gre_top,
routed*).

Scan
----

The top has nine chains, from ``scan_in[n]`` to ``scan_out[n]``. In ``shift``
``scan_en`` and ``scan_mode`` are high and both clocks run at 10 ns.
``scan_mode`` also bypasses the strip's reset synchronizers, so the ``rst_n``
pin resets the strip and clears the reset stage of every tile directly. Every
flop of a chain is an ``SDFH``, whose only output is inverted, so a chain of
odd length returns its input inverted.

.. list-table:: Chains (``scan_chains.txt`` of the fifth top and the fourth tile)
   :header-rows: 1

   * - chain
     - clock
     - flops
     - path
   * - 0, 2, 4
     - ``clk``
     - 9,696
     - tile segments ``up0`` and ``dn0`` of the four tiles in column 0, 1 or 2
   * - 1, 3, 5
     - ``clk``
     - 9,704
     - tile segments ``up1`` and ``dn1`` of the four tiles in column 0, 1 or 2
   * - 6
     - ``clk``
     - 2,422
     - strip core registers, west half
   * - 7
     - ``clk``
     - 2,422
     - strip core registers, east half
   * - 8
     - ``pclk``
     - 67 (inverts)
     - strip APB registers

The tile segments ``up0`` and ``dn0`` hold 1,212 flops each, and ``up1`` and
``dn1`` 1,213. The reset stage of each tile is outside the chains. The six
flops of the APB block's synchronizers are scan flops outside every chain. The
ports ``scan_in[5:0]`` and ``scan_out[5:0]`` stand under the chain pins of
their column's row 0 tile, and the strip's chains have their pins beside the
APB pins. ``make SCAN_STAGE=finish scan-sim-tile`` shifts 256 bits through
each of the tile's four chains on the finished tile's netlist.

Power
-----

``VDD`` and ``VSS`` are the block's M9 straps, 23 of each, 1.6 um wide, with
``VSS`` centred at x = 4.0 um and ``VDD`` at 6.4 um and both repeating every
17.28 um. The SoC feeds them from bumps at most 40 um apart on each rail.

The IR figures assume bumps of 16 um on every second strap of each rail, each
rail on a 34.56 um square grid, with the two rails interleaved as below. Each
bump feeds its strap every 4 um along its footprint. The feed points are
generated by ``flow/gre_top/bumps.py`` (``make power-sources``).

=======  ==================================  ==================================
rail     bump centres, x                     bump centres, y
=======  ==================================  ==================================
``VDD``  6.4 um + n x 34.56 um               17.28 um + m x 34.56 um
``VSS``  21.28 um + n x 34.56 um             34.56 um + m x 34.56 um
=======  ==================================  ==================================

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add: 0.5% inside the tile, fed where the top's M7 straps land on
the tile's M6 straps, and 2.5% at the top, fed from the bumps. Each SRAM is
taken as 6 mW.

=========  ========  =============================================  ====================================
level      share     measured                                       source
=========  ========  =============================================  ====================================
tile       0.5%      ``VDD`` 0.23% (1.61 mV), ``VSS`` 0.21%          sign-off, *gre_tile, fourth route*
                     (1.47 mV), at 24.6 mW
top        2.5%      ``VDD`` 0.78% (5.45 mV), ``VSS`` 1.10%          sign-off, *gre_top, eleventh route*
                     (7.68 mV), at 339.9 mW, worst at the
                     eigenvector SRAMs
=========  ========  =============================================  ====================================

Both levels meet their shares, and the sum of the two drops is at most 1.3%
against the 3% limit.

Software
--------

Software writes the shadow configuration registers and then CTRL.apply. A batch
copies the active configuration when its dispatch starts, so a change that must
take effect at a batch boundary waits for ``STARTED`` to show the last accepted
batch before it applies, because a dropped batch never shows there. Errors in
the covariance tags are counted in ``ERROR_COUNT`` and flagged in
``ERROR_FLAGS``, and a batch closed by an error is marked in its best-group
word.

Hand-off views
--------------

``make handoff`` collects both levels into ``build/handoff/`` (the make
variable ``HANDOFF``) from the finished builds named by the make variables
``tile`` and ``top``. It never starts a stage of those builds again and stops
when one of them has no finished files. Nothing under ``build/`` is committed.

=============================  ===============================================  ================================
file (for each level)          content                                          made by
=============================  ===============================================  ================================
``NAME.odb``, ``NAME.def``     routed database                                  finish stage of the build
``NAME.gds``                   layout, with the SRAMs as empty cells because    GDS stage of the build
                               the platform ships no layout for them
``NAME.lef``                   abstract (``write_abstract_lef                   the hand-off, at SS
                               -bloat_occupied_layers``)
``NAME_slow.lib``,             timing model at SS, TT and FF                    the hand-off, one OpenROAD
``NAME_typical.lib``,          (``write_timing_model``)                         session a corner
``NAME_fast.lib``
``NAME.v``, ``NAME.pg.v``      netlist without and with supply pins             finish stage, and the hand-off
``NAME.spef``                  parasitics of the single extraction, used at     finish stage of the build
                               every corner (ASAP7 has one rule set)
``NAME.func.sdc``,             constraints of each mode                         copied from ``constraints/``
``NAME.shift.sdc``
``scan_chains.txt``            chain names, lengths and end flops               scan stage of the build
``pin_order.csv`` (tile)       tile pins in order along each edge               copied from ``flow/gre_tile/``
``runs/README.rst``            the table of runs                                copied from ``runs/``
``manifest.txt``               SHA-256 and size of every file, the build and    the hand-off
                               stage log that made it, the commit and whether
                               the checkout had changes
=============================  ===============================================  ================================

Each Liberty view is written in an OpenROAD session with only its own corner
loaded, because with several corners loaded every view takes the slow
clock-to-output. The constraints are read with ``set_driving_cell`` ignored,
because ``write_timing_model`` counts the driver of the clock port into every
arc (17 ps of the tile's insertion delay at SS). The top's views are timed on
the tile views written in the same hand-off.

The SDC files source the sign-off library's ``at_mean_arrival`` for their port
delays, so an SoC flow that reads them needs that procedure or its own
equivalent (see Port budgets).

Liberty view read back
----------------------

``make handoff`` (its step ``handoff-check``) reads the top's LEF and Liberty
into an OpenROAD session of their own around a wrapper with one ``gre_top``
instance, placed in R0 in a die with a 20 um margin, at SS, TT and FF. The
wrapper's constraints put ``clk`` and ``pclk`` on their ports as propagated
clocks and every other port 0 ps outside on its own clock, with 5 fF on every
output. The views session of each corner times the routed netlist with its SPEF
under the same port delays, so the two can be compared.

The check fails when a pin is in one view and not the other, when a signal pin
does not reach the outline, when one of M1 to M9 has no blockage, or when a
port has no arc and is not one of the 20 that have none by design (``scan_en``
and ``scan_mode``, which are constant in ``func``, ``apb_pwdata[31:16]``, which
no register reads, and the reserved bits of ``grp_data``, which are 0). It is
seen to fail on a copy of the abstract without ``grp_ready``
(``handoff-cases``, with ``tests/cases/handoff_drop_pin.awk``).

On the views of the eleventh top the check shows:

* 1,472 signal pins in both views, all on the outline, as in the pin table
  above, and the supply pins on M9;
* blockages on M1 to M9 over the outline;
* 1,452 pins with arcs at every corner;
* the slack below, the netlist's figure first and the Liberty's second. An
  input's setup slack is the latest arrival after the clock edge at the pin,
  and a negative hold slack at an input is how long after that edge its data
  must stay.

.. list-table:: Worst port slack, netlist with SPEF against the Liberty in the wrapper (``make handoff`` on the eleventh top)
   :header-rows: 1

   * - interface
     - setup at SS, in
     - setup at SS, out
     - hold at FF, in
     - hold at FF, out
   * - covariance
     - 906.4 / 945.3 ps
     - 134.0 / 161.0 ps
     - -241.8 / -223.4 ps
     - 324.6 / 473.9 ps
   * - eigenmodes
     - 1013.1 / 1046.9 ps
     - 179.3 / 204.1 ps
     - -225.6 / -207.6 ps
     - 287.7 / 317.1 ps
   * - group result
     - 956.4 / 994.8 ps
     - 160.3 / 186.7 ps
     - -223.7 / -206.2 ps
     - 290.1 / 321.0 ps
   * - pass-through
     - 1006.1 / 1022.6 ps
     - 353.9 / 369.3 ps
     - -189.2 / -179.5 ps
     - 311.5 / 338.7 ps
   * - APB
     - 9740.9 / 9755.5 ps
     - 9747.6 / 9744.4 ps
     - -16.3 / -12.7 ps
     - 73.8 / 88.8 ps
   * - scan
     - 983.9 / 1001.2 ps
     - 147.1 / 172.7 ps
     - -214.3 / -197.6 ps
     - 89.6 / 107.5 ps

The Liberty is optimistic against the netlist everywhere except at the APB
outputs at SS (3.2 ps): by up to 38.9 ps for setup at SS (``cov_valid``) and
up to 149.3 ps for hold at FF (``cov_ready``). An SoC that times the block
from its Liberty must keep these margins, and the netlist with its SPEF is the
reference for the ports.

The check does not show the timing inside the block, which the model leaves
out, nor the shift mode, because the views are written in ``func`` only. The
wrapper's nets are ideal and its pins unplaced, so the load of the SoC's wiring
and the pin access of a router are not checked, and the block is checked in R0
only.

Estimates
---------

These figures rest on the tile's abstract views or on the SRAM's typical-only
model and are estimates:

* the top's Liberty views and every port slack of the top, which time each tile
  by its Liberty view and the SRAMs by their typical model at every corner
  (with 10% derates in place of 5%);
* the arrivals at the tile registers, which add the insertion delay of the tile
  view to the arrival at the tile's clock pin;
* the top's IR drop and power, which take each SRAM as 6 mW.

The flat timing of the array links both netlists with their SPEFs and does not
rest on the tile views, but it still times the SRAMs by their typical model.
