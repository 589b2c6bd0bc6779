Step schedule
-------------

The Jacobi engine of a tile (``tile_core``) holds two matrices, in slot 0 and slot 1, and both slots share one angle unit, one rotation unit and one convergence check. Every step of a slot runs on a fixed frame of 48 cycles. Cycle 0 of the frame is the cycle in which the step reads the state of its slot, and slot 1's frame starts 24 cycles after slot 0's. Each shared resource serves one slot for a window of at most 24 cycles, so the two slots never meet in a unit and no arbitration is needed. All cycle numbers in this section are those of a slot 0 step. For slot 1, 24 is added modulo 48.

.. list-table::
   :header-rows: 1

   * - module
     - content
   * - ``tile_state``
     - A (4 diagonal and 6 complex off-diagonal entries, Q3.15) and V (16 complex entries, Q1.18) of both slots, and the header beat of each slot
   * - ``angle_unit``
     - operand registers, one vectoring pipeline of 8 stages that serves the phase vectoring and the rotation-angle vectoring of both pairs, the constant multipliers for K abs(d) / 2 and r, the closed-form diagonal, four recoders and the direction sets
   * - ``rotation_unit``
     - two CORDIC lanes (``cordic_lane``), their operand selection and sign selection, the held cross entry and the sums of the cross block
   * - ``cordic_lane``
     - quarter-turn input register, 8 stages of two micro-rotations, and gain correction of x and y into the lane output register
   * - ``converge_check``
     - ``|re| + |im|`` of the cross entries, compared with the threshold

Every pipeline stage holds at most two micro-rotations, because a micro-rotation on the 24-bit datapath takes about 310 ps (rotation) to 370 ps (vectoring) at the SS corner. The shifts of each micro-rotation are fixed wires of its stage. No carry-save form is used, because a truncating shift of a redundant value is not bit-exact with the model.

Lanes
~~~~~

A vector is issued to a lane in cycle t. The lane input register takes the operand after the quarter turn at the end of cycle t, stage k (1 to 8) works in cycle t + k, and the gain-corrected x and y are in the lane output register at the end of cycle t + 9. Results are written to the state at the end of cycle t + 10. The two signs of stage k come from a register that is loaded in cycle t + k - 1 from the direction set of the vector. The kind of the vector and its step travel with it through the lane, and they select the direction set and whether it is inverted.

The lanes have no angle path. A lane output register loads only for vectors that need gain correction, and lane 0 keeps its value while lane 1 repeats the rotation of b22 (cycle 18), because lane 0 then holds b12 for the block round.

Angle unit
~~~~~~~~~~

The vectoring pipeline carries the vectors of pair 1 and pair 2 one stage apart. The signs of each phase vectoring stage are written to the direction set of the pair at the end of the cycle in which the stage finds them. The angle path of each pair is a single register that adds the angles of the two signs of the stage that holds its vector.

.. list-table::
   :header-rows: 1

   * - cycle
     - angle unit
   * - 0
     - state read: a_pq of both pairs, abs(a_qq - a_pp), the sign of d and a_pp + a_qq are registered
   * - 1
     - quadrant fold of pair 1, fold written to its direction set
   * - 2
     - quadrant fold of pair 2, stage 1 of pair 1
   * - 2 to 9
     - phase vectoring of pair 1, signs 2k - 2 and 2k - 1 written at the end of cycle k + 1
   * - 3 to 10
     - phase vectoring of pair 2, signs written at the end of cycle k + 2
   * - 9, 10
     - K abs(d) / 2 of pair 1, then pair 2
   * - 10 to 17
     - rotation-angle vectoring of pair 1 on (K abs(d) / 2, K abs(a_pq))
   * - 11 to 18
     - rotation-angle vectoring of pair 2
   * - 18
     - theta1, and r of pair 1
   * - 19
     - theta2, theta1 + theta2 and theta1 - theta2 loaded into the recoders with theta1, r of pair 2, closed-form diagonal of pair 1 written with a_p1q1 = 0
   * - 20
     - closed-form diagonal of pair 2 written with a_p2q2 = 0
   * - 20 to 27
     - recoding of the four angles, signs 2m and 2m + 1 written at the end of cycle 20 + m

Lane issues
~~~~~~~~~~~

Rows 0 and 2 of V go to lane 0 and rows 1 and 3 to lane 1. b11 to b22 are the entries of the cross block (rows p1 and q1, columns p2 and q2), and they are read from the stored entries below. An entry marked with a star lies below the diagonal and is the conjugate of the stored entry.

.. list-table::
   :header-rows: 1

   * - step
     - b11
     - b12
     - b21
     - b22
   * - 0
     - a02
     - a03
     - a12
     - a13
   * - 1
     - a01
     - a03
     - a12 *
     - a23
   * - 2
     - a01
     - a02
     - a13 *
     - a23 *

.. list-table::
   :header-rows: 1

   * - cycle
     - lane 0
     - lane 1
     - direction set
   * - 8
     - b21, first phase rotation
     - b22, first phase rotation
     - pair 1, inverted for b21 in step 0 and for b22 in steps 0 and 1
   * - 9, 10
     - column q1, rows 0 then 2
     - column q1, rows 1 then 3
     - pair 1
   * - 11, 12
     - column q2, rows 0 then 2
     - column q2, rows 1 then 3
     - pair 2
   * - 13
     - b12
     - no vector
     - pair 2
   * - 18
     - no vector
     - b22, second phase rotation
     - pair 2, inverted in step 2
   * - 21 to 24
     - (v_p1, v_q1) of rows 0 then 2, re then im
     - (v_p1, v_q1) of rows 1 then 3, re then im
     - recode(theta1)
   * - 25 to 28
     - (v_p2, v_q2), same order
     - (v_p2, v_q2), same order
     - recode(theta2)
   * - 29
     - P of the re parts
     - Q of the re parts
     - recode(theta1 - theta2) for P, recode(theta1 + theta2) for Q
   * - 30
     - P of the im parts
     - Q of the im parts
     - as cycle 29

b11 is not rotated and is read from the state in the issue cycle of the block round. b21 is in the lane 0 output register during cycle 18 and is copied into a holding register at the end of it, conjugated where the step needs it. b12 and b22 stay in the lane output registers until cycle 30. The operands P and Q of the block round are formed from these registers in its issue cycles 29 and 30. After the lanes, the sums ``Px + Qx``, ``Qy - Py``, ``Py + Qy`` and ``Px - Qx`` of the re parts are registered at the end of cycle 38 and gain-corrected by the four gain-correction units of the lanes in cycle 39. Those of the im parts follow one cycle later. The gain correction of cycle 39 is the one that the im block vectors leave unused, and that of cycle 40 belongs to cycle 31, in which nothing is issued.

Each issue meets its signs. A lane picks the signs of stage k in cycle t + k - 1, and the pair 1 direction set has them at the end of cycle k + 1, pair 2 at the end of k + 2, and the recoded sets at the end of cycle 19 + k. Phase rotations therefore need t >= 3 (pair 1) and t >= 4 (pair 2), and rotations by a recoded angle need t >= 21. Every eigenvector row is rotated by recode(theta) at least one cycle after its phased value is written.

Write-back
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - cycle
     - state written
   * - 19, 20
     - diagonal of pair 1, then pair 2, with the pair entry set to 0
   * - 19 to 22
     - phased column q1 (rows 0 and 1, then 2 and 3), then q2, from the lane outputs: x to re, y to im
   * - 31 to 38
     - columns p and q in the order of the issues: x to column p, y to column q, each ``sat20``
   * - 40
     - re parts of the four cross entries, ``sat18``
   * - 41
     - im parts of the four cross entries, ``sat18``, negated first for the entries marked with a star
   * - 42, 43
     - convergence sums of the cross entries of the slot, then the compare with the threshold
   * - 44
     - step end: next step, or the slot is done

The eigenvector write controls (slot, rows, columns, re or im) are decoded from the step counter one cycle ahead and registered, because each of them reaches every eigenvector entry of both slots. The step and the slot's mode never change between the cycle before a write and the write itself (a step ends in cycle 44 and a slot starts in cycle 0), and an assertion in ``tile_core`` checks this in every bench run. Each CORDIC lane also has its own copy of the issue controls of the rotation unit, which synthesis is told to keep, so that one register does not drive the operand selects of both lanes.

A phased eigenvector component is written to the 20-bit state without loss. Every step turns the columns of V by a rotation with rounded gain correction, so each column keeps unit norm to within a few LSB and no component grows much beyond 1.0, far inside the Q1.18 range of 2. The largest phased component over the unit test set is 1.000008.

The convergence check reads only the four cross entries of the last step of a sweep. The two pair entries of that step are 0, and ``0 < threshold`` holds exactly when the threshold is not 0, in which case the cross entries decide. With a threshold of 0 no entry passes either way.

Step length
~~~~~~~~~~~

The longest chain of a step runs through the entry that is rotated twice.

.. list-table::
   :header-rows: 1

   * - link
     - cycles
   * - state read, quadrant fold, first stage of the pair 1 phase vectoring
     - 0 to 2
   * - first phase rotation of b22 (issue cycles 0 to 7 modulo 24 belong to the block round and the eigenvector rotations)
     - 8 to 17
   * - second phase rotation of b22
     - 18 to 27
   * - block round (waits for the eigenvector rotations, which start when recode(theta1) has its first signs)
     - 29 to 38
   * - sums of the cross block, gain correction, write of the re and im parts
     - 38 to 41
   * - convergence sums and compare
     - 42, 43
   * - step end
     - 44

The last state write of a step is at the end of cycle 41 and the convergence result is ready at the end of cycle 43, so a step is complete 44 cycles after its state read. The slot's next state read is in cycle 48. Because the frame is fixed, every step takes exactly 48 cycles from read to read, whatever the data.

Sharing between the slots
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - resource
     - cycles used by one step
   * - operand registers, vectoring pipeline, multipliers, closed-form diagonal
     - 0 to 20
   * - pair 1 direction set (written from cycle 1, last signs picked in cycle 17)
     - 1 to 17
   * - pair 2 direction set (last signs picked in cycle 25)
     - 2 to 25
   * - recoders and recoded direction sets (last signs picked in cycle 37)
     - 19 to 37
   * - lane issues (31 is kept free)
     - 8 to 13, 18, 21 to 31
   * - held cross entries (b21 register, lane output registers)
     - 18 to 30
   * - sums of the cross block and their gain correction
     - 38 to 41
   * - convergence check
     - 42 to 44

Every window is at most 24 cycles long, so slot 1's copy of it, 24 cycles later, never overlaps slot 0's. The 18 lane issue cycles of a step, the free cycle 31 included, are distinct modulo 24, so no issue of one slot falls on an issue of the other, and the stages and the gain correction that follow an issue are never claimed twice either. The direction sets of a pair are shared by the slots for the same reason. ``tile_core`` asserts both properties: every step writes its last cross entry before the slot reads the state again, and no window of the table holds both slots in one cycle.

Frame sequencer
~~~~~~~~~~~~~~~

A frame counter runs through 24 ticks and a half bit. Slot 0 reads its state at tick 0 of half 0 and slot 1 at tick 0 of half 1. Each unit decodes its own cycles from the tick, and events from cycle 24 on belong to the slot of the other half. State writes of a slot are enabled only while the slot runs.

.. list-table::
   :header-rows: 1

   * - slot state
     - meaning
     - leaves when
   * - free
     - ``slot_free`` is asserted, and the load port may write the slot
     - beat 4 is loaded
   * - queued
     - loaded, waiting for the slot's frame
     - the last cycle of the slot's frame passes, and the slot then runs step 0
   * - running
     - one step per frame, 3 steps per sweep
     - cycle 44 of step 2, if the matrix has converged or six sweeps are done
   * - done
     - ``done_valid`` offers the slot
     - ``done_valid`` and ``done_ready`` are both asserted, and the slot is free in the next cycle

Loading sign-extends the Q1.15 entries to Q3.15, sets V to the identity and clears the step and sweep counts. When both slots are done, the one that finished first is offered first.

A result is offered from cycle 45 of its last step. The slot is free again from cycle 46 at the earliest, and five load beats then end after the frame, so the next matrix starts at the following frame boundary. A slot therefore spends 3 frames per sweep and one more frame per matrix.
