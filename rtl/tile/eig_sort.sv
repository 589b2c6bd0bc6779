module eig_sort (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             done_valid,
  output logic             done_ready,
  input  logic [4*18-1:0]  done_diag,
  input  logic [16*40-1:0] done_vectors,
  input  logic [37:0]      done_header,
  input  logic [2:0]       done_sweeps,
  input  logic             packet_free,
  output logic             packet_valid,
  output logic             packet_last,
  output logic [63:0]      packet_data
);

  logic signed [17:0] diag [4];
  logic        [1:0]  rank [4];
  logic        [3:0]  first;
  logic        [3:0]  second;
  logic        [3:0]  column;
  logic               lower_rows;
  logic               upper_rows;
  logic        [17:0] lambda_first;
  logic        [17:0] lambda_second;
  logic        [19:0] part [4];
  logic        [63:0] vector_beat;
  logic        [63:0] header_beat;
  logic        [2:0]  beat;
  logic               above_01;
  logic               above_02;
  logic               above_03;
  logic               above_12;
  logic               above_13;
  logic               above_23;

  // Q1.18 to Q1.15, round half to even, then saturate
  function automatic logic [15:0] to_q15(input logic [19:0] value);
    logic signed [16:0] truncated;
    logic               increment;
    logic signed [17:0] rounded;
    truncated = value[19:3];
    increment = value[2] && (value[1] || value[0] || value[3]);
    rounded = 18'(truncated) + 18'(increment);
    if (rounded > 18'sd32767) begin
      return 16'h7fff;
    end
    if (rounded < -18'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  // sequence: compare, five beats into the packet buffer, acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
      beat <= 3'd0;
      done_ready <= 1'b0;
    end else if (packet_valid) begin
      packet_valid <= !packet_last;
      beat <= beat + 3'd1;
      done_ready <= packet_last;
    end else begin
      packet_valid <= done_valid && packet_free && !done_ready;
      beat <= 3'd0;
      done_ready <= 1'b0;
    end
  end

  assign packet_last = beat == 3'd4;

  // order: entry i is above entry j if larger, or equal with the lower index
  for (genvar i = 0; i < 4; i++) begin : g_diag
    assign diag[i] = done_diag[i*18 +: 18];
  end

  always_ff @(posedge clk) begin
    above_01 <= diag[0] >= diag[1];
    above_02 <= diag[0] >= diag[2];
    above_03 <= diag[0] >= diag[3];
    above_12 <= diag[1] >= diag[2];
    above_13 <= diag[1] >= diag[3];
    above_23 <= diag[2] >= diag[3];
  end

  assign rank[0] = 2'(!above_01) + 2'(!above_02) + 2'(!above_03);
  assign rank[1] = 2'(above_01) + 2'(!above_12) + 2'(!above_13);
  assign rank[2] = 2'(above_02) + 2'(above_12) + 2'(!above_23);
  assign rank[3] = 2'(above_03) + 2'(above_13) + 2'(above_23);

  for (genvar i = 0; i < 4; i++) begin : g_rank
    assign first[i] = rank[i] == 2'd0;
    assign second[i] = rank[i] == 2'd1;
  end

  // beat 0: eigenvalues and tags
  always_comb begin
    lambda_first = '0;
    lambda_second = '0;
    for (int i = 0; i < 4; i++) begin
      lambda_first |= diag[i] & {18{first[i]}};
      lambda_second |= diag[i] & {18{second[i]}};
    end
  end

  assign header_beat = {3'd0, done_sweeps, done_header[21:0], lambda_second, lambda_first};

  // beats 1 to 4: rows 0-1 then rows 2-3 of the mode 0 column, then of mode 1
  assign column = beat >= 3'd3 ? second : first;
  assign lower_rows = beat == 3'd1 || beat == 3'd3;
  assign upper_rows = !lower_rows;

  always_comb begin
    for (int half = 0; half < 4; half++) begin
      part[half] = '0;
      for (int c = 0; c < 4; c++) begin
        part[half] |= done_vectors[((half/2)*4 + c)*40 + (half%2)*20 +: 20] & {20{column[c] && lower_rows}};
        part[half] |= done_vectors[((half/2 + 2)*4 + c)*40 + (half%2)*20 +: 20] & {20{column[c] && upper_rows}};
      end
    end
  end

  for (genvar half = 0; half < 4; half++) begin : g_round
    assign vector_beat[16*half +: 16] = to_q15(part[half]);
  end

  assign packet_data = beat == 3'd0 ? header_beat : vector_beat;

  // the core holds a finished slot until it is acknowledged
  always @(posedge clk) begin
    if (rst_n && (packet_valid || done_ready)) begin
      done_held: assert (done_valid);
    end
  end

endmodule
