module result_collect #(
  parameter int TILE_COLS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [TILE_COLS-1:0]    column_valid,
  input  logic [TILE_COLS-1:0]    column_last,
  input  logic [TILE_COLS*64-1:0] column_data,
  output logic [TILE_COLS-1:0]    column_ready,
  output logic [TILE_COLS-1:0]    credit_return,
  output logic [1:0]              ram_write,
  output logic [7:0]              ram_address,
  output logic [127:0]            ram_data,
  output logic                    result_valid,
  output logic [17:0]             result_lambda0,
  output logic [17:0]             result_lambda1,
  output logic [4:0]              result_exponent,
  output logic                    result_two_layers,
  output logic [4:0]              result_entry,
  output logic [2:0]              result_batch,
  output logic                    written_valid,
  output logic [2:0]              written_batch
);

  logic [1:0]  selected;
  logic        in_packet;
  logic [2:0]  beat;
  logic        accept;
  logic        accept_last;
  logic [63:0] in_data;

  assign accept = column_valid[selected] && column_ready[selected];
  assign accept_last = accept && column_last[selected];
  assign in_data = column_data[selected*64 +: 64];

  // packet arbitration, round robin at packet boundaries
  logic       stay;
  logic [1:0] next_selected;
  logic       next_found;
  logic [2:0] next_try;

  assign stay = (in_packet || accept) && !accept_last;

  always_comb begin
    next_found = 1'b0;
    next_selected = selected;
    for (int offset = 1; offset <= TILE_COLS; offset++) begin
      next_try = {1'b0, selected} + 3'(offset);
      if (next_try >= 3'(TILE_COLS)) begin
        next_try = next_try - 3'(TILE_COLS);
      end
      if (!stay && !next_found && column_valid[next_try[1:0]]) begin
        next_found = 1'b1;
        next_selected = next_try[1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected <= 2'd0;
      in_packet <= 1'b0;
      beat <= 3'd0;
      column_ready <= '0;
    end else begin
      selected <= next_selected;
      for (int c = 0; c < TILE_COLS; c++) begin
        column_ready[c] <= next_selected == 2'(c);
      end
      if (accept) begin
        in_packet <= !accept_last;
        beat <= accept_last ? 3'd0 : beat + 3'd1;
      end
    end
  end

  packet_framing: assert property (@(posedge clk) disable iff (!rst_n) accept |-> (column_last[selected] == (beat == 3'd4)));

  // header beat
  logic header_clk;
  logic header_load;

  assign header_load = accept && (beat == 3'd0);

  clock_gate u_header_gate (
    .clk      (clk),
    .enable   (header_load),
    .scan_en  (scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    result_lambda0 <= in_data[17:0];
    result_lambda1 <= in_data[35:18];
    result_exponent <= in_data[40:36];
    result_two_layers <= in_data[41];
    result_entry <= in_data[46:42];
    result_batch <= in_data[49:47];
    ram_address <= in_data[57:50];
  end

  // eigenvector words, mode 0 from beats 1 and 2, mode 1 from beats 3 and 4
  logic        low_clk;
  logic        high_clk;
  logic        low_load;
  logic        high_load;
  logic [63:0] low_half;
  logic [63:0] high_half;

  assign low_load = accept && ((beat == 3'd1) || (beat == 3'd3));
  assign high_load = accept && ((beat == 3'd2) || (beat == 3'd4));

  clock_gate u_low_gate (
    .clk      (clk),
    .enable   (low_load),
    .scan_en  (scan_en),
    .gated_clk(low_clk)
  );

  clock_gate u_high_gate (
    .clk      (clk),
    .enable   (high_load),
    .scan_en  (scan_en),
    .gated_clk(high_clk)
  );

  always_ff @(posedge low_clk) begin
    low_half <= in_data;
  end

  always_ff @(posedge high_clk) begin
    high_half <= in_data;
  end

  assign ram_data = {high_half, low_half};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_write <= 2'b00;
      result_valid <= 1'b0;
      written_valid <= 1'b0;
      written_batch <= 3'd0;
      credit_return <= '0;
    end else begin
      ram_write[0] <= accept && (beat == 3'd2);
      ram_write[1] <= accept && (beat == 3'd4);
      result_valid <= header_load;
      written_valid <= accept_last;
      written_batch <= result_batch;
      for (int c = 0; c < TILE_COLS; c++) begin
        credit_return[c] <= accept_last && (selected == 2'(c));
      end
    end
  end

endmodule
