module product_pipe #(
  parameter int A_WIDTH = 17,
  parameter int B_WIDTH = 32
) (
  input  logic                       clk,
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;
  localparam int LEVELS = 8;
  localparam int SEGMENT = 17;
  localparam int STAGES = (WIDTH + SEGMENT - 1) / SEGMENT;

  function automatic int rows_after(int level);
    int rows;
    rows = A_WIDTH;
    for (int l = 0; l < level; l++) begin
      if (rows > 2) begin
        rows = 2 * (rows / 3) + rows % 3;
      end
    end
    return rows;
  endfunction

  // partial products, carry-save reduction to two rows
  logic [WIDTH-1:0] partial [A_WIDTH];

  for (genvar i = 0; i < A_WIDTH; i++) begin : g_partial
    assign partial[i] = {WIDTH{a[i]}} & (WIDTH'(b) << i);
  end

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int ROWS = rows_after(l);
    localparam int GROUPS = (ROWS > 2) ? ROWS / 3 : 0;

    logic [WIDTH-1:0] in_rows [ROWS];
    logic [WIDTH-1:0] out_rows [ROWS - GROUPS];

    if (l == 0) begin : g_first
      assign in_rows = partial;
    end else begin : g_next
      assign in_rows = g_level[l-1].out_rows;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-1:0] majority;

      assign first = in_rows[3*g];
      assign second = in_rows[3*g+1];
      assign third = in_rows[3*g+2];
      assign majority = (first & second) | (first & third) | (second & third);
      assign out_rows[2*g] = first ^ second ^ third;
      assign out_rows[2*g+1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar k = 3 * GROUPS; k < ROWS; k++) begin : g_pass
      assign out_rows[k-GROUPS] = in_rows[k];
    end
  end

  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:0] carry_row;

  always_ff @(posedge clk) begin
    sum_row <= g_level[LEVELS-1].out_rows[0];
    carry_row <= g_level[LEVELS-1].out_rows[1];
  end

  // final addition in 17-bit slices, one slice a cycle
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int LOW = s * SEGMENT;
    localparam int SIZE = (WIDTH - LOW < SEGMENT) ? WIDTH - LOW : SEGMENT;

    logic [WIDTH-1:0] in_sum;
    logic [WIDTH-1:0] in_carry;
    logic [WIDTH-1:0] in_total;
    logic             in_bit;
    logic [SIZE:0]    slice_total;
    logic [WIDTH-1:0] out_sum;
    logic [WIDTH-1:0] out_carry;
    logic [WIDTH-1:0] out_total;
    logic             out_bit;

    if (s == 0) begin : g_first
      assign in_sum = sum_row;
      assign in_carry = carry_row;
      assign in_total = '0;
      assign in_bit = 1'b0;
    end else begin : g_next
      assign in_sum = g_stage[s-1].out_sum;
      assign in_carry = g_stage[s-1].out_carry;
      assign in_total = g_stage[s-1].out_total;
      assign in_bit = g_stage[s-1].out_bit;
    end

    assign slice_total = {1'b0, in_sum[LOW +: SIZE]} + {1'b0, in_carry[LOW +: SIZE]} + (SIZE + 1)'(in_bit);

    always_ff @(posedge clk) begin
      out_sum <= in_sum;
      out_carry <= in_carry;
      out_bit <= slice_total[SIZE];
      out_total <= in_total;
      out_total[LOW +: SIZE] <= slice_total[SIZE-1:0];
    end
  end

  assign product = g_stage[STAGES-1].out_total;

endmodule
