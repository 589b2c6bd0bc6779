Column chain
------------

Each tile column is a chain of four tiles above one column port of the strip. Covariance packets travel north and are taken by the first tile that has a free slot. Result packets travel south, and each tile merges its own results with the packets coming down from the tiles above. The tile reset travels north beside the packets through one reset stage per tile. Tile 0 is the tile next to the strip.

Every hop is registered on data and on ready. Each tile output comes from a register, and each input reaches a register within a few gates of its pin, so a hop between two tiles is a short register-to-register path across the channel. The scan enable and the assertion of the reset are the only signals that pass from an input pin to an output pin without a register.

The periphery of the tile consists of these modules:

.. list-table::
   :header-rows: 1

   * - module
     - content
   * - ``tile_chain``
     - reset stage, scan feed-through, and the three stages below
   * - ``tile_north``
     - take-or-forward decision, and the register stage that feeds both the core's load port and ``cov_out``
   * - ``tile_skid``
     - two-entry skid buffer for the result packets from the tile above, and the ``res_in_ready`` register
   * - ``tile_south``
     - output packet buffer, merge, southbound output register
   * - ``eig_sort``
     - eigenvalue sort and eigenvector selection of a finished slot, written into the output packet buffer
   * - ``tile_passthrough``
     - one 130-bit register from ``pt_in`` to ``pt_out``

Chain ports
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - edge
     - function
   * - ``cov_in_valid``, ``cov_in_last``, ``cov_in_data[63:0]``
     - in
     - south
     - covariance beats from the tile below or the strip
   * - ``cov_out_valid``, ``cov_out_last``, ``cov_out_data[63:0]``
     - out
     - north
     - forwarded covariance beats
   * - ``res_in_valid``, ``res_in_last``, ``res_in_data[63:0]``
     - in
     - north
     - result beats from the tile above
   * - ``res_in_ready``
     - out
     - north
     - the skid buffer takes a beat in this cycle
   * - ``res_out_valid``, ``res_out_last``, ``res_out_data[63:0]``
     - out
     - south
     - result beats to the tile below or the strip
   * - ``res_out_ready``
     - in
     - south
     - the receiver below takes the beat in this cycle
   * - ``rst_in_n``, ``rst_out_n``
     - in, out
     - south, north
     - reset, active low; ``rst_out_n`` falls with ``rst_in_n`` and rises one cycle after it
   * - ``scan_en_in``, ``scan_en_out``
     - in, out
     - south, north
     - scan enable, combinational feed-through
   * - ``scan_up_in[1:0]``, ``scan_up_out[1:0]``, ``scan_dn_in[1:0]``, ``scan_dn_out[1:0]``
     - in, out
     - south, north
     - scan chains, stitched by the flow

``last`` is high on beat 4 of a packet and on no other beat. ``valid`` outputs and ``res_in_ready`` are low while the tile is in reset.

Northbound packets
~~~~~~~~~~~~~~~~~~

A covariance packet is five beats, a header and four data beats. It has no ready signal. The strip sends the five beats in consecutive cycles, and a tile that forwards a packet keeps the spacing of its beats.

.. list-table:: Northbound packet
   :header-rows: 1

   * - beat
     - bits
     - content
   * - 0
     - [4:0]
     - exponent, signed
   * - 0
     - [5]
     - two layers
   * - 0
     - [10:6]
     - group entry (0 to 31)
   * - 0
     - [13:11]
     - batch number
   * - 0
     - [21:14]
     - result slot (0 to 255)
   * - 0
     - [37:22]
     - convergence threshold, unsigned
   * - 0
     - [63:38]
     - 0
   * - 1, 2
     - [63:0]
     - DATA0 bits [63:0], then DATA0 bits [127:64]
   * - 3, 4
     - [63:0]
     - DATA1 bits [63:0], then DATA1 bits [127:64]

DATA0 and DATA1 are the covariance words of the ``cov`` port, as specified in :doc:`interface`.

Take or forward
~~~~~~~~~~~~~~~

The tile counts the beats on ``cov_in`` from the last ``last`` to find the header. In the cycle in which the header is on the pins, the tile decides from ``slot_free`` of its core:

- If a slot is free, the tile takes the packet. Each of the five beats goes to the core (``load_valid``, ``load_beat`` 0 to 4) one cycle after it was on the pins, into the lowest free slot.
- If both slots are busy, the tile forwards the packet. Each beat leaves on ``cov_out`` one cycle after it was on ``cov_in``.

The decision is made once, on the header, so a packet is never split between a slot and the chain. The core shows a slot as busy from the cycle after its beat 4 was loaded until the cycle after the slot was acknowledged on ``done_ready``. A header can be on the pins while beat 4 of the previous packet is still in the load register, so the tile also treats the slot in the load register as busy.

Dispatch credits
~~~~~~~~~~~~~~~~

The dispatcher holds eight credits for each column, two per tile. A credit is taken when a packet is dispatched into the column and returned when that packet's result has reached the strip. This guarantees that a packet is always taken at or below the top tile.

Suppose that a packet P passes all four tiles. P found both slots of tile k busy when its header was on the pins of tile k, so eight slot occupations are seen, two in each tile. They belong to eight different packets, because a packet occupies one slot only once. Each of these packets was dispatched before P, because the northbound chain keeps the order of dispatch and no packet overtakes another. Each still held its slot after P was dispatched, and a slot is released before its result can reach the strip, so each of the eight still held its credit when P was dispatched. With P's own credit that makes nine credits, one more than the column has. Hence no packet passes the top tile.

The top tile's ``cov_out`` is not connected. Its ``cov_out_valid`` rises only if a packet leaves the column, which the argument above rules out. ``gre_top`` must therefore hold an assertion that ``cov_out_valid`` of every top-row tile stays low, and the top testbench fails when it fires. Within a tile, a header is forwarded only while both slots are busy.

Southbound packets
~~~~~~~~~~~~~~~~~~

.. list-table:: Southbound packet
   :header-rows: 1

   * - beat
     - bits
     - content
   * - 0
     - [17:0]
     - lambda0, the largest eigenvalue, Q3.15
   * - 0
     - [35:18]
     - lambda1, the second eigenvalue, Q3.15
   * - 0
     - [40:36]
     - exponent
   * - 0
     - [41]
     - two layers
   * - 0
     - [46:42]
     - group entry
   * - 0
     - [49:47]
     - batch number
   * - 0
     - [57:50]
     - result slot
   * - 0
     - [60:58]
     - sweeps used (1 to 6)
   * - 0
     - [63:61]
     - 0
   * - 1
     - [63:0]
     - mode 0 eigenvector, rows 0 and 1
   * - 2
     - [63:0]
     - mode 0 eigenvector, rows 2 and 3
   * - 3, 4
     - [63:0]
     - mode 1 eigenvector, rows 0 and 1, then rows 2 and 3

Bits [57:36] of beat 0 are bits [21:0] of the northbound header. An eigenvector beat holds two rows, each as the real part and then the imaginary part, 16 bits each (Q1.15), the lower row in the low half. Beats 1 and 2 together, and beats 3 and 4 together, form one word of the ``eig`` port. The sort and the rounding of the eigenvectors are defined in the section Numerics under Convergence and sort.

Result packet buffer
~~~~~~~~~~~~~~~~~~~~

``eig_sort`` starts when the core shows ``done_valid`` and the output packet buffer is empty. It registers the six comparisons of the diagonal entries in the first cycle, then writes the five beats of the result packet into the buffer in the next five cycles, beat 0 first, and raises ``done_ready`` for one cycle. The core releases the slot in the next cycle. ``done_valid`` and the ``done_*`` outputs of the core must stay unchanged from the first cycle until ``done_ready``. With the buffer empty, a finished slot is released seven cycles after ``done_valid`` rises. It waits longer only while the previous result is still in the buffer.

The buffer is a five-beat shift register. Beats enter at the tail and leave from the head, and it is never written and read in the same cycle. It holds one packet, so ``eig_sort`` waits for the buffer to drain before it takes the next finished slot.

Ready and the skid buffer
~~~~~~~~~~~~~~~~~~~~~~~~~

``res_*`` is a valid and ready interface. A beat is transferred in a cycle in which ``valid`` and ``ready`` are both high, and the sender holds ``valid``, ``last`` and ``data`` unchanged until then. Both ends drive their outputs from registers: the sender's output register advances when it is empty or when ``res_out_ready`` is high, and the receiver drives ``res_in_ready`` from a register.

Because ``res_in_ready`` is a register, the receiver cannot withdraw it in the cycle in which its reader stalls, and one more beat can arrive then. The receiver is therefore the two-entry skid buffer ``tile_skid``, written from the pins. ``res_in_ready`` is high in the next cycle unless both entries will be full. When the merge takes a beat in every cycle, one entry is in use and the hop carries one beat per cycle. The strip's receiver at the bottom of each column follows the same rules, and its ready register is cleared by the reset that drives ``rst_in_n`` of tile 0, at the same edge as the registers of tile 0 or one edge earlier when the core reset falls within the clear delay of the gate in tile 0.

Merge
~~~~~

At packet boundaries ``tile_south`` chooses between its own packet, once the buffer holds all five beats, and the packet at the head of the skid buffer. The choice is made when the output register advances. When both wait, the source that did not send the previous packet goes first, so own and upstream packets alternate, and neither waits for more than one packet of the other. Once a packet has started, only its beats are sent until its ``last`` beat, and the beats of two packets never interleave. Beats of a packet may have idle cycles between them, when a receiver further down stalls or when the upstream beats arrive with gaps. A receiver counts the beats and must not rely on them being consecutive.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1

   * - path
     - cycles
   * - ``cov_in`` to ``load_*`` of the core
     - 1
   * - ``cov_in`` to ``cov_out`` (forwarded)
     - 1
   * - ``res_in`` to ``res_out`` (merge idle, ready high)
     - 2
   * - ``done_valid`` to ``done_ready``
     - 6
   * - ``done_valid`` to the first own beat on ``res_out`` (merge idle, ready high)
     - 7
   * - ``rst_in_n`` to ``rst_out_n``
     - 0 falling, 1 rising
   * - ``pt_in`` to ``pt_out``
     - 1
   * - ``scan_en_in`` to ``scan_en_out``
     - 0

A result packet from the top tile thus reaches the strip at least 7 + 2 x 3 = 13 cycles after ``done_valid`` rises, plus its five beats.

Reset
~~~~~

The reset stage of each tile is a one-flop ``rst_sync`` (``u_rst_stage``). It is cleared asynchronously when ``rst_in_n`` falls and set at the next rising edge of ``clk`` at which ``rst_in_n`` is high. Its output, gated with ``rst_in_n`` (``GATE_OUTPUT``), is the tile's internal reset ``rst_n``, a synchronous reset active low, and it drives ``rst_out_n``. The gate makes ``rst_n`` follow a low ``rst_in_n`` by its level, as the flop's clear does in silicon: a two-state simulation that starts every register at random clears a flop only on a falling edge, and a stage whose ``rst_in_n`` starts low would otherwise hold a random 1 until the first clock edge. Tile 0 takes ``rst_in_n`` from the strip's synchronized core reset, which falls with the ``rst_n`` pin and rises on ``clk``.

A tile is therefore in reset at every rising edge at which ``rst_in_n`` is low, and at the edge after the one at which it rises. The reset clears the valid and ready registers, the beat counters, the occupancy of the skid buffer and of the output packet buffer, the merge state, the ``eig_sort`` sequence and the core. Data registers have no reset, and ``last`` outputs are cleared with ``valid``. Because the outputs are registers, the valid outputs and ``res_in_ready`` are low in every cycle that follows an edge at which the tile is in reset. A tile accepts beats from the first edge at which it is out of reset.

The clear passes up the column from stage to stage without a clock, so every tile of a column enters reset at the first rising edge after the core reset falls, together with the strip, or at the next one when the fall lies within the clear delay of the column before that edge. The release passes one stage per cycle, so tile k leaves reset k + 1 cycles after ``rst_in_n`` of tile 0 rises. Dispatch waits 8 cycles after the core reset (section Dispatch), which covers the four rows.

A reset of one cycle is enough, because no part of a packet survives it. At the edge at which a column enters reset, every register that holds or counts a beat is cleared in all four tiles and in the strip's receiver at once. A beat that is on a hop at that edge is therefore dropped by its sender and its receiver together, and none is counted on one side only. When the core reset falls within the clear delay of the column before an edge, the upper tiles can enter reset one edge later than the lower ones. Northbound, a beat that an upper tile takes at that edge is cleared with it one edge later. Southbound, the receiver is the lower tile and is reset first. It drops a beat that it would take at that edge, and the sender, which counts the beat as sent, is reset at the next edge. In every case a reset loses every packet in the column, and the strip returns all credits with its own reset.

After the release, a tile that is out of reset can meet the tile above while that one is still in reset. The tile above holds its valid outputs and ``res_in_ready`` low until its own release, so no beat moves on that hop before both ends are out of reset.

Pass-through and scan
~~~~~~~~~~~~~~~~~~~~~

``pt_in`` is captured in one 130-bit register without reset and drives ``pt_out``, so the equalizer's bus keeps moving while the tile is in reset.

``scan_en_in`` drives ``scan_en_out`` directly. In the RTL ``scan_up_out`` and ``scan_dn_out`` are driven low and ``scan_up_in`` and ``scan_dn_in`` are not read. The flow stitches the two chains after placement and connects these ports, and the sign-off configuration lists them as inserted ports.

The reset stage is a flop with asynchronous clear (``DFFASRHQNx1``) and not a scan flop, so the tile's scan chains leave it out and shifting does not disturb ``rst_out_n``. In scan mode the strip bypasses its core reset synchronizer (``scan_mode``), so the ``rst_n`` pin clears the stage of every tile directly, and the reset of the tiles stays controllable in test.

Verification
~~~~~~~~~~~~

The unit testbench in ``tests/unit/tile_chain`` (``make -C tests/unit/tile_chain``) builds a column of four tiles of the periphery with a model of the core's ports, which holds each slot for a random time and derives the result from the packet bits. It checks every result packet against a prediction written from the packet formats, and at every tile the take-or-forward rule, the sender rule for ``ready``, round-robin order at the merge, valid and ready low in reset, ``rst_out_n`` against ``rst_in_n``, the pass-through and the scan feed-through. Its runs are:

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
   * - ``take_forward``
     - 60 packets at the full rate of the credits, slots held 20 to 200 cycles, ready always high
   * - ``merge``
     - 400 packets, ready high in 35% of cycles
   * - ``reset``
     - 200 packets with four resets: during a northbound packet, during a result packet, with six or more packets in the column, and a reset of one cycle, each followed by a packet in the first cycle after the reset
   * - ``random``
     - 300 packets, ready high in 70% of cycles

Each run uses three seeds. A packet of four beats in ``tests/cases/tile_chain/short_packet.hex`` must make the run fail, and it does so at the framing assertion of tile 0.

``make -C tests/unit/tile_chain reset-stage`` builds this bench, the tile testbench and the top testbench twice, on a copy of the RTL and on a copy in which ``tests/cases/tile_chain/plain_reset_stage.patch`` turns the reset stage back into a plain register. On each copy it runs the reset run of this bench and the runs of the tile and top testbenches that start from random register values (see the Verification document). Each must pass on the first copy and fail on the second.
