module tile_core
  import gre_tile_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  output logic [1:0]         slot_free,
  input  logic               load_valid,
  input  logic               load_slot,
  input  logic [2:0]         load_beat,
  input  logic [63:0]        load_data,
  output logic               done_valid,
  output logic               done_slot,
  input  logic               done_ready,
  output logic [4*18-1:0]    done_diag,
  output logic [16*2*20-1:0] done_vectors,
  output logic [37:0]        done_header,
  output logic [2:0]         done_sweeps
);

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_QUEUED,
    SLOT_RUN,
    SLOT_DONE
  } mode_t;

  logic [4:0]                 tick;
  logic                       half;
  logic                       late;
  mode_t                      mode [2];
  logic [1:0][1:0]            step;
  logic [2:0]                 sweeps [2];
  logic [5:0]                 cycle [2];
  logic [1:0]                 running;
  logic [1:0]                 finish;
  logic                       older;
  logic                       converged;

  logic [1:0][37:0]           header;
  logic [1:0][3:0][17:0]      diag;
  logic [1:0][5:0][17:0]      off_re;
  logic [1:0][5:0][17:0]      off_im;
  logic [1:0][3:0][3:0][19:0] vec_re;
  logic [1:0][3:0][3:0][19:0] vec_im;

  logic [1:0][17:0]           pair_re;
  logic [1:0][17:0]           pair_im;
  logic [1:0][17:0]           pair_pp;
  logic [1:0][17:0]           pair_qq;
  logic [1:0][1:0]            phase_fold;
  logic [1:0][15:0]           phase_signs;
  logic [3:0][15:0]           recode_signs;
  logic [17:0]                diagonal_p_value;
  logic [17:0]                diagonal_q_value;
  logic [1:0][23:0]           out_x;
  logic [1:0][23:0]           out_y;

  logic                       diagonal_write;
  logic                       diagonal_second;
  logic [1:0]                 diagonal_p;
  logic [1:0]                 diagonal_q;
  logic                       block_write;
  logic                       block_im;
  logic [3:0][17:0]           block_value;
  logic                       vector_write;
  logic                       vector_slot;
  logic                       vector_high;
  logic [1:0]                 vector_x_col;
  logic                       vector_x_im;
  logic [1:0]                 vector_y_col;
  logic                       vector_y_im;
  logic [1:0][19:0]           vector_x;
  logic [1:0][19:0]           vector_y;
  logic [3:0][17:0]           check_re;
  logic [3:0][17:0]           check_im;

  // frame: slot 0 reads its state at tick 0 of half 0, slot 1 at tick 0 of half 1
  always_ff @(posedge clk) begin
    if (rst) begin
      tick <= 5'd0;
      half <= 1'b0;
    end else if (tick == 5'(HALF_FRAME - 1)) begin
      tick <= 5'd0;
      half <= !half;
    end else begin
      tick <= tick + 5'd1;
    end
  end

  // events at cycle 24 and later of a step belong to the slot of the other half
  assign late = !half;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic load_last;
    logic frame_end;
    logic step_end;
    logic taken;

    assign cycle[s] = (half == s) ? 6'(tick) : 6'(tick) + 6'(HALF_FRAME);
    assign running[s] = mode[s] == SLOT_RUN;
    assign slot_free[s] = mode[s] == SLOT_FREE;
    assign load_last = load_valid && load_slot == s && load_beat == 3'd4;
    assign frame_end = cycle[s] == 6'(FRAME - 1);
    assign step_end = running[s] && cycle[s] == 6'(STEP_END);
    assign finish[s] = step_end && step[s] == 2'd2 && (converged || sweeps[s] == 3'(MAX_SWEEPS - 1));
    assign taken = done_valid && done_ready && done_slot == s;

    always_ff @(posedge clk) begin
      if (rst) begin
        mode[s] <= SLOT_FREE;
      end else begin
        case (mode[s])
          SLOT_FREE: begin
            if (load_last) begin
              mode[s] <= SLOT_QUEUED;
            end
          end
          SLOT_QUEUED: begin
            if (frame_end) begin
              mode[s] <= SLOT_RUN;
            end
          end
          SLOT_RUN: begin
            if (finish[s]) begin
              mode[s] <= SLOT_DONE;
            end
          end
          default: begin
            if (taken) begin
              mode[s] <= SLOT_FREE;
            end
          end
        endcase
      end
    end

    // step and sweep count
    always_ff @(posedge clk) begin
      if (load_last) begin
        step[s] <= 2'd0;
        sweeps[s] <= 3'd0;
      end else if (step_end) begin
        if (step[s] == 2'd2) begin
          step[s] <= 2'd0;
          sweeps[s] <= sweeps[s] + 3'd1;
        end else begin
          step[s] <= step[s] + 2'd1;
        end
      end
    end
  end

  // the slot that finished first is offered first
  always_ff @(posedge clk) begin
    if (rst) begin
      older <= 1'b0;
    end else if (finish[0]) begin
      older <= mode[1] == SLOT_DONE;
    end else if (finish[1]) begin
      older <= mode[0] != SLOT_DONE;
    end
  end

  assign done_valid = mode[0] == SLOT_DONE || mode[1] == SLOT_DONE;
  assign done_slot = (mode[0] == SLOT_DONE && mode[1] == SLOT_DONE) ? older : mode[1] == SLOT_DONE;
  assign done_diag = diag[done_slot];
  assign done_header = header[done_slot];
  assign done_sweeps = sweeps[done_slot];

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        done_vectors[(r * 4 + c) * 40 +: 40] = {vec_im[done_slot][r][c], vec_re[done_slot][r][c]};
      end
    end
  end

  // state read of the angle unit
  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      logic [1:0] p;
      logic [1:0] q;

      p = pair_p(step[half], pair[0]);
      q = pair_q(step[half], pair[0]);
      pair_re[pair] = off_re[half][entry_index(p, q)];
      pair_im[pair] = off_im[half][entry_index(p, q)];
      pair_pp[pair] = diag[half][p];
      pair_qq[pair] = diag[half][q];
    end
  end

  // closed-form diagonal and zeroed pair entry, pair 1 then pair 2
  assign diagonal_second = at(tick, DIAGONAL + 1);
  assign diagonal_write = (at(tick, DIAGONAL) || diagonal_second) && running[half];
  assign diagonal_p = pair_p(step[half], diagonal_second);
  assign diagonal_q = pair_q(step[half], diagonal_second);

  // eigenvector write-back: phased columns q1 then q2, then the rotated pairs, rows 0 and 1 before 2 and 3
  logic [4:0] ahead_tick;
  logic       ahead_half;
  logic       next_vector_found;
  logic       next_vector_write;
  logic       next_vector_slot;
  logic       next_vector_high;
  logic [1:0] next_vector_x_col;
  logic       next_vector_x_im;
  logic [1:0] next_vector_y_col;
  logic       next_vector_y_im;

  assign ahead_tick = (tick == 5'(HALF_FRAME - 1)) ? 5'd0 : tick + 5'd1;
  assign ahead_half = (tick == 5'(HALF_FRAME - 1)) ? !half : half;

  always_comb begin
    logic       phase;
    logic       second;
    logic       imaginary;
    logic [1:0] slot_step;

    next_vector_found = 1'b0;
    phase = 1'b0;
    second = 1'b0;
    imaginary = 1'b0;
    next_vector_high = 1'b0;
    next_vector_slot = ahead_half;
    for (int n = 0; n < 4; n++) begin
      if (at(ahead_tick, WRITE_PHASE + n)) begin
        next_vector_found = 1'b1;
        phase = 1'b1;
        second = n[1];
        next_vector_high = n[0];
        next_vector_slot = ahead_half ^ (WRITE_PHASE + n >= HALF_FRAME);
      end
    end
    for (int n = 0; n < 8; n++) begin
      if (at(ahead_tick, WRITE_VECTORS + n)) begin
        next_vector_found = 1'b1;
        second = n >= 4;
        imaginary = n[0];
        next_vector_high = n[1];
        next_vector_slot = ahead_half ^ (WRITE_VECTORS + n >= HALF_FRAME);
      end
    end
    slot_step = step[next_vector_slot];
    next_vector_write = next_vector_found && running[next_vector_slot];
    next_vector_x_col = phase ? pair_q(slot_step, second) : pair_p(slot_step, second);
    next_vector_y_col = pair_q(slot_step, second);
    next_vector_x_im = !phase && imaginary;
    next_vector_y_im = phase || imaginary;
  end

  // the write-back controls are registered a cycle ahead, since their decode fans out to every vector entry;
  // step and mode never change between the cycle before a write and the write itself
  always_ff @(posedge clk) begin
    if (rst) begin
      vector_write <= 1'b0;
    end else begin
      vector_write <= next_vector_write;
    end
    vector_slot <= next_vector_slot;
    vector_high <= next_vector_high;
    vector_x_col <= next_vector_x_col;
    vector_x_im <= next_vector_x_im;
    vector_y_col <= next_vector_y_col;
    vector_y_im <= next_vector_y_im;
  end

`ifndef SYNTHESIS
  logic       vector_due;
  logic [1:0] due_step;
  logic       due_running;

  always_ff @(posedge clk) begin
    vector_due <= !rst && next_vector_found;
    due_step <= step[next_vector_slot];
    due_running <= running[next_vector_slot];
  end

  write_decode_ahead: assert property (@(posedge clk) disable iff (rst)
    vector_due |-> due_running == running[vector_slot] && (!due_running || due_step == step[vector_slot]));
`endif

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      vector_x[lane] = saturate_v(25'(signed'(out_x[lane])));
      vector_y[lane] = saturate_v(25'(signed'(out_y[lane])));
    end
  end

  // cross block write-back, re parts then im parts: lane 0 holds b11 and b12, lane 1 b21 and b22
  assign block_write = (at(tick, WRITE_BLOCK) || at(tick, WRITE_BLOCK + 1)) && running[late];
  assign block_im = at(tick, WRITE_BLOCK + 1);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic signed [24:0] value;
      logic [17:0]        direct;
      logic [17:0]        negated;

      value = i[0] ? 25'(signed'(out_y[i / 2])) : 25'(signed'(out_x[i / 2]));
      direct = saturate_a(value);
      negated = saturate_a(-value);
      block_value[i] = (block_im && block_conjugate(step[late], i[1], i[0])) ? negated : direct;
    end
  end

  // convergence of the slot that wrote its cross block; the pair entries of step 2 are zero, so the cross entries decide
  assign check_re = {off_re[late][E23], off_re[late][E13], off_re[late][E02], off_re[late][E01]};
  assign check_im = {off_im[late][E23], off_im[late][E13], off_im[late][E02], off_im[late][E01]};

  tile_state u_state (
    .clk              (clk),
    .load_valid       (load_valid),
    .load_slot        (load_slot),
    .load_beat        (load_beat),
    .load_data        (load_data),
    .diagonal_write   (diagonal_write),
    .diagonal_slot    (half),
    .diagonal_p       (diagonal_p),
    .diagonal_q       (diagonal_q),
    .diagonal_p_value (diagonal_p_value),
    .diagonal_q_value (diagonal_q_value),
    .block_write      (block_write),
    .block_slot       (late),
    .block_step       (step[late]),
    .block_im         (block_im),
    .block_value      (block_value),
    .vector_write     (vector_write),
    .vector_slot      (vector_slot),
    .vector_high      (vector_high),
    .vector_x_col     (vector_x_col),
    .vector_x_im      (vector_x_im),
    .vector_y_col     (vector_y_col),
    .vector_y_im      (vector_y_im),
    .vector_x         (vector_x),
    .vector_y         (vector_y),
    .header           (header),
    .diag             (diag),
    .off_re           (off_re),
    .off_im           (off_im),
    .vec_re           (vec_re),
    .vec_im           (vec_im)
  );

  angle_unit u_angle (
    .clk          (clk),
    .tick         (tick),
    .pair_re      (pair_re),
    .pair_im      (pair_im),
    .pair_pp      (pair_pp),
    .pair_qq      (pair_qq),
    .phase_fold   (phase_fold),
    .phase_signs  (phase_signs),
    .recode_signs (recode_signs),
    .diagonal_p   (diagonal_p_value),
    .diagonal_q   (diagonal_q_value)
  );

  rotation_unit u_rotation (
    .clk          (clk),
    .tick         (tick),
    .half         (half),
    .steps        (step),
    .phase_fold   (phase_fold),
    .phase_signs  (phase_signs),
    .recode_signs (recode_signs),
    .off_re       (off_re),
    .off_im       (off_im),
    .vec_re       (vec_re),
    .vec_im       (vec_im),
    .out_x        (out_x),
    .out_y        (out_y)
  );

  converge_check u_converge (
    .clk       (clk),
    .entry_re  (check_re),
    .entry_im  (check_im),
    .threshold (header[late][37:22]),
    .converged (converged)
  );

  // a step must be written back before its slot reads the next one, and no unit serves both slots at once
  logic [1:0] step_open;
  logic [1:0] step_read;
  logic [1:0] claim_vectoring;
  logic [1:0] claim_phase_1;
  logic [1:0] claim_phase_2;
  logic [1:0] claim_recode;
  logic [1:0] claim_issue;
  logic [1:0] claim_hold;
  logic [1:0] claim_block;
  logic [1:0] claim_converge;

  // a lane picks the signs of its last stage seven cycles after the issue
  localparam int LAST_PICK = LANE_LATENCY - 2;

  function automatic logic in_window(input logic [5:0] value, input int first, input int last);
    return int'(value) >= first && int'(value) <= last;
  endfunction

  for (genvar s = 0; s < 2; s++) begin : g_check
    assign step_read[s] = running[s] && cycle[s] == 6'(READ);
    assign claim_vectoring[s] = running[s] && in_window(cycle[s], FOLD, DIAGONAL + 1);
    assign claim_phase_1[s] = running[s] && in_window(cycle[s], FOLD, ISSUE_PHASE_1 + 1 + LAST_PICK);
    assign claim_phase_2[s] = running[s] && in_window(cycle[s], FOLD + 1, ISSUE_CROSS_AGAIN + LAST_PICK);
    assign claim_recode[s] = running[s] && in_window(cycle[s], RECODE_LOAD, ISSUE_BLOCK + 1 + LAST_PICK);
    assign claim_issue[s] = running[s] && (in_window(cycle[s], ISSUE_CROSS, ISSUE_CROSS_LAST)
                            || cycle[s] == 6'(ISSUE_CROSS_AGAIN) || in_window(cycle[s], ISSUE_VECTORS, ISSUE_BLOCK + 2));
    assign claim_hold[s] = running[s] && in_window(cycle[s], HOLD, ISSUE_BLOCK + 1);
    assign claim_block[s] = running[s] && in_window(cycle[s], COMBINE, WRITE_BLOCK + 1);
    assign claim_converge[s] = running[s] && in_window(cycle[s], CONVERGE, STEP_END);

    always_ff @(posedge clk) begin
      if (rst) begin
        step_open[s] <= 1'b0;
      end else if (step_read[s]) begin
        step_open[s] <= 1'b1;
      end else if (block_write && block_im && late == s) begin
        step_open[s] <= 1'b0;
      end
    end

    assert property (@(posedge clk) disable iff (rst) step_read[s] |-> !step_open[s]);
  end

  assert property (@(posedge clk) disable iff (rst) !(claim_vectoring[0] && claim_vectoring[1]));
  assert property (@(posedge clk) disable iff (rst) !(claim_phase_1[0] && claim_phase_1[1]));
  assert property (@(posedge clk) disable iff (rst) !(claim_phase_2[0] && claim_phase_2[1]));
  assert property (@(posedge clk) disable iff (rst) !(claim_recode[0] && claim_recode[1]));
  assert property (@(posedge clk) disable iff (rst) !(claim_issue[0] && claim_issue[1]));
  assert property (@(posedge clk) disable iff (rst) !(claim_hold[0] && claim_hold[1]));
  assert property (@(posedge clk) disable iff (rst) !(claim_block[0] && claim_block[1]));
  assert property (@(posedge clk) disable iff (rst) !(claim_converge[0] && claim_converge[1]));
  assert property (@(posedge clk) disable iff (rst) load_valid |-> slot_free[load_slot]);

endmodule
