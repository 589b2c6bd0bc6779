module sinr_rate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start_valid,
  input  logic [2:0]  start_batch,
  input  logic [31:0] power_noise0,
  input  logic [31:0] power_noise1,
  input  logic        result_valid,
  input  logic [17:0] result_lambda0,
  input  logic [17:0] result_lambda1,
  input  logic [4:0]  result_exponent,
  input  logic        result_two_layers,
  input  logic [4:0]  result_entry,
  input  logic [2:0]  result_batch,
  output logic        rate_valid,
  output logic [4:0]  rate_entry,
  output logic [12:0] user_rate
);

  // log2(1 + j/32) in Q.12, rounded, found by repeated squaring of a 60-bit fraction
  function automatic logic [12:0] segment_log(int j);
    logic [127:0] value;
    logic [31:0]  result;
    value = (128'd32 + 128'(j)) << 55;
    result = 32'd0;
    for (int bit_index = 23; bit_index >= 0; bit_index--) begin
      value = (value * value) >> 60;
      if (value >= (128'd2 << 60)) begin
        value = value >> 1;
        result[bit_index] = 1'b1;
      end
    end
    if (j == 32) begin
      result = 32'h0100_0000;
    end
    return 13'((result + 32'h800) >> 12);
  endfunction

  function automatic logic [32*12-1:0] base_table();
    logic [32*12-1:0] table_bits;
    for (int j = 0; j < 32; j++) begin
      table_bits[j*12 +: 12] = 12'(segment_log(j));
    end
    return table_bits;
  endfunction

  function automatic logic [32*8-1:0] step_table();
    logic [32*8-1:0] table_bits;
    for (int j = 0; j < 32; j++) begin
      table_bits[j*8 +: 8] = 8'(segment_log(j + 1) - segment_log(j));
    end
    return table_bits;
  endfunction

  localparam logic [32*12-1:0] RATE_BASE = base_table();
  localparam logic [32*8-1:0] RATE_STEP = step_table();

  // configuration of each batch number
  logic [7:0][31:0] batch_power_noise0;
  logic [7:0][31:0] batch_power_noise1;

  for (genvar b = 0; b < 8; b++) begin : g_batch
    logic        row_clk;
    logic [31:0] row_power_noise0;
    logic [31:0] row_power_noise1;

    clock_gate u_row_gate (
      .clk      (clk),
      .enable   (start_valid && (start_batch == 3'(b))),
      .scan_en  (scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_power_noise0 <= power_noise0;
      row_power_noise1 <= power_noise1;
    end

    assign batch_power_noise0[b] = row_power_noise0;
    assign batch_power_noise1[b] = row_power_noise1;
  end

  // issue layer 0, then layer 1 in the next cycle
  logic        second_layer;
  logic        issue_valid;
  logic [17:0] issue_lambda;

  assign issue_valid = result_valid || second_layer;
  assign issue_lambda = second_layer ? result_lambda1 : result_lambda0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_layer <= 1'b0;
    end else begin
      second_layer <= result_valid;
    end
  end

  // stage a: clamp and operands
  logic        a_valid;
  logic        a_layer;
  logic        a_two_layers;
  logic [4:0]  a_entry;
  logic [16:0] a_lambda;
  logic [31:0] a_power_noise;
  logic [5:0]  a_shift;

  always_ff @(posedge clk) begin
    a_layer <= second_layer;
    a_two_layers <= result_two_layers;
    a_entry <= result_entry;
    a_lambda <= issue_lambda[17] ? 17'd0 : issue_lambda[16:0];
    a_power_noise <= second_layer ? batch_power_noise1[result_batch] : batch_power_noise0[result_batch];
    a_shift <= 6'd18 - {result_exponent[4], result_exponent};
  end

  // product with 35 fraction bits, four cycles after stage a
  localparam int PRODUCT_LATENCY = 4;

  logic [PRODUCT_LATENCY-1:0] product_layer;
  logic [PRODUCT_LATENCY-1:0] product_two_layers;
  logic [4:0]                 product_entry [PRODUCT_LATENCY];
  logic [5:0]                 product_shift [PRODUCT_LATENCY];
  logic                       c_layer;
  logic                       c_two_layers;
  logic [4:0]                 c_entry;
  logic [5:0]                 c_shift;
  logic [48:0]                c_product;

  product_pipe #(
    .A_WIDTH(17),
    .B_WIDTH(32)
  ) u_product (
    .clk    (clk),
    .a      (a_lambda),
    .b      (a_power_noise),
    .product(c_product)
  );

  always_ff @(posedge clk) begin
    product_layer <= {product_layer[PRODUCT_LATENCY-2:0], a_layer};
    product_two_layers <= {product_two_layers[PRODUCT_LATENCY-2:0], a_two_layers};
    product_entry[0] <= a_entry;
    product_shift[0] <= a_shift;
    for (int i = 1; i < PRODUCT_LATENCY; i++) begin
      product_entry[i] <= product_entry[i-1];
      product_shift[i] <= product_shift[i-1];
    end
  end

  assign c_layer = product_layer[PRODUCT_LATENCY-1];
  assign c_two_layers = product_two_layers[PRODUCT_LATENCY-1];
  assign c_entry = product_entry[PRODUCT_LATENCY-1];
  assign c_shift = product_shift[PRODUCT_LATENCY-1];

  // stage d: shift to Q8.16 with guard and sticky bits
  logic        d_valid;
  logic        d_layer;
  logic        d_two_layers;
  logic [4:0]  d_entry;
  logic [23:0] d_quotient;
  logic        d_over;
  logic        d_guard;
  logic        d_sticky;
  logic [48:0] shifted;
  logic [48:0] sticky_mask;

  assign shifted = c_product >> c_shift;
  assign sticky_mask = (49'd1 << c_shift) - 49'd1;

  always_ff @(posedge clk) begin
    d_layer <= c_layer;
    d_two_layers <= c_two_layers;
    d_entry <= c_entry;
    d_quotient <= shifted[24:1];
    d_over <= shifted[48:25] != 24'd0;
    d_guard <= shifted[0];
    d_sticky <= (c_product & sticky_mask) != 49'd0;
  end

  // stage e: round half to even, saturate, add one
  logic        e_valid;
  logic        e_layer;
  logic        e_two_layers;
  logic [4:0]  e_entry;
  logic [24:0] e_level;
  logic [24:0] rounded;
  logic [23:0] sinr;

  assign rounded = {1'b0, d_quotient} + 25'(d_guard && (d_sticky || d_quotient[0]));
  assign sinr = (d_over || rounded[24]) ? 24'hff_ffff : rounded[23:0];

  always_ff @(posedge clk) begin
    e_layer <= d_layer;
    e_two_layers <= d_two_layers;
    e_entry <= d_entry;
    e_level <= {1'b0, sinr} + 25'h1_0000;
  end

  // stage f: leading one and segment
  logic        f_valid;
  logic        f_layer;
  logic        f_two_layers;
  logic [4:0]  f_entry;
  logic        f_capped;
  logic [2:0]  f_octave;
  logic [4:0]  f_segment;
  logic [10:0] f_offset;
  logic [2:0]  octave;
  logic [23:0] normalized;

  always_comb begin
    octave = 3'd0;
    for (int i = 1; i < 8; i++) begin
      if (e_level[16 + i]) begin
        octave = 3'(i);
      end
    end
  end

  assign normalized = e_level[23:0] << (3'd7 - octave);

  always_ff @(posedge clk) begin
    f_layer <= e_layer;
    f_two_layers <= e_two_layers;
    f_entry <= e_entry;
    f_capped <= e_level[24];
    f_octave <= octave;
    f_segment <= normalized[22:18];
    f_offset <= normalized[17:7];
  end

  // stage g: table and interpolation
  logic        g_valid;
  logic        g_layer;
  logic        g_two_layers;
  logic [4:0]  g_entry;
  logic        g_capped;
  logic [14:0] g_base;
  logic [7:0]  g_fraction;
  logic [11:0] segment_base;
  logic [7:0]  segment_step;
  logic [18:0] interpolation;

  assign segment_base = RATE_BASE[f_segment*12 +: 12];
  assign segment_step = RATE_STEP[f_segment*8 +: 8];
  assign interpolation = segment_step * f_offset;

  always_ff @(posedge clk) begin
    g_layer <= f_layer;
    g_two_layers <= f_two_layers;
    g_entry <= f_entry;
    g_capped <= f_capped;
    g_base <= {f_octave, 12'd0} + {3'd0, segment_base};
    g_fraction <= interpolation[18:11];
  end

  // stage h: Q4.8 rate, capped at 8.0
  logic        h_valid;
  logic        h_layer;
  logic        h_two_layers;
  logic [4:0]  h_entry;
  logic [11:0] h_rate;
  logic [14:0] rate_q12;
  logic [11:0] rate_rounded;

  assign rate_q12 = g_base + {7'd0, g_fraction};
  assign rate_rounded = rate_q12[14:4] + 11'((rate_q12[3] && ((rate_q12[2:0] != 3'd0) || rate_q12[4])));

  always_ff @(posedge clk) begin
    h_layer <= g_layer;
    h_two_layers <= g_two_layers;
    h_entry <= g_entry;
    h_rate <= (g_capped || (rate_rounded > 12'd2048)) ? 12'd2048 : rate_rounded;
  end

  // user rate
  logic [11:0] first_rate;

  always_ff @(posedge clk) begin
    if (!h_layer) begin
      first_rate <= h_rate;
    end
  end

  always_ff @(posedge clk) begin
    if (h_valid && h_layer) begin
      rate_entry <= h_entry;
      user_rate <= {1'b0, first_rate} + (h_two_layers ? {1'b0, h_rate} : 13'd0);
    end
  end

  // valid bits
  logic [PRODUCT_LATENCY-1:0] product_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      product_valid <= '0;
      d_valid <= 1'b0;
      e_valid <= 1'b0;
      f_valid <= 1'b0;
      g_valid <= 1'b0;
      h_valid <= 1'b0;
      rate_valid <= 1'b0;
    end else begin
      a_valid <= issue_valid;
      product_valid <= {product_valid[PRODUCT_LATENCY-2:0], a_valid};
      d_valid <= product_valid[PRODUCT_LATENCY-1];
      e_valid <= d_valid;
      f_valid <= e_valid;
      g_valid <= f_valid;
      h_valid <= g_valid;
      rate_valid <= h_valid && h_layer;
    end
  end

endmodule
