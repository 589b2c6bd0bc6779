gre_top, third clock tree
=========================

The third top replaces the tile clock distribution of :doc:`gre_top_route_2`,
whose string of repeaters of at most 60 um put the tile clock pins at 744 to
772 ps at SS and the registers at a mean of about 914 ps. It was built twice on
the tile views of :doc:`gre_tile_route_2`, first on the netlist of the new top
synthesis (``build/top4``) and then with output stages added to the RTL
(``build/top5``).

Tile tree
---------

``flow/gre_top/cts.tcl`` now builds a spine of ``BUFx16f`` SLVT buffers, one in
each horizontal channel over the middle tile column, and a row driver beside
each spine buffer whose wire reaches the three clock pins of its row. Lower rows
get ``BUFx4`` delay buffers ahead of their driver until their pins arrive with
the top row's. The first version only added delay buffers and overshot (rows at
314.8, 328.0, 316.2 and 317.4 ps), so the rounds now add or take away buffers
against the top row, which has none:

.. code-block:: text

   tile pads round 1: rows at 180.1 220.6 261.1 290.7 ps, 20.0 ps a delay buffer
   tile pads round 2: rows at 340.2 327.4 289.8 287.9 ps, 27.8 ps a delay buffer
   tile pads round 3: rows at 288.8 301.7 289.8 287.8 ps, 28.6 ps a delay buffer
   tile clock pins: 249.7 to 322.3 ps at SS, 8 delay buffers of 28.6 ps
   clock sinks after 117 pads: 455.3 to 505.1 ps, mean 476.1 ps at SS

The first round gives the spine's stage delay, about 40 ps a channel. A spine
buffer stands only in a channel, 129.6 um apart, and one more buffer between
channels would cost more than the wire delay it saves. The pins of a row still
differ by up to 35 ps on these placement estimates, the middle pin being the
early one, and the register padding then puts delay buffers in front of it.
Rows end within 14 ps of each other, one delay buffer's half.

Ready ports
-----------

The new top synthesis (register arrays mapped before ``synth``, with
``-nordff`` and ``-nofsm``) placed with -52.4 ps and reached the clock tree at
-97.5 ps, every one of the ten worst paths from ``grp_ready``:

.. code-block:: text

   grp_ready (in) ... u_group_accum.batch_emitted[0][2]$_SDFFCE_PN0P_/D   -97.5 ps
   PORT eig_ready    from -64.373398          (placement parasitics, 10 endpoints)
   PORT grp_ready    from -91.414879          (107 endpoints)
   PORT cov_valid    from 69.051323

Both ready inputs fanned out through the output word's load decision into the
group table and the egress state, 8 gates and 6 buffers deep. The RTL now has a
two-entry ``skid_buffer`` between each result unit and its pins (``u_grp_stage``,
``u_eig_stage``), so the ready only steers the stage's registers. Placement then
met timing and the clock tree ended at -14.5 ps:

==========================  ================  ================
figure                      first build       with the stages
==========================  ================  ================
placement, SS               -52.4 ps          0.0 ps
clock tree, SS              -97.5 ps          -14.5 ps
total negative slack        -8,978.2 ps       -60.9 ps
tile clock pins, SS         277 to 349 ps     250 to 322 ps
register mean, SS           501.9 ps          476.1 ps
==========================  ================  ================

The top bench passes on the changed RTL (``signoff run signoff/gre_top.toml
--only lock,design,bench``, 16 runs, 38.0 cycles per user).

Clock layers
------------

With ``set_routing_layers -clock M6-M7`` the global router also kept the
register tree's 1,121 nets on M6 and M7, since it takes every net of the clock
network as a clock net, and it ran into overflow, disabling the trunk rule on
nets to resolve it. The clock layers are M4 to M7 again, and after global
routing ``trunk_guides`` (``flow/common.tcl``) draws the guides of the eight
tile-tree nets longer than 20 um on M6 and M7, with a stack of vias at each pin.
The global router itself took these nets through the vertical channels on M4
and M5, around the tiles, which put the top row's pins at 615 to 636 ps on its
parasitics and left -253 ps of hold on ``pt_in`` into the north-west tile. An
incremental route of the same nets with M6 as the lowest clock layer did not
move them, and a pi model with an Elmore delay set for each of them did not
change the hold figure. The top therefore repairs only slew and capacitance at
global route and leaves timing repair to the eco stage, which works on the
extracted layout.

Not checked
-----------

The SRAM clock pins ended 70 to 110 ps ahead of the register mean against the
90 ps aimed at, because each is moved to the register-tree tap that fits best
and the taps lie about 20 ps apart. The register-match check on the new top
synthesis still finds 118 registers whose next states differ, all in
``u_dispatch`` and ``u_sinr_rate.g_fraction``; every register has a partner now.
