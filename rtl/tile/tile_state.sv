module tile_state
  import gre_tile_pkg::*;
(
  input  logic                       clk,
  input  logic                       load_valid,
  input  logic                       load_slot,
  input  logic [2:0]                 load_beat,
  input  logic [63:0]                load_data,
  input  logic                       diagonal_write,
  input  logic                       diagonal_slot,
  input  logic [1:0]                 diagonal_p,
  input  logic [1:0]                 diagonal_q,
  input  logic [17:0]                diagonal_p_value,
  input  logic [17:0]                diagonal_q_value,
  input  logic                       block_write,
  input  logic                       block_slot,
  input  logic [1:0]                 block_step,
  input  logic                       block_im,
  input  logic [3:0][17:0]           block_value,
  input  logic                       vector_write,
  input  logic                       vector_slot,
  input  logic                       vector_high,
  input  logic [1:0]                 vector_x_col,
  input  logic                       vector_x_im,
  input  logic [1:0]                 vector_y_col,
  input  logic                       vector_y_im,
  input  logic [1:0][19:0]           vector_x,
  input  logic [1:0][19:0]           vector_y,
  output logic [1:0][37:0]           header,
  output logic [1:0][3:0][17:0]      diag,
  output logic [1:0][5:0][17:0]      off_re,
  output logic [1:0][5:0][17:0]      off_im,
  output logic [1:0][3:0][3:0][19:0] vec_re,
  output logic [1:0][3:0][3:0][19:0] vec_im
);

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic                  load;
    logic [37:0]           slot_header;
    logic [3:0][17:0]      slot_diag;
    logic [5:0][17:0]      slot_re;
    logic [5:0][17:0]      slot_im;
    logic [3:0][3:0][19:0] slot_vec_re;
    logic [3:0][3:0][19:0] slot_vec_im;

    assign load = load_valid && load_slot == s;
    assign header[s] = slot_header;
    assign diag[s] = slot_diag;
    assign off_re[s] = slot_re;
    assign off_im[s] = slot_im;
    assign vec_re[s] = slot_vec_re;
    assign vec_im[s] = slot_vec_im;

    // load: beats 2 to 4 carry two off-diagonal entries each, Q1.15 widens to Q3.15, and V starts as the identity
    always_ff @(posedge clk) begin
      if (load && load_beat == 3'd0) begin
        slot_header <= load_data[37:0];
      end else if (load && load_beat == 3'd1) begin
        for (int i = 0; i < 4; i++) begin
          slot_diag[i] <= 18'(signed'(load_data[16 * i +: 16]));
        end
      end else if (load) begin
        for (int e = 0; e < 6; e++) begin
          if (load_beat == 3'(2 + e / 2)) begin
            slot_re[e] <= 18'(signed'(load_data[32 * (e % 2) +: 16]));
            slot_im[e] <= 18'(signed'(load_data[32 * (e % 2) + 16 +: 16]));
          end
        end
        if (load_beat == 3'd4) begin
          for (int r = 0; r < 4; r++) begin
            for (int c = 0; c < 4; c++) begin
              slot_vec_re[r][c] <= (r == c) ? 20'h4_0000 : 20'h0_0000;
              slot_vec_im[r][c] <= 20'h0_0000;
            end
          end
        end
      end

      // engine write-back; the schedule never writes one slot from two sources in a cycle
      if (diagonal_write && diagonal_slot == s) begin
        slot_diag[diagonal_p] <= diagonal_p_value;
        slot_diag[diagonal_q] <= diagonal_q_value;
        slot_re[entry_index(diagonal_p, diagonal_q)] <= 18'd0;
        slot_im[entry_index(diagonal_p, diagonal_q)] <= 18'd0;
      end

      if (block_write && block_slot == s) begin
        for (int i = 0; i < 4; i++) begin
          if (block_im) begin
            slot_im[block_entry(block_step, i[1], i[0])] <= block_value[i];
          end else begin
            slot_re[block_entry(block_step, i[1], i[0])] <= block_value[i];
          end
        end
      end

      // lane l writes row l, or row l + 2 when vector_high is set
      if (vector_write && vector_slot == s) begin
        for (int lane = 0; lane < 2; lane++) begin
          if (vector_x_im) begin
            slot_vec_im[{vector_high, lane[0]}][vector_x_col] <= vector_x[lane];
          end else begin
            slot_vec_re[{vector_high, lane[0]}][vector_x_col] <= vector_x[lane];
          end
          if (vector_y_im) begin
            slot_vec_im[{vector_high, lane[0]}][vector_y_col] <= vector_y[lane];
          end else begin
            slot_vec_re[{vector_high, lane[0]}][vector_y_col] <= vector_y[lane];
          end
        end
      end
    end
  end

endmodule
