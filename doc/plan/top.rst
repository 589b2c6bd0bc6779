Control strip
-------------

The strip under the tile array holds the units below, the four SRAMs and the APB slave. Every unit runs on ``clk`` except the APB side of ``apb_regs``. A user's words enter through ``cov_ingress`` into a covariance buffer, ``dispatch`` sends each user up a tile column as a five-beat packet, ``result_collect`` takes the result packets at the bottom of the columns and writes the eigenvectors into the eigenvector buffers, ``sinr_rate`` rates the eigenvalues, ``group_accum`` sums the rates of each group and finds the best group of each batch, and ``eig_egress`` streams the eigenvectors of each finished batch.

.. list-table::
   :header-rows: 1

   * - module
     - content
   * - ``cov_ingress``
     - input skid buffer, tag checks, covariance buffer writes, hand-over of closed batches
   * - ``dispatch``
     - reads closed batches, allocates slot, group entry and batch number, sends packets, holds the column credits
   * - ``result_collect``
     - takes result packets from the columns, writes eigenvector words, returns credits, passes eigenvalues on
   * - ``sinr_rate``
     - per-batch copy of power times inverse noise, SINR and rate pipeline
   * - ``group_accum``
     - 32 group entries, completion queue, running best of each batch, ``grp`` port
   * - ``eig_egress``
     - per-batch result counts, eigenvector buffer reads, ``eig`` port
   * - ``apb_regs``
     - APB3 slave, request and acknowledge handshake, configuration and status registers
   * - ``skid_buffer``, ``product_pipe``
     - two-entry input stage, pipelined 17 x 32 multiplier
   * - ``cdc_sync``, ``cdc_handshake``, ``rst_sync``, ``clock_gate``, ``sram_256x128``
     - wrappers of the synchronizers, reset synchronizers, ``ICGx1_ASAP7_75t_L`` and ``fakeram_256x128``

SRAMs
~~~~~

.. list-table::
   :header-rows: 1

   * - instance
     - contents
     - written by
     - read by
   * - ``g_cov_ram[0].u_cov_ram``, ``g_cov_ram[1].u_cov_ram``
     - one batch each, user u at addresses 3u (tag), 3u+1 (data 0), 3u+2 (data 1)
     - ``cov_ingress``
     - ``dispatch``
   * - ``g_eig_ram[0].u_eig_ram``
     - mode 0 eigenvector of result slot s at address s
     - ``result_collect``
     - ``eig_egress``
   * - ``g_eig_ram[1].u_eig_ram``
     - mode 1 eigenvector of result slot s at address s
     - ``result_collect``
     - ``eig_egress``

Read data appears in the cycle after the address and is taken in that cycle, so no unit relies on the macro holding its output. A covariance buffer is never written and read at once, because ingress fills only a buffer that dispatch has released. On an eigenvector buffer the collector's write goes first and an egress read waits for the next cycle.

Covariance ingress
~~~~~~~~~~~~~~~~~~

``cov_ready`` comes from the ready register of a two-entry skid buffer, so the port costs one register stage. The buffer's data registers have plain enables and no clock gate, because they sample the port directly.

Ingress fills one covariance buffer at a time and writes every word of a valid user in the cycle it leaves the skid buffer. The first tag word of a batch waits until the buffer is free. The tag checks run on each tag word. A user fails a check as follows.

.. list-table::
   :header-rows: 1

   * - ``ERROR_FLAGS`` bit
     - the user breaks the rule when
   * - 0
     - 80 users of the batch are already accepted
   * - 1
     - it is not the first user of its batch, the user before it was not last in its group, and its group already has 8 users
   * - 2
     - its group index is not 0 for the first user, not the previous index plus one after a last-in-group user, or not the previous index otherwise
   * - 3
     - it is last in batch but not last in its group
   * - 4
     - its layer count is 0 or 3

Every rule that a user breaks sets its flag. The user counts once in ``ERROR_COUNT``. The user and its words are not written, the batch is closed with the users before it and marked truncated, and ingress discards whole users up to and including the next user that is marked last in batch, which may be the offending user itself. Discarded users are not checked. A batch without any user before the offending one is dropped and the buffer is kept for the next batch. A user marked last in batch closes the batch after its third word.

A closed batch is handed to dispatch with its user count and truncated flag, and ingress moves to the other buffer. The two buffers alternate, so dispatch drains them in the order in which they were filled.

Dispatch
~~~~~~~~

Dispatch starts 8 cycles after the core reset at the earliest, so that every tile row has left reset, and then takes the closed batches in order. For each user it reads the tag word and then waits for all of these:

- a column with credit,
- a free result slot (fewer than 256 in use),
- at the first user of a batch, a free batch number (fewer than 8 in use),
- at the first user of a group, a free group entry.

In the cycle in which all are met (the launch), dispatch takes the next result slot of the ring, the next batch number if the user starts a batch, the lowest free group entry if it starts a group, and one credit of the chosen column. Columns with credit are served round robin from the column after the last one used. The header beat is in the column's output register two cycles after the launch, and the four data beats follow in consecutive cycles, read straight from the buffer. The next user's tag word is read during the packet, so a launch can follow every 7 cycles.

At the first launch of a batch, dispatch copies the active threshold into the header of every user of the batch, ``sinr_rate`` copies the active products of layer power and inverse noise for the batch number, and ``STARTED`` takes the batch's sequence number. All three are copied in the same cycle. The last user of a group, or the last user of the batch, closes its group entry. After the last beat of the batch's last user the buffer is released to ingress.

A group is closed at its last launch, so every group that holds an entry while dispatch waits for one has all its users in the tiles. Results leave the tiles independently of the ports, so a waiting dispatch always resumes once the ``grp`` port takes words. Result slots and batch numbers are freed in the order in which they were taken, by the oldest batch, which does not wait for later ones.

Column credits
~~~~~~~~~~~~~~

Each column starts with two credits per tile, 2 x ``TILE_ROWS``. A credit is taken at the launch and returned by ``result_collect`` in the cycle after the last beat of the result packet was taken, and dispatch may use it in that cycle. The credit bound keeps every packet at or below the top row, and an assertion in ``gre_top`` checks that no top-row tile drives ``cov_out_valid``.

Result collection
~~~~~~~~~~~~~~~~~

The collector drives ``res_out_ready`` of the bottom tile of each column from a register and serves one column at a time. While no packet is open, it moves to the next column with a valid beat, round robin, and once a packet has started it stays with that column until the packet's ``last`` beat. It counts the beats and does not rely on them being consecutive. It takes every beat that is offered while its ready is high, so it never stalls a column in mid-packet.

.. list-table::
   :header-rows: 1

   * - beat
     - action
   * - 0
     - eigenvalues, exponent, layer count, group entry and batch number go to ``sinr_rate``; the result slot becomes the write address
   * - 1, 2
     - mode 0 word, written into ``g_eig_ram[0]`` in the cycle after beat 2
   * - 3, 4
     - mode 1 word, written into ``g_eig_ram[1]`` in the cycle after beat 4; the result counts for its batch and the credit returns

SINR and rate
~~~~~~~~~~~~~

``sinr_rate`` holds the products of layer power and inverse noise (32 bits each, 20 fraction bits) of both layers for each of the 8 batch numbers. A result enters as layer 0 and, in the next cycle, as layer 1. Each layer passes a clamp of the eigenvalue at zero, the 17 x 32 product in ``product_pipe`` (a carry-save tree, then the final sum in 17-bit slices, four cycles), the shift by 19 minus the exponent with rounding half to even and saturation to 24 bits, and the rate from the table. The rate of layer 1 is added when the user has two layers. The table of the 32 segments is computed by a constant function from log2(1 + j/32), so no generated file is needed. A user's rate reaches ``group_accum`` 13 cycles after the header beat.

The products of the shadow set are formed by ``apb_regs`` one bit of the inverse noise per cycle, layer 0 and then layer 1, and start again after every write to a layer power or the inverse noise. CTRL.apply waits until both products are final, which is what ``STATUS`` bit 2 (apply pending) shows. After a write of the three values the wait is at most 35 cycles, shorter than one APB access, so a read of ``STATUS`` normally finds the bit clear.

Group accumulation
~~~~~~~~~~~~~~~~~~

A group entry holds the group index, batch number, users launched, results received, the sum and a closed flag. Dispatch opens an entry at a group's first launch and closes it at its last. ``group_accum`` reads the entry of each user rate in one cycle and adds in the next, and the group is complete when the entry is closed and its result count reaches its user count. Completed entries join a 32-deep queue, so group words leave in completion order. The running best of the batch is updated one cycle later: a higher sum replaces it, and an equal sum replaces it only from a lower group index.

Each output stream passes a two-entry output stage (``skid_buffer``) next to its pins, so that ``grp_ready`` and ``eig_ready`` only steer the stage. A word counts as taken, in this section and for the counters, when the stage takes it from the unit. The stage holds at most two words, in order, and ``grp_valid`` and ``eig_valid`` are gated with the synchronized reset at the stage outputs. The output register of the ``grp`` unit takes the best-group word of the oldest batch without one as soon as that batch's last user is launched and all its group words have entered the output register. Otherwise it takes the head of the completion queue. Best-group words therefore leave in batch order and after all group words of their batch. An entry is free again in the cycle after its group word was taken. The batch number is free again once both the best-group word and the ``eig_last`` word of the batch were taken.

Eigenmode egress
~~~~~~~~~~~~~~~~

``eig_egress`` counts the results written for each batch number. The oldest batch starts when its last user is launched and its result count equals its user count. The egress then reads the slots of the batch in ring order, mode 0 from ``g_eig_ram[0]`` and mode 1 from ``g_eig_ram[1]``, and sets ``eig_last`` on the mode 1 word of the last user. A read is issued when the output register is empty, so a word leaves every three cycles while ``eig_ready`` is high. A result slot is freed, and ``USER_COUNT`` counts, when the mode 1 word of its user is taken.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - resource
     - count
     - taken
     - freed
   * - result slot
     - 256
     - at each launch, in ring order
     - mode 1 word taken, in ring order
   * - batch number
     - 8
     - first launch of a batch, in order
     - best-group word and ``eig_last`` word both taken, in order
   * - group entry
     - 32
     - first launch of a group, lowest free entry
     - group word taken
   * - column credit
     - 2 x ``TILE_ROWS`` per column
     - launch into the column
     - cycle after the last beat of the result packet

A batch holds at most 80 users, so the 256 slots never run out while the oldest batch is unfinished. The tiles hold 2 x ``TILE_ROWS`` x ``TILE_COLS`` matrices, 32 at full size, which the 32 group entries match for one-user groups.

APB slave and register crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every access, valid or not, crosses to the core through ``cdc_handshake``. The APB side holds the write flag, the address, the write data and a sequence bit in registers and raises the request. The core side synchronizes the request with two flops, decodes the held access in one cycle, updates the registers, loads the read data and an error bit into held registers, and raises the acknowledge with the sequence bit it received. The APB side synchronizes the acknowledge with two flops and ends the access only when the acknowledge is high and its sequence bit matches the current one. It then drops the request, and the core drops the acknowledge once it sees the request low. A new request is raised only while the synchronized acknowledge is low. An access takes about five ``pclk`` cycles.

The slave leaves its idle state on ``apb_psel``, so an access whose setup phase fell into the release of ``presetn`` is still served from its access phase. The request is raised in the access phase only. ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` come from registers, and ``apb_pready`` is high for one cycle.

.. list-table::
   :header-rows: 1

   * - case
     - response
   * - listed address, core running
     - normal, PSLVERR low
   * - address not listed (or not word aligned)
     - PSLVERR, reads 0, writes nothing
   * - write to a read-only register
     - ignored, PSLVERR low
   * - core reset after the core answered the access
     - normal, with that answer, when the acknowledge has crossed by the time the reset flag does (up to three ``pclk`` cycles after the fall); otherwise as below
   * - core in reset when the access starts, or while it waits for an acknowledge that the core has not given
     - PSLVERR, reads 0; a ``STATUS`` read returns bit 0 set

The APB side learns that the core is in reset from a two-flop ``pclk`` synchronizer of the ``rst_n`` pin without a clear, so ``presetn`` does not hide a core reset. ERROR_FLAGS bits that a violation sets in the cycle of a write-one-to-clear stay set.

Resets of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` low resets every core register through ``u_core_rst_sync`` and, one register stage per row, the tiles. Every batch in flight, both buffers, the shadow and active configuration and the counters are lost. ``cov_ready``, ``eig_valid`` and ``grp_valid`` are gated with the synchronized reset, so they fall as soon as ``rst_n`` falls and not one clock later. The core leaves reset two ``clk`` cycles after ``rst_n`` rises, ``cov_ready`` rises one cycle after that, and dispatch waits 8 further cycles. The core side of ``cdc_handshake`` loads the sequence bit and the read data of its acknowledge only when it takes a request out of reset, and never clears them, so they stay steady from the acknowledge until the next request. An access that the core answered before ``rst_n`` fell can therefore still end normally, with that answer, up to three ``pclk`` cycles after the fall. Every other access that meets the core reset ends with PSLVERR once the flag has crossed, two to three ``pclk`` cycles after ``rst_n`` falls, and its request is withdrawn then. Because ``rst_n`` stays low for at least five ``pclk`` cycles, the core never takes that request. A write whose request the core had already seen may or may not land. Accesses end normally from two to three ``pclk`` cycles after ``rst_n`` rises.

``presetn`` low resets only the APB side through ``u_apb_rst_sync``: the state, the request and its sequence bit. The sequence bit is cleared at the ``pclk`` edge after the one that drops the request, when the core has seen the request low, so it never changes while the core may take it. ``apb_pready`` is gated with the synchronized reset. An access in flight is abandoned. The core sees the request fall and drops its acknowledge within a few ``clk`` cycles, long before the APB side leaves reset, and the acknowledge synchronizer has no reset, so the APB side sees that acknowledge until it falls and raises no new request before. A stale acknowledge therefore cannot end a new access, and the sequence bit covers any acknowledge still in the synchronizer. Core traffic, the configuration and the counters are not affected.

Clock gating
~~~~~~~~~~~~

``clock_gate`` instances gate wide data registers that load rarely: the column beat registers, the collector's header and eigenvector word, the per-batch products in ``sinr_rate``, the fields of each group entry, and the output word of ``eig_egress``. None of them has a reset, so none needs its gate enabled during reset. Registers that sample a port are not gated, because in Verilator a gated clock fires after a testbench that drives on the rising edge has already changed the port.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1

   * - path
     - cycles
   * - launch to header beat at the column
     - 2
   * - launch to launch, same batch
     - 7 or more
   * - last beat of a result packet to the credit at dispatch
     - 1
   * - result header beat to the user rate at ``group_accum``
     - 13
   * - ``eig_ready`` high, word to word
     - 3
   * - ``rst_n`` rising to ``cov_ready``
     - 3

Verification
~~~~~~~~~~~~

The unit testbench in ``tests/unit/sinr_rate`` (``make -C tests/unit/sinr_rate``) drives ``sinr_rate`` with results at most one per five cycles, as the collector sends them, and compares every user rate with the bit-exact rate model for three seeds of 3,000 results each, with eigenvalues at the limits of Q3.15 and negative ones, exponents at -16 and 15, and zero and full-scale configurations. The case ``tests/cases/sinr_rate/wrong_rate`` carries one expected rate raised by one LSB and must make the run fail. The strip as a whole is checked by the top testbench.
