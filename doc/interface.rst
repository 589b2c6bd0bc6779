Goby-GRE interface
==================

Goby-GRE takes one interference-projected 4x4 complex Hermitian covariance per candidate user, decomposes it, and reports the group sum rates of each batch of users and the dominant eigenvectors of every user. This document specifies what is seen at the ports and registers of ``gre_top``. The numbers it uses are defined in the plan (:doc:`plan`), section Numerics.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous assertion; must stay low for at least five ``pclk`` cycles
   * - ``pclk``
     - in
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - APB reset, active low; must stay low for at least one ``pclk`` cycle
   * - ``scan_en``, ``scan_mode``
     - in
     - scan shift enable and test mode; both low in functional operation
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - scan chains: two per tile column, two for the strip's core registers and one for its APB registers

Covariance input
----------------

``cov_valid``, ``cov_ready`` and ``cov_data[127:0]`` form a valid/ready port. On this port and on the two output ports, a word is transferred in every ``clk`` cycle in which both valid and ready are high. Once valid is high, it stays high and the word stays unchanged until the word is taken, unless the core is reset. Each user takes three words, in this order: the tag word, data word 0 and data word 1. Entries are complex Q1.15. The covariance of the user is the matrix of these entries times 2 to the power of the exponent.

.. list-table:: Tag word
   :header-rows: 1

   * - bits
     - field
   * - 4:0
     - exponent, two's complement (-16 to 15)
   * - 6:5
     - layer count, 1 or 2
   * - 13:7
     - group index within the batch (0 to 79)
   * - 14
     - last user of its group
   * - 15
     - last user of the batch
   * - 127:16
     - ignored

.. list-table:: Data words (16 bits per field, lowest field in bits 15:0)
   :header-rows: 1

   * - word
     - fields, low to high
   * - data 0
     - a00, a11, a22, a33, re a01, im a01, re a02, im a02
   * - data 1
     - re a03, im a03, re a12, im a12, re a13, im a13, re a23, im a23

A batch holds 1 to 80 users in groups of 1 to 8 contiguous users. The first user of a batch has group index 0. The user after a last-in-group user starts the next group with an index one higher, and every other user repeats the index of the user before it. A last-in-batch user must also be last in its group.

A tag word that breaks one of these rules closes the batch before the offending user. The offending user and every later word, up to and including the user that is marked last in batch, are accepted and discarded. The users before the offending one form the batch, and the group that was open ends with the users it has. When the offending user is the first of its batch, the batch is dropped and nothing is emitted for it. An 81st user without last-in-batch breaks the batch-size rule. An offending user sets the flag of every rule that it breaks and counts once in ``ERROR_COUNT``.

``cov_ready`` is low while the core is in reset. Once both covariance buffers hold batches that are not yet dispatched, the port takes at most two further words, besides the words still to be discarded after a tag violation, and then holds ``cov_ready`` low until a buffer is released.

Eigenmode output
----------------

``eig_valid``, ``eig_ready``, ``eig_last`` and ``eig_data[127:0]`` form a valid/ready port. Every user gives two words: the eigenvector of mode 0 (the largest eigenvalue) and then that of mode 1 (the second largest), also for one-layer users. Each word holds the four components of the vector as complex Q1.15, row 0 in the low bits, real part below imaginary part. Batches leave in the order in which they arrived, and the users of a batch leave in their arrival order. ``eig_last`` is high on the last word of a batch.

Group result output
-------------------

``grp_valid``, ``grp_ready`` and ``grp_data[63:0]`` form a valid/ready port. A group word leaves when every user of its group has been rated. Group words leave in completion order, which can differ from the order of the group indices and can interleave with the words of the next batch. After the last group word of a batch, its best-group word leaves. Best-group words leave in batch order.

.. list-table:: Group result words
   :header-rows: 1

   * - bits
     - group word (bit 63 = 0)
     - best-group word (bit 63 = 1)
   * - 15:0
     - group sum rate, unsigned Q8.8
     - best group sum rate
   * - 22:16
     - group index
     - best group index; equal sums go to the lower index
   * - 27:24
     - number of users in the group
     - 0
   * - 39:32
     - batch sequence number
     - batch sequence number
   * - 46:40
     - 0
     - number of groups in the batch
   * - 62
     - 0
     - the batch was closed by a tag violation
   * - 63
     - 0
     - 1

All other bits are 0. The batch sequence number counts the batches accepted at the covariance port since the core reset, modulo 256, starting at 0. Dropped batches do not count.

The rate of a user is the sum of its layer rates, and a group sum is the sum of the rates of its users. The layer rate is log2(1 + SINR) from the piecewise-linear table of the plan, as unsigned Q4.8 capped at 8.0. The SINR of layer 0 uses the largest eigenvalue and layer power 0, that of layer 1 the second eigenvalue and layer power 1. A negative eigenvalue counts as zero.

Pass-through
------------

``pt_in[519:0]`` enters on the west edge and ``pt_out[519:0]`` leaves on the east edge. Bits ``130r+129`` to ``130r`` cross tile row ``r`` (row 0 is next to the strip) through one register in every tile of the row, so ``pt_out`` equals ``pt_in`` three ``clk`` cycles earlier (``TILE_COLS`` cycles). The pass-through registers have no reset and keep flowing while ``rst_n`` is low.

APB registers
-------------

The APB3 slave runs on ``pclk``, with a 12-bit byte address and 32-bit data. Every access crosses to the core domain and back, so an access takes several ``pclk`` cycles. An access to an address not listed completes with ``apb_pslverr`` high, reads 0 and writes nothing. Bits outside the listed fields read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x000
     - CTRL
     - W
     - 0
     - bit 0 apply: writing 1 copies the whole shadow configuration into the active configuration in one core cycle; reads 0
   * - 0x004
     - STATUS
     - R
     - 0
     - bit 0 core in reset (always read as 1 through an access that ends with PSLVERR), bit 1 batch in flight, bit 2 apply pending. Bit 1 is set from the cycle in which a batch is closed at the covariance port until its best-group word and its ``eig_last`` word have both been taken by the output stages. It can therefore clear while up to two words of the batch still wait at each port
   * - 0x008
     - THRESHOLD
     - RW
     - 0
     - bits 15:0 convergence threshold in Q1.15 units (shadow)
   * - 0x00C
     - LAYER_POWER0
     - RW
     - 0x1000
     - bits 15:0 layer power 0, unsigned Q4.12 (shadow)
   * - 0x010
     - LAYER_POWER1
     - RW
     - 0x1000
     - bits 15:0 layer power 1, unsigned Q4.12 (shadow)
   * - 0x014
     - INV_NOISE
     - RW
     - 0x0100
     - bits 15:0 inverse noise power, unsigned Q8.8 (shadow)
   * - 0x018
     - ERROR_FLAGS
     - R/W1C
     - 0
     - sticky flags: bit 0 more than 80 users, bit 1 more than 8 users in a group, bit 2 group index does not step by one, bit 3 last in batch without last in group, bit 4 layer count not 1 or 2
   * - 0x01C
     - ERROR_COUNT
     - R
     - 0
     - bits 15:0 offending users counted, saturating
   * - 0x020
     - BATCH_COUNT
     - R
     - 0
     - bits 15:0 batches whose best-group word was taken, wrapping
   * - 0x024
     - USER_COUNT
     - R
     - 0
     - bits 31:0 users whose eigenmodes were taken, wrapping
   * - 0x028
     - ID
     - R
     - 0x47524531
     - block identifier
   * - 0x02C
     - STARTED
     - R
     - 0
     - bits 7:0 sequence number of the last batch that copied the active configuration, bit 8 set once a batch has started since the core reset

``BATCH_COUNT`` and ``USER_COUNT`` count a word when the output stage of its port takes it, so they can run up to two words ahead of the port while ``grp_ready`` or ``eig_ready`` is low.

All registers live in the core domain and reset with ``rst_n``. A batch copies the active configuration when its dispatch starts, so every user of a batch is rated with one set of values. To change the configuration between two batches, software writes the shadow registers, waits until ``STARTED`` shows the earlier batch, and then writes CTRL.apply before it sends the first word of the later batch. The earlier batch is the last accepted one, because a dropped batch never shows in ``STARTED``.

Reset behaviour
---------------

A core reset (``rst_n`` low) clears every batch in flight, both buffers, the configuration and the counters. ``cov_ready``, ``eig_valid`` and ``grp_valid`` fall when ``rst_n`` falls, without waiting for a ``clk`` edge, and stay low while it lasts, whatever state the registers held before. ``cov_ready`` rises in the third ``clk`` cycle after ``rst_n`` rises, once the release has passed ``rst_sync``, and a word offered from the first cycle is taken then. ``eig_valid`` and ``grp_valid`` stay low after the release until words taken after it give results.

An APB access that the core answered before ``rst_n`` fell can still end normally, with that answer, up to three ``pclk`` cycles after the fall. Every other access that meets the core reset ends with PSLVERR and reads 0, or 1 from ``STATUS``. An APB write that had already been handed to the core when ``rst_n`` fell may or may not land. An APB access whose setup phase is sampled at the third ``pclk`` edge after ``rst_n`` rises, or at a later edge, completes normally. An access that starts earlier ends exactly once, with or without PSLVERR.

An APB reset (``presetn`` low) clears only the APB side. Core traffic and configuration are not affected. ``apb_pready`` is low while ``presetn`` is low, and it is never high outside a transfer. An access in flight is abandoned, and the acknowledge of that access can never complete a later one, because each request carries a sequence bit that its acknowledge echoes.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - collector write and egress read on the eigenvector buffers in one cycle
     - the write goes first and the read waits one cycle
   * - result packets from below and a tile's own packet at a column merge
     - whole packets alternate, round robin; beats of two packets never interleave
   * - dispatch without a column credit, a free result slot, a free group entry or a free batch number
     - dispatch waits; the covariance port keeps accepting until both buffers are full
   * - two columns with credit
     - round robin from the column after the last one served
   * - APB write to a shadow register and CTRL.apply of an earlier write
     - in the order of the APB accesses
   * - configuration written while batches are in flight
     - only batches whose dispatch starts after the apply see the new values
   * - group word and best-group word of one batch ready together
     - the group word goes first
