Constraints
===========

Each level has one SDC file for each mode in ``constraints/``. Times are in
picoseconds and loads in femtofarads, as in the ASAP7 Liberty. Every file sets
its clocks first, then case analysis, drivers, loads and derates, and then the
port delays, which count from the mean clock arrival at the registers
(``at_mean_arrival`` from the sign-off library). Before clock tree synthesis
that is the ideal clock edge.

========================  =============  ==========================================
file                      mode           use
========================  =============  ==========================================
``gre_tile.func.sdc``     ``func``       tile flow and sign-off, main mode
``gre_tile.shift.sdc``    ``shift``      tile sign-off
``gre_top.func.sdc``      ``func``       top flow and sign-off, main mode
``gre_top.shift.sdc``     ``shift``      top sign-off
========================  =============  ==========================================

Clocks
------

===========  ============  ============  =============  ==========================
clock        port          ``func``      ``shift``      relation
===========  ============  ============  =============  ==========================
``clk``      ``clk``       1000 ps       10000 ps       core clock, tiles and strip
``pclk``     ``pclk``      10000 ps      10000 ps       APB, asynchronous to ``clk``
===========  ============  ============  =============  ==========================

Setup uncertainty is 30 ps and hold uncertainty 8 ps on both clocks in both
modes. Timing is closed at the SS corner (0.63 V, 100 C) for setup and at FF for
hold. Cell and net delays carry a derate of 0.95 early and 1.05 late. The SRAM
has a typical view only, so its cell delays carry 0.90 and 1.10.

Each tile builds its own clock tree from its ``clk`` pin. At the top the tile
tree runs up over the middle tile column on M7 and along the horizontal channels
on M6 to the 12 tile ``clk`` pins, which sit on the south edge of each tile
(section Clocks and reset). The top balances the tile pins against the strip
registers with the insertion delay from the tile views. The skew target of
100 ps covers the registers of the tiles and the strip. The SRAM clock pins are
a scheduled offset outside it: they lead the register mean by 90 ps at SS, about
54 ps at FF, because their inputs need 50 ps of hold.

The reset stage of each tile has an asynchronous clear, so recovery and removal
from ``rst_in_n`` to the stage are timed in both modes like setup and hold, and
repaired with them. The tile's minimum input delay of -50 ps covers a release
that arrives before the stage's own clock edge.

Modes
-----

==========================  =========  =========  =================================
port                        ``func``   ``shift``  effect
==========================  =========  =========  =================================
``scan_en`` (top)           0          1          scan flops and clock gates
``scan_mode`` (top)         0          1          bypasses the reset synchronizers
``scan_en_in`` (tile)       0          1          scan flops and clock gates
==========================  =========  =========  =================================

The resets are left free in both modes. In ``shift`` every port of the top is
timed against the 10 ns tester clock with 4 ns outside the block.

Tile port budgets
-----------------

Every tile input except ``clk`` and every output is timed against ``clk`` with
the budgets below, in both directions of every neighbour link.

=====================  ===============  ===============
port                   ``func``         ``shift``
=====================  ===============  ===============
inputs, max            600 ps           4000 ps
inputs, min            -50 ps           -50 ps
outputs, max           600 ps           4000 ps
outputs, min           0 ps             0 ps
=====================  ===============  ===============

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output loads 5 fF.

A path between two neighbour tiles starts at a register of the sender and ends
at a register of the receiver. With an output budget of 600 ps the sender has
1000 - 600 - 30 = 370 ps for clock-to-output and its own wiring. The channel
adds about 20 ps for 10 um. The receiver has the same 370 ps from its pin to
the register, setup included. The two tile trees may differ by up to 100 ps,
and 30 ps of uncertainty applies once, so the link needs at most
370 + 20 + 370 + 100 + 30 = 890 ps of the 1000 ps period.

The minimum input delay of -50 ps models the neighbour's earliest data. A
register of the neighbour launches about 20 ps after its clock at FF, and its
tree may run up to 70 ps ahead of the receiving tile's tree, which gives
20 - 70 = -50 ps. Hold on every neighbour path is therefore repaired inside the
receiving tile, and the top adds no hold buffers between tiles. The same
minimum holds in ``shift``, because the scan chains cross the same channels.

Two paths run from a tile input to a tile output without a register.
``scan_en_in`` to ``scan_en_out`` is constant in ``func``, and in ``shift`` it
takes one tile's wiring from the 10 ns budget, four times along a column.
``rst_in_n`` to ``rst_out_n`` passes the reset stage's output gate. A falling
``rst_in_n`` is the next tile's asynchronous clear, and a rising one cannot pass,
because the stage is cleared until the edge after the rise, so the path is false
in ``func`` (``set_false_path`` in ``gre_tile.func.sdc``; the tile bench checks
that ``rst_out_n`` is ``rst_in_n`` of this and of the last cycle).

Top port budgets
----------------

Each budget is the share of the period outside the block, in both directions
of its interface. Every top input is driven by ``BUFx4_ASAP7_75t_L`` and every
output loads 5 fF.

=========================================================  =========  ========  =========
ports                                                      clock      ``func``  ``shift``
=========================================================  =========  ========  =========
``cov_valid``, ``cov_data``, ``cov_ready``                 ``clk``    400 ps    4000 ps
``eig_valid``, ``eig_last``, ``eig_data``, ``eig_ready``   ``clk``    500 ps    4000 ps
``grp_valid``, ``grp_data``, ``grp_ready``                 ``clk``    450 ps    4000 ps
``pt_in``, ``pt_out``                                      ``clk``    500 ps    4000 ps
``scan_in``, ``scan_out``                                  ``clk``    500 ps    4000 ps
``apb_*``                                                  ``pclk``   4000 ps   4000 ps
=========================================================  =========  ========  =========

All minimum delays are 0 ps. The scan ports carry no data in ``func``, and
their 500 ps only keeps the chain ends timed there. A pass-through bit enters
the top at 500 ps and reaches the tile register through one port buffer, so
the tile's 600 ps budget leaves 100 ps for about 10 um of wire in the margin.

Exceptions
----------

============================================  ===============================  ========================================
paths                                         constraint                       reason
============================================  ===============================  ========================================
from ``rst_n`` and ``presetn``                max delay 1000 ps, no hold       asynchronous assertion, the bound covers
                                                                               the release into the synchronizers
from ``rst_n`` and ``presetn`` to outputs     max delay 6000 ps in ``shift``   the tester samples an output that a
                                                                               reset clears at once like any other
                                                                               output, 4 ns before the next cycle
through ``rst_in_n`` and ``rst_out_n``        false path in the tile's         a falling ``rst_in_n`` passes at once as
                                              ``func``, and at the top in      the next tile's asynchronous clear, and
                                              ``func`` and ``shift`` through   a rising one cannot pass, because the
                                              every tile                       stage stays cleared until the edge after
                                                                               the rise. The tile's timing model keeps
                                                                               the arc, so the top declares it again
``clk`` to ``pclk``, ``pclk`` to ``clk``      max delay 1000 ps without clock  four-phase handshake with held data
                                              latency, no hold
============================================  ===============================  ========================================

No other false path, multicycle path or disabled arc is used.

Flow use
--------

The flow reads the ``func`` file of its level. A name that matches nothing
stops the flow. Case analysis hides the load of the scan enable from
``repair_design``, so the flow lifts the case analysis on ``scan_en_in`` (tile)
or ``scan_en`` (top) while it buffers that net, and sets it again before timing
repair. The views of the tile are written without the driving cells, because
``write_timing_model`` would otherwise count the clock port's driver into every
arc.
