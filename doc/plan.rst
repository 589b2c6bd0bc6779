Goby-GRE plan
=============

Goby-GRE is the MU-MIMO co-scheduled group rate evaluator of a 64T64R massive-MIMO baseband SoC. It takes one interference-projected 4x4 complex Hermitian covariance per candidate user, finds its eigenvalues and eigenvectors by cyclic two-sided Jacobi with CORDIC arithmetic, turns the one or two dominant eigenvalues into layer rates, and reports the sum rate of each group and the best group of each batch. The eigenvectors leave on a stream of their own for the precoder weight generator. The SoC carries two instances, one per 100 MHz carrier.

This document is the specification. The ports and registers are specified in :doc:`interface`.

Levels
------

The block is hardened in ASAP7 at 1.0 GHz as two levels.

.. list-table::
   :header-rows: 1

   * - level
     - content
     - placed as
   * - ``gre_tile``
     - Jacobi engine with two matrix slots, eigenvalue sort, column-chain stages, pass-through register
     - hardened partition, 12 instances in R0 as an array of four rows of three
   * - ``gre_top``
     - control strip: covariance ingress, dispatch, result collection, SINR and rate, group accumulation, eigenmode egress, APB registers, four SRAMs; and the tile array
     - hand-off level

The array size is set by the parameters ``TILE_ROWS`` and ``TILE_COLS`` of ``gre_top``, 4 x 3. The requirements accept 12 to 16 tiles. Sixteen tiles take one covariance every 30 cycles and twelve every 40.

Size
----

The tile was planned at about 27,000 cells. Its first synthesis gave about 80,000 cells (8,570 um2 of cell area) with the flow's carry map and about 61,000 with the default carry map, because the two CORDIC lanes, the shared vectoring pipeline and the gain-correction multipliers need about 290 cells for each 24-bit adder and about 2,000 for each multiplier. The strip synthesized to about 26,000 cells. The tile count is set from these figures to come nearest the planned 450,000 cells in all: twelve tiles give about 760,000 cells, sixteen about 1,000,000. The array is therefore four rows of three tiles, and the throughput target is the one the requirements give for twelve tiles, one covariance every 40 cycles.

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - synthesized cells
     - flip-flops
   * - ``gre_tile``
     - 27,000
     - 61,000 to 80,000 (carry map)
     - 4,830
   * - strip of ``gre_top``
     - 16,000
     - 26,000
     - 4,670

Method
------

Each tile runs cyclic two-sided Jacobi on a Hermitian 4x4 matrix in the parallel pair ordering: two disjoint pairs per step and three steps per sweep (pairs (0,1) and (2,3), then (0,2) and (1,3), then (0,3) and (1,2)). For each pair, a vectoring CORDIC finds the phase of the off-diagonal entry, and a second vectoring finds twice the real rotation angle. The phase rotations and the real rotations of the matrix and of the eigenvector accumulator are applied by CORDIC lanes that are driven by direction bits. The two rotations of the cross block of a step are applied in one two-sided round, by the sum and the difference of the two pairs' angles. The Jacobi rotation and its CORDIC mapping follow *A Configurable Parallel Architecture for Singular Value Decomposition of Correlation Matrices* (sections 2.2 and 2.3) and *An FPGA-Based Singular Value Decomposition Processor* (sections 1.3, 4.2 and 4.3). Neither treats complex entries. The phase step that makes each off-diagonal entry real first, and the split of the cross block into a rotation-like and a reflection-like part, each turned by one angle, are not taken from them and are derived in the section Numerics.

A matrix is finished when every off-diagonal entry has ``|re| + |im|`` below the programmed threshold after a sweep, or after six sweeps.

.. include:: plan/numerics.rst

.. include:: plan/schedule.rst

.. include:: plan/chain.rst

.. include:: plan/top.rst

Throughput
----------

A slot needs 18 step frames of 48 cycles for six sweeps and one frame to unload its result and take the next matrix, 19 x 48 = 912 cycles. A tile with two slots therefore finishes a matrix every 456 cycles, and twelve tiles take one covariance every 38.0 cycles, against the required 40. Sixteen tiles would give 28.5 against 30. This holds for batches of eight users or more. Smaller batches are processed correctly at a lower rate, because eight batch numbers then leave tile slots idle.

The figure ``cycles_per_user`` of the top bench's workload run measures it in steady state: the ``clk`` cycles from the ``eig_last`` word of the second batch to that of the last batch, divided by the users of the batches after the second.

Clocks and reset
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - modes
     - domain
   * - ``clk``
     - 1.0 ns
     - ``func``; 10 ns in ``shift``
     - tiles and the strip's datapath
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - ``func`` and ``shift``
     - APB slave

Each tile has its own clock tree from its ``clk`` pin, built by the tree builder from SLVT buffers. The top's registers get their tree from the tree builder too, with the tile and SRAM clock pins taken off the clock net while it runs, because the builder would put them on one tree with the clock gates.

The twelve tile clock pins get a tree of their own, built by the flow (``flow/gre_top/cts.tcl``). A root buffer beside the ``clk`` port drives a spine of wide M7 that runs up over the middle tile column. The spine has a buffer in each horizontal channel, the only places between the strip and the top row where cells can stand. Each spine buffer drives the next one and its row's driver, whose wide M6 wire runs along the channel to the three clock pins of the row. The top row is reached through the most spine stages, so each lower row gets delay buffers in front of its driver until its pins are reached at the top row's time. These nets carry the non-default rule ``clock_trunk`` (three times the minimum width on M6 and M7, and 72 nm of spacing; an even multiple of the width across a layer's direction breaks the deck's M6.W.3 and M7.W.3, which jogs of the first, doubled width did in the fifth top, and the technology's spacing table asks 72 nm beside any M6 or M7 wire wider than 33 nm, where the first rule gave twice the minimum, 64 nm, and a signal wire of the sixth top stood at that distance). After global routing their guides are drawn again on M6 and M7 only, with a stack of vias at each pin, so that detailed routing keeps them there. The router checks a wire drawn under a non-default rule as if it were of the default width, so it let signal wires run 64 nm beside the trunk in the seventh top, which sign-off, reading the wires as plain shapes, found too close. While an eco round routes, obstructions from 80 to 112 nm beside every wide trunk wire therefore hold other wires at least 144 nm away (the trunk itself keeps its rule's 72 nm from an obstruction, and with obstructions from 32 nm the router moved three row wires onto narrow M4). They are removed before the database is written. The register tree's nets are routed on M4 to M7 by the global router.

.. list-table::
   :header-rows: 1

   * - item
     - value at SS
     - reason
   * - trunk wire
     - M6 and M7 at 96 nm width, about 4.2 ohm/um and 0.19 fF/um
     - a third of the resistance of a minimum-width M7 wire (12.5 ohm/um), for little more capacitance; the width is an odd multiple of the minimum, as the deck requires
   * - stage length
     - 129.6 um, one tile pitch
     - 0.54 kohm and 25 fF a stage, whose distributed delay (0.38 RC, about 5 ps) is small against the driver's
   * - trunk buffer
     - ``BUFx16f`` SLVT, about 40 ps a stage with its wire
     - a repeater between two channels would have to stand over a tile, and it would add about 25 ps of its own to save a few ps of wire delay, so one buffer a channel is the spacing. A larger buffer loads the stage before it with more than it gains
   * - row delay buffer
     - ``BUFx4`` LVT, about 28 ps
     - lower rows lag the top row by three, two and one spine stage

The spine's four stages put the top row's pins about 290 ps after the port at SS, and the register tree of the strip is padded with delay buffers until its registers lie within the skew allowance (20 ps) of the latest register. While the strip is padded, its clock nets are estimated as M5 wires, as the register tree is routed on M4 to M7, and the tile trunk counts as one sink at its root's input, with the trunk's mean delay to the tile pins (read on its own wide wires) and the tiles' insertion delay. Delay buffers therefore go in front of the trunk's root and never between the tiles of a row. In the fifth top the trunk's wire values were applied to every clock net while the strip was padded, so a 150 um wire of the register tree read about 50 ps early, and the covariance input stage behind it was clocked 54.5 ps after the register mean at sign-off, against the 50 ps that the port budgets allow; padding that reached into a row also put the middle tile of each row about 40 ps after its neighbours. With the tiles' insertion delay of about 170 ps, the registers of the whole block sit at about 475 ps on average at SS, against about 910 ps with the first distribution, which was a string of small repeaters of at most 60 um. The 5% derates then cost a port path about 45 ps instead of about 90.

The SRAM clock pins lead the register mean. Their inputs need 50 ps of hold at every corner, so the lead is set by the fast corner. A register that writes an SRAM and the SRAM itself part in the upper levels of the strip's tree, and below that point the register's clock path is about N long. At FF, with the 5% derates, the hold slack at an SRAM input is about 1.05 L - 0.1 N + 0.95 t - 58 ps, where L is the lead, t the register's clock-to-output and wire delay (about 30 ps) and 58 ps the SRAM's hold plus the 8 ps of uncertainty. With N about 0.6 x 300 ps at FF, a lead of about 50 ps at FF holds without hold buffers, and the clock tree's delays at FF are about 0.6 of those at SS, so the lead is set to 90 ps at SS. The SRAM's own timing has a typical view only and carries a 10% derate. The lead adds about 95 ps to the setup slack of its read paths at SS, and its write inputs lose it from their setup slack. The lead also takes 0.95 L from the hold slack of the read paths, which therefore need the SRAM's clock-to-output at 0.9 of its typical value plus the wire to exceed about 80 ps plus the capturing register's hold at FF. The SRAM clock pins are a scheduled offset, outside the 100 ps skew target of the registers. The skew target across tiles and top is 100 ps.

``rst_n`` asserts asynchronously through ``rst_sync`` and is released synchronously. Registers use synchronous reset from that signal, because ASAP7 scan flops have no asynchronous reset. A clock gate in front of a control register is enabled while reset is asserted, so that the register resets. Each tile takes its reset from a reset stage of its own, a one-flop ``rst_sync`` fed by the tile below or, in row 0, by the strip's synchronized reset. The stages clear asynchronously, so every tile enters reset at the first edge after the core reset falls, or at the next one when it falls within the clear delay of a column before an edge, and they release on ``clk``, so tile row k leaves reset k + 1 cycles after the strip. Ready outputs are held low while their domain is in reset.

The APB side learns that the core is in reset from an ordinary two-flop ``pclk`` synchronizer of ``rst_n``. An asynchronously cleared flag would change inside the setup window of APB registers that are not being reset, so that the state register and the PSLVERR register could disagree. The two flops cost two ``pclk`` cycles, which is why ``rst_n`` must stay low for at least five ``pclk`` cycles: the request of an access that meets the reset is then withdrawn before the core leaves reset.

Test
----

Scan flops replace every register except the flops of the reset synchronizers and the reset stage of each tile. Clock-gate test enables follow ``scan_en``. Each tile column forms two chains, up through the four tiles on ``scan_up_*``, across a short loop on the north edge of the top tile, and down on ``scan_dn_*``. The strip's core registers form two chains and its APB registers one. ``scan_mode`` bypasses the strip's reset synchronizers, so in test the ``rst_n`` pin clears the reset stage of every tile directly. In ``shift`` both clocks run at 10 ns.

.. include:: plan/scan.rst

.. include:: plan/floorplan.rst

.. include:: plan/constraints.rst

Power
-----

The tile grid has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6. The top adds M7 straps over the tiles and an M8 and M9 mesh, fed from bumps at most 40 um apart on each rail, which the IR analysis models as sources over each bump's footprint. The static IR-drop limit of 3% per rail is shared out as 0.5% in the tile and 2.5% at the top, because the drops of the two levels add and the top's drop at about 2.6 W/mm2 over the array dominates. Each SRAM is taken as 6 mW for IR analysis. Expected power is 200 to 300 mW.

RTL freeze
----------

The RTL of both levels is frozen at commit ``cdd87a0``, whose tile changes were called for by the first routed tile (the write-back decode and the issue-control copies in the section Step schedule). After it, a change to ``rtl/`` needs a reason from a timing or sign-off report, a review finding or a failing test, and the commit that makes it names that reason. Timing that the layout misses after the freeze is repaired in the flow and its ECO stages rather than in the RTL.

The tile's reset stage has changed since the freeze. The gate-level simulation report of the top's sign-off showed all 24 runs stopped at the first clock edge, on the ``done_held`` assertion of ``eig_sort``. Each tile took its reset from a plain register of the reset chain, so from a random start a tile ran without reset for up to four cycles. The stage is now a one-flop ``rst_sync`` with asynchronous clear, as described in the section Reset of Column chain. ``rst_sync`` gained the parameter ``STAGES`` for it. The stage is a non-scan flop, and the tile's scan chains leave it out. The top bench's run from a random start then still stopped at the first edge in six of ten seeds: a stage whose ``rst_in_n`` starts low sees no falling edge in a two-state simulation, so it kept its random value until the first clock edge. The stage's output is therefore gated with ``rst_in_n`` (parameter ``GATE_OUTPUT``), which makes ``rst_in_n`` to ``rst_out_n`` a path without a register (section Tile port budgets).

The group result and eigenmode outputs each gained an output stage, a ``skid_buffer`` between the result unit and the pins (``u_grp_stage`` and ``u_eig_stage`` in ``gre_top``). At the clock tree of the first top built with the new distribution, ``grp_ready`` missed its 450 ps budget by 97.5 ps on 107 endpoints and ``eig_ready`` its 500 ps budget by 64.4 ps, because each ready fanned out through the group table and the egress state. The stages take the ready into a few registers next to the pins, and they add one cycle of latency to each output stream without changing its order or rate.

``eig_last`` has changed since the freeze. The four-state simulation of the RTL (``make check-fourstate``) showed it unknown for all 2,000 cycles after reset: as a bit of ``u_eig_stage``'s data word, which has no reset, it kept its power-up value until the first eigenmode word. The stage's last bit is now an internal signal, and the pin is that bit gated with ``eig_valid``. The four-state simulation then passes, and the top's benches and coverage pass unchanged.
