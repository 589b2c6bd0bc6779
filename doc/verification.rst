Verification
============

Two self-checking testbenches check the design against :doc:`interface` and the column chain section of :doc:`plan`. They were written from those documents and not from the RTL. Their expected results come from the bit-exact reference model through the vectors in ``tests/cases``. Each bench is built by Verilator (``--binary --timing``) and runs once per plusargs entry of its design file. A run prints every mismatch on a line that starts with ``ERROR`` and the cycle, and its last line is ``BENCH PASS`` only when every check passed. Otherwise it ends with ``BENCH FAIL`` and the error count.

.. list-table::
   :header-rows: 1

   * - bench
     - design
     - file
     - runs
   * - ``gre_tile_tb``
     - ``gre_tile``
     - ``tb/gre_tile_tb.sv``
     - quadrants, random, corners, thresholds, forward, merge, reset, hold, phases, reorder
   * - ``gre_top_tb``
     - ``gre_top`` with its default parameters (twelve tiles, four rows of three)
     - ``tb/gre_top_tb.sv``
     - workload, batches, small, lastfirst, stalls, tagerr, rank1, config, apbreset, corereset, apbreset_alone, phases

Both benches are run by ``signoff run signoff/gre_tile.toml --only design,bench`` and ``signoff run signoff/gre_top.toml --only design,bench``.

Bench timing
------------

Inputs are driven at the falling edge of their clock and outputs are sampled a quarter period before the next rising edge, so the same bench runs on the RTL and on zero-delay netlists. A transfer is counted when valid and ready are both high at that sample. ``clk`` takes its period from ``+period_ns``. ``pclk`` has a period of 10 ns, and its rising edges come 0.87 ns after a rising edge of ``clk``. The random stimulus comes from the bench's own xorshift generator, so a run does not depend on the simulator's seed, and bench state is set before it is used.

Every reset is high at time 0 and falls at 0.1 ns, before the first edge of either clock, so that the asynchronous clears act on whatever state the registers start in. ``presetn`` rises at 57.1 ns and ``rst_n`` at 127.4 ns, which is more than five ``pclk`` cycles. The tile bench holds ``rst_in_n`` low for the first 20 cycles.

Random start
~~~~~~~~~~~~

The reset run of the tile bench and the corereset run of the top bench start every register at a random value. Their plusargs carry ``+verilator+rand+reset+2 +verilator+seed+1``, which gives every variable without an initial value a random one in a build with ``--x-initial unique``, as the sign-off bench build is. The bench's own variables are set before they are used, so only the design starts at random. Every check of these runs holds from the first sample, and any assertion of the RTL that fires fails the run.

``make -C tests/unit/tile_chain reset-stage`` builds the column chain unit bench and both testbenches on a copy of the RTL and on a copy patched by ``tests/cases/tile_chain/plain_reset_stage.patch``, which turns the tile's reset stage back into the plain register that it was before its asynchronous clear. The reset run of the unit bench and the two runs above must pass on the first copy and fail on the second. On the patched copy the unit bench stops at the ``rst_out_n`` check of tile 0 at the first reset in mid traffic, and the tile run stops at the ``write_decode_ahead`` assertion at the first rising edge of ``clk``.

The first version of the stage, without its output gate, failed the corereset run at the first rising edge of ``clk`` on the ``done_held`` assertion of ``eig_sort`` in tile ``g_row[0].g_col[0]``. The RTL describes the clear of ``rst_sync`` as an event on the falling edge of ``rst_in_n``, and a tile stage whose ``rst_in_n`` starts low, because the stage below it or the strip's synchronizer started at 0, saw no falling edge and kept a random 1 until the first edge. A flop with asynchronous clear is cleared by the level, so silicon does not do this, but the two-state gate-level simulation of sign-off starts from random values too. Of ten starts of corereset (seeds 1 to 8 of ``+verilator+rand+reset+2``, all ones and all zeros), seeds 1, 2, 4, 5, 6 and 8 failed this way. With the stage's output gated by ``rst_in_n`` (``GATE_OUTPUT``), all ten starts pass, and so do the workload and apbreset runs from random starts.

.. list-table:: Plusargs
   :header-rows: 1

   * - plusarg
     - default
     - meaning
   * - ``+test=NAME``
     - ``random`` (tile), ``workload`` (top)
     - the run
   * - ``+case=NAME``
     - see the run tables
     - the vector case in ``tests/cases/tile`` or ``tests/cases/top``
   * - ``+seed=N``
     - fixed
     - seed of the stimulus generator
   * - ``+passes=N``
     - 1 (2 in stalls when the case has fewer than nine batches)
     - top only: the stream is sent N times
   * - ``+trials=N``
     - 20
     - top only: core resets per access kind in apbreset

Vectors
-------

The benches read the vector files with ``$readmemh`` from the project root, in the formats that ``tests/cases/README.rst`` describes. A missing file, or a file with fewer lines than its ``n.hex`` states, fails the run.

The tile bench rewrites the result slot of every packet it sends (header bits 21:14, and bits 57:50 of the expected result header), so that a matrix can be sent more than once and results are matched by a slot that is unique among the packets in flight. Own packets use slots 0 to 127. Packets that the bench sends down from the tile above use slots 128 to 255 and random data.

Before a top run starts, the bench splits the ``cov`` stream by the tag rules of :doc:`interface` and checks that the split agrees with ``batch.hex``, with the group and best words in ``grp.hex`` and with the number of words in ``eig.hex``. The same split gives the expected ``ERROR_FLAGS`` and ``ERROR_COUNT``. When the stream is sent more than once, the sequence numbers of the expected ``grp`` words advance by the number of batches that are not dropped.

Tile bench
----------

The bench drives the south side as the strip does: five-beat packets in consecutive cycles, and ``res_out_ready``. It drives the north side as the tile above does: result packets on ``res_in`` with ``res_in_ready`` observed, and ``cov_out`` observed. It sends a packet of its own only while fewer than two of its packets are outstanding, where a packet is outstanding from its header until the last beat of its result has been taken at ``res_out``, as a dispatch credit is. The hold and reorder runs also send one while a result waits in the output buffer and a slot is free, as a column with credits left can. Every run applies these checks in every cycle:

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - results
     - Every packet taken at ``res_out`` equals the expected packet of its result slot bit for bit. Every packet from the tile above leaves whole and in the order in which it came in. ``res_out_last`` is high on beat 4 only.
   * - merge
     - When the previous packet on ``res_out`` was the tile's own and the header of a packet from above was taken at ``res_in`` at least two cycles before the next packet appears on ``res_out``, the next packet is the one from above.
   * - valid and ready
     - While ``res_out_valid`` is high and ``res_out_ready`` low, ``res_out_valid``, ``res_out_last`` and ``res_out_data`` stay unchanged.
   * - take or forward
     - A packet whose header arrives while fewer than two packets are outstanding must be taken. A packet whose header arrives while two packets taken in the last 40 cycles are outstanding must be forwarded. At other times either outcome is accepted.
   * - forwarding
     - For every beat of a forwarded packet, ``cov_out`` equals ``cov_in`` one cycle later. At all other times ``cov_out_valid`` is low.
   * - pass-through
     - ``pt_out`` equals ``pt_in`` of one cycle before, also during reset (R9).
   * - reset
     - ``rst_out_n`` is high exactly when ``rst_in_n`` is high and was high one cycle before, so it falls with ``rst_in_n`` and rises one cycle after it. The tile is in reset at an edge at which ``rst_in_n`` is low or was low at the edge before. ``cov_out_valid``, ``res_out_valid`` and ``res_in_ready`` are low in every cycle whose previous edge found the tile in reset, from the first sample on.
   * - scan enable
     - ``scan_en_out`` equals ``scan_en_in`` in every cycle. ``scan_en_in`` is pulsed three times during the first reset.

The bench raises ``scan_en_in`` twice while the tile is held in reset, to check the feed-through to ``scan_en_out``. A scan netlist shifts its chains on those edges, so the pass-through and the valid and ready checks skip the sample with the enable high and the one after it, until the registers have loaded again. ``rst_out_n`` is checked in every cycle, because the reset stage is outside the chains.

The bench stops driving ``cov_in`` and ``res_in`` when it lowers ``rst_in_n`` and holds ``res_out_ready`` low for that cycle and the next, as the strip's receiver does. The first packet after a reset has its header on ``cov_in`` in the first cycle after the tile's own reset, which is the second cycle after ``rst_in_n`` rises.

Latency bound
~~~~~~~~~~~~~

In the runs with ``res_out_ready`` always high and no packets from above, the bench measures the latency L of every own packet, from the cycle of its header on ``cov_in`` to the cycle in which its result header is taken at ``res_out``. With s the sweeps used from the result header, it checks

    L <= 48 (3 s + 2) + 24

that is one 48-cycle frame for each step, one frame to reach the slot's frame, one to sort and unload, and 24 cycles for the packet beats and the chain registers. Over a run it also checks that the latency grows by at most one frame per step:

    Lmax(s) - Lmin(s') <= 144 (s - s') + 72, for s > s'

A step of more than 48 cycles breaks the second bound within a few sweeps even where the first still holds (R10).

.. list-table:: Tile runs
   :header-rows: 1

   * - run
     - case
     - stimulus
     - checks beyond the common ones
     - covers
   * - quadrants
     - quadrants
     - every matrix once, both slots kept busy
     - latency
     - R4
   * - random
     - random
     - as quadrants, with 0 to 16 idle cycles before each packet
     - latency
     -
   * - corners
     - corners
     - as quadrants
     - latency
     - R8 (rank 1, zero matrix)
   * - thresholds
     - thresholds
     - as quadrants, with one to six sweeps
     - latency and its growth per sweep
     - R10
   * - forward
     - random
     - Six rounds of two packets, then one to three packets while both slots are busy, one more after 50 to 300 cycles, and one in the cycle after a result has left. Then the rest of the case.
     - forwarding, take or forward, latency
     -
   * - merge
     - random
     - every matrix, 96 packets from above with idle cycles also inside packets, ``res_out_ready`` high in three of four cycles with stalls of 20 to 200 cycles
     - no beat lost, duplicated or interleaved
     -
   * - reset
     - random
     - Random start. Merge traffic with four resets of 12 cycles during an input packet, 50 cycles during a result packet, 5 cycles during a packet from above, and one cycle with both slots busy. Each is followed by a packet in the first cycle after the tile's reset.
     - reset, results after every reset
     - R9
   * - hold
     - thresholds
     - ``res_out_ready`` is held low while a six-sweep matrix is sent, then a one-sweep matrix, and a second one-sweep matrix once the first result has taken the output buffer and freed its slot, with three packets from above behind them. Once the six-sweep matrix has finished, both slots are done, and ``res_out_ready`` rises with a pause of 10 cycles after beat 3 of every own packet. Then every matrix of the case with merge traffic.
     - Own results leave in the order in which their slots finished. Every packet sent while a slot is free is taken.
     -
   * - phases
     - thresholds
     - 48 rounds of two one-sweep matrices into an idle tile, the first header 0 to 47 cycles after the last result of the previous round, so that loads start in every cycle of both slot frames. Then every matrix of the case with merge traffic.
     - Every packet sent while a slot is free is taken.
     -
   * - reorder
     - thresholds
     - As hold, without packets from above, until both slots are done. Then ``res_out_ready`` is high for exactly one packet, the slot that finished first moves to the output buffer, and a one-sweep matrix is loaded into it. Once that one has finished, both slots are done again, and the slot that stayed done through the whole matrix has finished first.
     - as hold
     -

Top bench
---------

The bench sends the ``cov`` stream, configures each batch through APB, and takes ``eig`` and ``grp``. Every run applies these checks:

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - eig
     - Every word taken, with ``eig_last``, equals the next expected word.
   * - grp
     - A group word equals one expected group word, not yet taken, of a batch whose best word has not been taken and whose sequence number it carries. A best word equals the expected best word of the next batch in order, and every group word of that batch has been taken before it.
   * - valid and ready
     - While valid is high and ready low, ``eig`` and ``grp`` hold their words unchanged.
   * - batch numbers
     - An ``eig`` word of batch b (counting batches that are not dropped) is taken only while b is less than 8 plus the number of batches whose best word and ``eig_last`` word have both been taken by the output stages.
   * - group entries
     - An ``eig`` word of a user in group g (counting groups over the stream) is taken only while at most 32 groups up to g have their group word not yet taken by the ``grp`` output stage.
   * - registers
     - After the first reset every register reads its reset value. After the traffic, ``STATUS`` reads 0, ``ERROR_FLAGS`` and ``ERROR_COUNT`` read what the tag rules give for the stream, ``BATCH_COUNT`` the best words taken, ``USER_COUNT`` half the ``eig`` words taken, ``STARTED`` the sequence number of the last batch with bit 8 set, ``ID`` 0x47524531 and ``CTRL`` 0. An access to 0x030 or 0xFFC ends with PSLVERR, and the read returns 0.
   * - pass-through
     - ``pt_out`` equals ``pt_in`` of three ``clk`` cycles before, in every cycle.
   * - core reset
     - ``cov_ready``, ``eig_valid`` and ``grp_valid`` are low in every ``clk`` sample from the fall of ``rst_n`` until three rising edges of ``clk`` have found it high, and ``cov_ready`` is high in the sample after the third. ``eig_valid`` and ``grp_valid`` stay low until a ``cov`` word has been taken since the reset.
   * - APB reset
     - ``apb_pready`` is low in every ``pclk`` sample in which ``presetn`` or ``apb_psel`` is low.
   * - APB
     - Every access that meets no reset ends within 200 ``pclk`` cycles and without PSLVERR.

The output stages take words ahead of the ports, and a batch number or a group entry is freed when its stage takes the word. The ``grp`` stage holds at most two words, and these are the next two taken at the port. The batch number and group entry checks of an ``eig`` word therefore wait until two more ``grp`` words have been taken, and count the best and group words among them as taken by the stage. Where the traffic ends or the core is reset first, each missing word counts both as a best word and as a group word.

The bench configures a batch before its first word when the batch's line in ``cfg.hex`` differs from the active configuration. It writes the four shadow registers, reads ``STARTED`` until it shows the last earlier batch that is not dropped, and then writes 1 to ``CTRL``. The first batch after a reset is compared with the reset values and waits for no batch.

Core reset and APB
~~~~~~~~~~~~~~~~~~

In apbreset, each access is met by ``rst_n`` falling at an offset from 15 ns before to 57 ns after its setup phase, and ``rst_n`` stays low for 62 to 72 ns. The run checks these rules:

- The access ends exactly once, before ``rst_n`` rises.
- An access that ends 40 ns (four ``pclk`` cycles) or more after ``rst_n`` fell ends with PSLVERR.
- An ``ID`` read that ends without PSLVERR returns the ID, so no stale acknowledge completes it.
- A write whose setup phase is at the first ``pclk`` edge after ``rst_n`` rises ends. If it ends without PSLVERR it has landed. If it ends with PSLVERR, ``THRESHOLD`` holds either its reset value or the written value.
- A write whose setup phase is at the third ``pclk`` edge after ``rst_n`` rises, once the release has passed the two-flop synchronizer, ends without PSLVERR and lands.
- After the reset, ``LAYER_POWER0`` and ``BATCH_COUNT`` read their reset values.

The first and the last of these are checked on alternate trials. A ``STATUS`` read that ends with PSLVERR must return bit 0 set.

The run then sweeps the fall of ``rst_n`` across a ``THRESHOLD`` read in steps of 1 ns, from 10 ns before its setup phase to 61 ns after it, past the end of an undisturbed read. Each of the 144 trials pulses ``presetn``, writes a value other than the reset value and reads it back. Every second trial reads ``ID`` first, so that each offset is tried with both values of the sequence bit. The read must end exactly once, before ``rst_n`` rises, either with PSLVERR and 0 or without PSLVERR and with the written value, and an end without PSLVERR must come less than 40 ns after the fall. ``THRESHOLD`` then reads 0 without PSLVERR from the third ``pclk`` edge after the release. The run prints how many reads ended each way on either sequence bit.

.. list-table:: Top runs
   :header-rows: 1

   * - run
     - case
     - stimulus
     - checks beyond the common ones
     - covers
   * - workload
     - workload
     - words back to back, ``eig_ready`` and ``grp_ready`` always high
     - ``FIGURE cycles_per_user``
     - R2
   * - batches
     - batches
     - A quarter of the words wait 1 to 6 idle cycles. ``eig_ready`` and ``grp_ready`` are high in three of four cycles, with stalls of 50 to 400 cycles.
     -
     - R1
   * - small
     - small
     - as workload
     - ``FIGURE cycles_per_user_small``
     - R2
   * - lastfirst
     - lastfirst
     - as batches
     -
     - R3
   * - stalls
     - stalls
     - ``grp_ready`` is high until some batch with a free batch number, together with the batches before it, has exactly 34 group words not yet taken (the 32 entries and the two words of the output stage), as long as the rest of the stream holds that many groups. ``grp_ready`` is then held low until no ``eig`` word has moved for 2500 cycles while the ``cov`` port is blocked or the stream has been sent. Then ``eig_ready`` is held low until no ``grp`` word has moved for 2500 cycles under the same condition, and both readies are random as in batches for 1500 cycles. This repeats to the end. In the first stall six group words are taken, so the first five batches of the case (40 one-user groups) need every entry.
     - Batch numbers and group entries under stall. At the end of a ``grp_ready`` stall, every batch whose batch number is free and whose groups fit in the 32 entries, counting the groups whose word has not been taken, has sent all its ``eig`` words. The first two words taken after the stall are those that the output stage held, and their group words count as taken. At the end of an ``eig_ready`` stall, ``USER_COUNT`` and ``BATCH_COUNT`` are at most two words ahead of the port. Every batch that had a free batch number and enough free result slots, both counted from these registers, has sent its best word to the stage, and ``STARTED`` shows the last of them, so dispatch used every batch number and started no batch beyond them.
     - R5, S2
   * - tagerr
     - tagerr
     - as batches, then every set ``ERROR_FLAGS`` bit is cleared by writing 1 to it
     - flags, count and write one to clear
     - R6, S6
   * - rank1
     - rank1
     - as workload
     -
     - R8, S3
   * - config
     - config
     - As batches. Every shadow write is read back, and after each apply the complements are written into the shadows, which the batch must not see.
     - shadow and apply, and SINR products with full-scale layer powers and inverse noise
     - S4
   * - apbreset
     - rank1
     - 20 writes and 20 reads, each met by ``rst_n``, then 144 ``THRESHOLD`` reads met by ``rst_n`` at 1 ns steps, then the case
     - core reset and APB rules
     - R7, S1
   * - corereset
     - batches
     - Random start. ``rst_n`` falls again once a third of the ``eig`` words and a best word have been taken, and ``STATUS`` is read during that reset. At both releases the stream starts with its first word on ``cov_data`` in the first cycle, and ``ID`` is read at the first and at the third ``pclk`` edge. The run reads no reset values after the first reset, because its stream is already running then.
     - core reset, the first word taken in the third cycle after each release, and the traffic after it
     - R9
   * - apbreset_alone
     - batches
     - As batches, with six ``presetn`` pulses of 33 to 43 ns during reads and writes. At each release a ``THRESHOLD`` read starts in the first ``pclk`` cycle, followed by an ``ID`` read.
     - traffic unaffected, and the read after ``presetn`` returns the shadow value without PSLVERR
     -
   * - phases
     - phases
     - As workload, with the first word of each batch sent 387 cycles (eight frames and three cycles) after that of the batch before. Each batch holds one user for every tile slot, so every slot is loaded once per batch, three cycles later in its frame than in the batch before. Over the 16 batches each slot is loaded in every third cycle of its frame, and some of these loads have their beats on both sides of the frame boundary.
     -
     -

Throughput figure
~~~~~~~~~~~~~~~~~

``cycles_per_user`` is the number of ``clk`` cycles from the ``eig_last`` word of the second batch to that of the last batch, divided by the number of users of the batches after the second, rounded to one decimal. It is taken at the eigenmode port because the covariance buffers accept up to two batches ahead of dispatch, so the times at the covariance port lead the array by a varying amount until both buffers are full. The workload run prints it as ``FIGURE cycles_per_user``. The small run prints the same figure as ``FIGURE cycles_per_user_small``. Both runs also print the cycles at which every batch's first word was taken and its ``eig_last`` word left.

Watchdogs
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bench
     - limit
   * - tile
     - 400,000 cycles in a run, and 6,000 cycles without a result while packets are outstanding
   * - top
     - 250,000 cycles in a run, 20,000 cycles in which no word moves on ``cov``, ``eig`` or ``grp`` and no APB access ends (except while the bench holds a ready low), 200 ``pclk`` cycles for an APB access, and 20,000 reads of ``STARTED``

Not covered
-----------

The scan chains are not exercised by these benches (scan enable only). At the tile merge the bench checks that a waiting packet from above never waits for two own packets in a row, but it cannot see when an own packet is complete in the output buffer, so the opposite case of round robin is left to the unit bench of the column chain. ``STATUS`` bit 2 is read only when it must be 0.

In ``gre_top`` both slots of a tile are not done together in practice. That needs the tile's output buffer to stay full while one of its slots is loaded again and runs at least one sweep, about 160 cycles, and the strip drains a column much faster, because the collector serves it within two packets of the other columns and a column holds at most eight packets. The tile bench covers that case in hold and reorder. Likewise, the top runs load a given tile slot in each cycle of its frame only by chance, while the phases run of the tile bench loads both slots in every cycle of their frames.


Coverage and mutants
--------------------

The figures below come from ``signoff run signoff/gre_tile.toml --only lock,design,bench,coverage,mutants -j 4`` and the same run of ``signoff/gre_top.toml``, on the RTL with the output stages of the ``grp`` and ``eig`` ports and the gated tile reset stage, with the runs of this document.

.. list-table::
   :header-rows: 1

   * - bench
     - runs passed
     - lines
     - branches
     - mutants caught
     - control mutants caught
   * - ``gre_tile_tb``
     - 10 of 10
     - 100% (555)
     - 100% (244)
     - 30 of 30
     - 17 of 20
   * - ``gre_top_tb``
     - 12 of 12
     - 100% (1,293)
     - 99.6% (536 of 538)
     - 28 of 30
     - 19 of 20

The top runs do not reach two branches: the scan arm of the ``rst_sync`` output, because every run holds ``scan_mode`` low, and the ``APB_PENDING`` state of ``apb_regs`` kept for a further cycle. The mutant check set aside top control mutant 90 (bit 2 of the ``step`` count of ``dispatch`` held at 1 in its launch branch) without a proof, as a change that shows only on a RAM's idle pins, in reads that no output uses or in the order of words, and drew another in its place. In the tile the check proved control mutants 103 and 104 equivalent and replaced them in the same way.

The stalls run kills top mutant 21, which opens group entry 28 whenever another entry opens. That entry is then never handed out, and 31 entries remain. Before the output stages, the first ``grp_ready`` stall filled the 32 entries exactly with the first four batches of the stalls case, and the mutant left the fourth batch waiting. With the stages the port owes two more group words than the entries hold, so the four batches fitted in the mutant too. The stall now starts after six group words have been taken, so that the first five batches need all 32 entries and both words of the stage, and the mutant holds back the fifth batch.

The phases run of the top bench kills top mutant 109, which lets slot 0 of tile ``g_row[2].g_col[2]`` leave the free state on beat 0 of its load. A load whose beats straddle the slot's frame boundary then starts a frame early and reads entries that have not been loaded yet, and the other runs load a slot in those cycles only by chance.

The survivors of that draw are listed below with the numbers that the mutant check gives them. An equivalent mutant changes no output for any input, for the reason given, and no test can kill it.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - why no run sees it
   * - tile
     - 92 and 109: the cycle match that loads the pair 1 direction set of stage 8 inverted (92), or that of stage 1 held true (109), in ``u_angle.phase_signs``
     - Equivalent. The operand registers hold a_pq from the state read, and the fold selects pair 2 only in cycle 2. Stage k therefore carries the phase vector of pair 1 in cycle k + 1 and again in cycles k + 3 to k + 8. The lanes use the pair 1 signs of stage k only as loaded at the end of cycles k + 6 to k + 8, and both mutants load them from that same vector there.
   * - tile
     - 106: the identity load of the eigenvectors of slot 0 moved from load beat 4 to beats 2 and 3
     - Equivalent. The beats of a packet reach one slot in order and the slot stays free until its beat 4, so both versions hold the identity from beat 4 on. Until then the result port does not read the slot, its write-back is disabled because it does not run, and the two slots never share a unit in one cycle.
   * - top
     - 8: ``batch_complete`` held low in the ``eig_last`` branch of ``eig_egress``, so that ``active`` falls when the first word of the batch is taken
     - Equivalent. ``active`` only gates the start of the batch at the pointer, which also needs that batch's ended flag. The flag is cleared when the batch starts and cannot be set again before its ``eig_last`` word is taken, because its batch number is not given out again until then.
   * - top
     - 16: the clock of the sum and result count gate of group entry 25 inverted
     - Equivalent in simulation without delays. The registers then load at the falling edge of ``clk`` the values that they would load at the next rising edge, because their inputs come from registers, and nothing reads the entry at that rising edge. A rate of the same entry comes at most once in five cycles, the group word is loaded two or more cycles after the last add, and an entry is opened only after its group word was taken. A netlist with delays shows the change as a half-cycle path, which is left to timing analysis.
   * - top
     - 94: the choice between two finished slots of tile ``g_row[2].g_col[2]`` inverted
     - The choice matters only while both slots of the tile are done, which does not happen in ``gre_top`` (see Not covered). The tile bench kills the same change in its hold and reorder runs.

Assertions
----------

The RTL checks the step schedule of ``tile_core`` and the packet protocols of the tile periphery and the strip with the assertions of the table below. The unit benches are built with ``verilator --assert``, so every unit run checks them.

Every assertion has a bad case in ``tests/cases/assertions``, a patch that breaks a copy of the RTL in the way that the assertion guards against. ``framing`` checks an input and is given the four-beat packet of the column chain bench instead. ``make assertion-cases``, which ``check-own-cases`` runs, copies the RTL to ``build/assertions`` once per patch and builds the bench of each case on the copy. A case passes when the run on the patched copy fails with Verilator's report at the assertion's source line, and the same run on an unpatched copy passes. The longest run, workload of the top bench on the unpatched copy, takes 8 s. The 23 builds take about seven minutes on four threads.

.. list-table::
   :header-rows: 1

   * - assertion
     - bad case
     - bench and run
     - first failure
   * - ``write_decode_ahead`` (``tile_core``)
     - ``write_decode_ahead_step``: the step ends in cycle 35 instead of 44, inside the eigenvector write-back of cycles 31 to 38
     - ``tile_core`` unit bench, seed 1
     - 90 ns, the write of cycle 36 finds a later step than its decode of cycle 35
   * - ``write_decode_ahead``
     - ``write_decode_ahead_start``: a queued slot starts running after cycle 19 of its frame instead of after cycle 47
     - ``tile_core`` unit bench, seed 1
     - 50 ns, the phased-column write of cycle 20 finds the slot running
   * - ``step_read[s] |-> !step_open[s]`` (``tile_core``)
     - ``step_open``: the im parts of the cross block are not written in cycle 41
     - ``tile_core`` unit bench, seed 1
     - 102 ns, the second state read of slot 0
   * - ``!(claim_vectoring[0] && claim_vectoring[1])``
     - ``claim_vectoring``: the closed-form diagonal moves from cycle 19 to 24 (``DIAGONAL``), which stretches the window to cycles 1 to 25
     - ``tile_core`` unit bench, seed 1
     - 79 ns
   * - ``!(claim_phase_1[0] && claim_phase_1[1])``
     - ``claim_phase_1``: the pair 1 phase rotations of V are issued in cycles 17 and 18 instead of 9 and 10
     - ``tile_core`` unit bench, seed 1
     - 79 ns
   * - ``!(claim_phase_2[0] && claim_phase_2[1])``
     - ``claim_phase_2``: the second phase rotation of b22 is issued in cycle 19 instead of 18
     - ``tile_core`` unit bench, seed 1
     - 80 ns
   * - ``!(claim_recode[0] && claim_recode[1])``
     - ``claim_recode``: the recoders are loaded in cycle 12 instead of 19
     - ``tile_core`` unit bench, seed 1
     - 90 ns
   * - ``!(claim_issue[0] && claim_issue[1])``
     - ``claim_issue``: the first phase rotation is issued in cycle 7 instead of 8, which is the other slot's cycle 31
     - ``tile_core`` unit bench, seed 1
     - 85 ns
   * - ``!(claim_issue[0] && claim_issue[1])``
     - ``long_step``: the block round is issued from cycle 37 instead of 29, which makes a step of 52 cycles
     - ``tile_core`` unit bench, seed 1
     - 86 ns
   * - ``!(claim_hold[0] && claim_hold[1])``
     - ``claim_hold``: b21 is copied into its holding register in cycle 6 instead of 18
     - ``tile_core`` unit bench, seed 1
     - 84 ns
   * - ``!(claim_block[0] && claim_block[1])``, and the same for ``claim_converge``
     - ``slots_one_frame``: slot 1 runs in the frame of slot 0. The run goes on past the failures of the wider windows, which come first (``+verilator+error+limit+1000``).
     - ``tile_core`` unit bench, seed 1
     - 92 ns and 96 ns
   * - ``load_valid |-> slot_free[load_slot]`` (``tile_core``)
     - ``load_slot_free``: ``tile_north`` no longer masks the slot in its load register, so a header right after beat 4 is taken into the slot that is still being loaded
     - ``gre_tile_tb``, forward
     - 31 ns
   * - ``framing`` (``tile_north``)
     - ``tests/cases/tile_chain/short_packet.hex``, a packet of four beats from the strip
     - column chain unit bench, replay (the run on the RTL is merge, seed 1)
     - 17 ns, tile 0
   * - ``no_underflow`` (``tile_skid``)
     - ``no_underflow``: the merge in ``tile_south`` goes on popping the skid buffer through a gap inside a packet from above
     - ``gre_tile_tb``, merge
     - 75 ns
   * - ``buffer_empty_when_written`` (``tile_south``)
     - ``buffer_empty_when_written``: ``eig_sort`` starts a packet without waiting for ``packet_free``
     - column chain unit bench, merge, seed 1
     - 218 ns, tile 0
   * - ``own_packet_whole`` (``tile_south``)
     - ``own_packet_whole``: the own packet buffer is marked empty when its first beat leaves
     - column chain unit bench, merge, seed 1
     - 105 ns, tile 2
   * - ``done_held`` (``eig_sort``)
     - ``done_held``: ``tile_core`` frees a finished slot without waiting for ``done_ready``
     - ``gre_tile_tb``, quadrants
     - 909 ns, the first result
   * - ``packet_framing`` (``result_collect``)
     - ``packet_framing``: ``tile_south`` ends its own packets after beat 3
     - ``gre_top_tb``, workload
     - 2,490 ns, the first result
   * - ``credit_bound`` (``dispatch``)
     - ``credit_bound``: ``result_collect`` returns a credit for every beat instead of every packet
     - ``gre_top_tb``, rank1
     - 1,632 ns, column 1
   * - ``top_row_taken`` (``gre_top``)
     - ``top_row_taken``: dispatch gives each column 2 x ``TILE_ROWS`` + 1 credits
     - ``gre_top_tb``, workload
     - 1,743 ns, a packet leaves the top tile of column 0

The top bench runs with the clock gate and SRAM models of the four-state check, because the kit's SRAM model ORs a write into the old word.

The ``step_open`` assertion fires when a step loses its last cross-block write, but a longer step does not reach it. Every state write is decoded from the tick of the half frame, so a write-back that moves past cycle 47 wraps into the other half and still lands between two state reads of its slot. A step longer than the frame shows instead as two slots in one window when both slots run, as ``long_step`` does. With one slot running, only the bench results show it.
