module rotation_unit
  import gre_tile_pkg::*;
(
  input  logic                       clk,
  input  logic [4:0]                 tick,
  input  logic                       half,
  input  logic [1:0][1:0]            steps,
  input  logic [1:0][1:0]            phase_fold,
  input  logic [1:0][15:0]           phase_signs,
  input  logic [3:0][15:0]           recode_signs,
  input  logic [1:0][5:0][17:0]      off_re,
  input  logic [1:0][5:0][17:0]      off_im,
  input  logic [1:0][3:0][3:0][19:0] vec_re,
  input  logic [1:0][3:0][3:0][19:0] vec_im,
  output logic [1:0][23:0]           out_x,
  output logic [1:0][23:0]           out_y
);

  issue_t             next_kind;
  logic               next_late;
  logic               next_slot;
  logic               next_second;
  logic               next_high;
  logic               next_imaginary;
  logic               next_cross_last;
  logic [4:0]         ahead_tick;
  issue_t             kind;
  logic               slot;
  logic               conjugate_b22;
  logic [1:0]         step;
  logic               imaginary;
  logic [1:0][23:0]   issue_x;
  logic [1:0][23:0]   issue_y;
  logic [1:0][1:0]    issue_fold;
  logic [1:0][23:0]   plain_x;
  logic [1:0][23:0]   plain_y;
  issue_t             tag_kind [9];
  logic [1:0]         tag_step [7];
  logic [1:0][7:0][1:0] lane_signs;
  logic [23:0]        held_x;
  logic [23:0]        held_y;
  logic [1:0][23:0]   last_x;
  logic [1:0][23:0]   last_y;
  logic [3:0][24:0]   sums;
  logic               combine;
  logic               block;
  logic [1:0]         out_load;

  // issue cycles of the step, decoded a cycle ahead; rows 0 and 2 go to lane 0, rows 1 and 3 to lane 1
  assign ahead_tick = (tick == 5'(HALF_FRAME - 1)) ? 5'd0 : tick + 5'd1;

  always_comb begin
    next_kind = ISSUE_NONE;
    next_late = 1'b0;
    next_second = 1'b0;
    next_high = 1'b0;
    next_imaginary = 1'b0;
    if (at(ahead_tick, ISSUE_CROSS)) begin
      next_kind = ISSUE_A_PHASE;
    end
    for (int n = 0; n < 2; n++) begin
      if (at(ahead_tick, ISSUE_PHASE_1 + n)) begin
        next_kind = ISSUE_V_PHASE_1;
        next_high = n[0];
      end
      if (at(ahead_tick, ISSUE_PHASE_2 + n)) begin
        next_kind = ISSUE_V_PHASE_2;
        next_second = 1'b1;
        next_high = n[0];
      end
      if (at(ahead_tick, ISSUE_BLOCK + n)) begin
        next_kind = ISSUE_A_BLOCK;
        next_late = ISSUE_BLOCK + n >= HALF_FRAME;
        next_imaginary = n[0];
      end
    end
    if (at(ahead_tick, ISSUE_CROSS_LAST)) begin
      next_kind = ISSUE_V_PHASE_2;
      next_second = 1'b1;
    end
    if (at(ahead_tick, ISSUE_CROSS_AGAIN)) begin
      next_kind = ISSUE_A_PHASE_AGAIN;
    end
    for (int n = 0; n < 8; n++) begin
      if (at(ahead_tick, ISSUE_VECTORS + n)) begin
        next_kind = (n < 4) ? ISSUE_V_ANGLE_1 : ISSUE_V_ANGLE_2;
        next_late = ISSUE_VECTORS + n >= HALF_FRAME;
        next_second = n >= 4;
        next_high = n[1];
        next_imaginary = n[0];
      end
    end
    next_cross_last = at(ahead_tick, ISSUE_CROSS_LAST);
    next_slot = ((tick == 5'(HALF_FRAME - 1)) ? !half : half) ^ next_late;
  end

  always_ff @(posedge clk) begin
    kind <= next_kind;
    slot <= next_slot;
    step <= steps[next_slot];
    imaginary <= next_imaginary;
    conjugate_b22 <= next_imaginary && block_conjugate(steps[next_slot], 1'b1, 1'b1);
    combine <= at(ahead_tick, COMBINE) || at(ahead_tick, COMBINE + 1);
    block <= at(ahead_tick, BLOCK_SCALE) || at(ahead_tick, BLOCK_SCALE + 1);
  end

  // lane operands; b21 is held conjugated where the step needs it, and b22 is conjugated by swapping its sum and difference
  always_comb begin
    logic [23:0] b11;
    logic [23:0] b12;
    logic [23:0] b21;
    logic [23:0] b22;
    logic [23:0] plus;
    logic [23:0] minus;

    b11 = a_to_cordic(imaginary ? off_im[slot][block_entry(step, 1'b0, 1'b0)] : off_re[slot][block_entry(step, 1'b0, 1'b0)]);
    b12 = imaginary ? out_y[0] : out_x[0];
    b21 = imaginary ? held_y : held_x;
    b22 = imaginary ? out_y[1] : out_x[1];
    plus = b11 + b22;
    minus = b11 - b22;
    plain_x[0] = conjugate_b22 ? minus : plus;
    plain_y[0] = b21 - b12;
    plain_x[1] = conjugate_b22 ? plus : minus;
    plain_y[1] = b12 + b21;
  end

  // each lane selects its operands with its own copy of the issue controls, because one register cannot drive
  // both lanes' selects within the period; the flow keeps the copies apart
  for (genvar lane = 0; lane < 2; lane++) begin : g_issue
    issue_t     kind_copy;
    logic       slot_copy;
    logic [1:0] step_copy;
    logic       second_copy;
    logic       high_copy;
    logic       imaginary_copy;
    logic       cross_last_copy;
    logic [1:0] row;
    logic [2:0] entry;
    logic [1:0] lane_col_p;
    logic [1:0] lane_col_q;

    always_ff @(posedge clk) begin
      kind_copy <= next_kind;
      slot_copy <= next_slot;
      step_copy <= steps[next_slot];
      second_copy <= next_second;
      high_copy <= next_high;
      imaginary_copy <= next_imaginary;
      cross_last_copy <= next_cross_last;
    end

    assign row = {high_copy, 1'(lane)};
    assign entry = block_entry(step_copy, 1'b1, 1'(lane));
    assign lane_col_p = pair_p(step_copy, second_copy);
    assign lane_col_q = pair_q(step_copy, second_copy);

    always_comb begin
      issue_fold[lane] = 2'b00;
      case (kind_copy)
        ISSUE_A_PHASE: begin
          issue_x[lane] = a_to_cordic(off_re[slot_copy][entry]);
          issue_y[lane] = a_to_cordic(off_im[slot_copy][entry]);
          issue_fold[lane] = phase_fold[0] ^ {1'b0, (lane == 0) ? step_copy == 2'd0 : step_copy != 2'd2};
        end
        ISSUE_V_PHASE_1, ISSUE_V_PHASE_2: begin
          if (cross_last_copy) begin
            issue_x[lane] = a_to_cordic(off_re[slot_copy][block_entry(step_copy, 1'b0, 1'b1)]);
            issue_y[lane] = a_to_cordic(off_im[slot_copy][block_entry(step_copy, 1'b0, 1'b1)]);
          end else begin
            issue_x[lane] = v_to_cordic(vec_re[slot_copy][row][lane_col_q]);
            issue_y[lane] = v_to_cordic(vec_im[slot_copy][row][lane_col_q]);
          end
          issue_fold[lane] = phase_fold[second_copy];
        end
        ISSUE_A_PHASE_AGAIN: begin
          issue_x[lane] = out_x[1];
          issue_y[lane] = out_y[1];
          issue_fold[lane] = phase_fold[1] ^ {1'b0, step_copy == 2'd2};
        end
        default: begin
          issue_x[lane] = v_to_cordic(imaginary_copy ? vec_im[slot_copy][row][lane_col_p] : vec_re[slot_copy][row][lane_col_p]);
          issue_y[lane] = v_to_cordic(imaginary_copy ? vec_im[slot_copy][row][lane_col_q] : vec_re[slot_copy][row][lane_col_q]);
        end
      endcase
    end
  end

  // the first phased cross entry leaves lane 0 before the lane is needed again
  always_ff @(posedge clk) begin
    if (at(tick, HOLD)) begin
      held_x <= out_x[0];
      held_y <= block_conjugate(steps[half], 1'b1, 1'b0) ? -out_y[0] : out_y[0];
    end
  end

  // the kind and step travel with the vectors
  always_ff @(posedge clk) begin
    tag_kind[0] <= kind;
    tag_step[0] <= step;
    for (int j = 1; j < 7; j++) begin
      tag_kind[j] <= tag_kind[j - 1];
      tag_step[j] <= tag_step[j - 1];
    end
    tag_kind[7] <= tag_kind[6];
    tag_kind[8] <= tag_kind[7];
  end

  // the signs of a stage are picked a cycle ahead, as the vector enters the register before it
  function automatic logic [1:0] pick_signs(input issue_t pick_kind, input logic [1:0] pick_step, input int lane,
                                            input int j, input logic [1:0][15:0] phases, input logic [3:0][15:0] recodes);
    logic [1:0] bits;
    logic       inverse;

    inverse = 1'b0;
    case (pick_kind)
      ISSUE_NONE, ISSUE_V_PHASE_1: begin
        bits = phases[0][2 * j +: 2];
      end
      ISSUE_A_PHASE: begin
        bits = phases[0][2 * j +: 2];
        inverse = (lane == 0) ? pick_step == 2'd0 : pick_step != 2'd2;
      end
      ISSUE_V_PHASE_2: begin
        bits = phases[1][2 * j +: 2];
      end
      ISSUE_A_PHASE_AGAIN: begin
        bits = phases[1][2 * j +: 2];
        inverse = pick_step == 2'd2;
      end
      ISSUE_V_ANGLE_1: begin
        bits = recodes[0][2 * j +: 2];
      end
      ISSUE_V_ANGLE_2: begin
        bits = recodes[1][2 * j +: 2];
      end
      ISSUE_A_BLOCK: begin
        bits = (lane == 0) ? recodes[3][2 * j +: 2] : recodes[2][2 * j +: 2];
      end
    endcase
    return bits ^ {2{inverse}};
  endfunction

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_signs[lane][0] <= pick_signs(kind, step, lane, 0, phase_signs, recode_signs);
      for (int j = 1; j < 8; j++) begin
        lane_signs[lane][j] <= pick_signs(tag_kind[j - 1], tag_step[j - 1], lane, j, phase_signs, recode_signs);
      end
    end
  end

  // block round: P of lane 0 meets Q of lane 1, giving b11 b12 b21 b22 of the part
  assign sums[0] = 25'(signed'(last_x[0])) + 25'(signed'(last_x[1]));
  assign sums[1] = 25'(signed'(last_y[1])) - 25'(signed'(last_y[0]));
  assign sums[2] = 25'(signed'(last_y[0])) + 25'(signed'(last_y[1]));
  assign sums[3] = 25'(signed'(last_x[0])) - 25'(signed'(last_x[1]));

  // lane 0 keeps b12 while lane 1 repeats the rotation of b22
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign out_load[lane] = block || (tag_kind[8] != ISSUE_NONE && tag_kind[8] != ISSUE_A_BLOCK
                                      && (tag_kind[8] != ISSUE_A_PHASE_AGAIN || lane == 1));

    cordic_lane u_lane (
      .clk         (clk),
      .issue_x     (issue_x[lane]),
      .issue_y     (issue_y[lane]),
      .issue_fold  (issue_fold[lane]),
      .issue_plain (kind == ISSUE_A_BLOCK),
      .plain_x     (plain_x[lane]),
      .plain_y     (plain_y[lane]),
      .signs       (lane_signs[lane]),
      .combine     (combine),
      .block_x     (sums[2 * lane]),
      .block_y     (sums[2 * lane + 1]),
      .block       (block),
      .out_load    (out_load[lane]),
      .last_x      (last_x[lane]),
      .last_y      (last_y[lane]),
      .out_x       (out_x[lane]),
      .out_y       (out_y[lane])
    );
  end

endmodule
