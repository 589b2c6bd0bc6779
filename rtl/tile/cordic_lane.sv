module cordic_lane (
  input  logic               clk,
  input  logic signed [23:0] issue_x,
  input  logic signed [23:0] issue_y,
  input  logic [1:0]         issue_fold,
  input  logic               issue_plain,
  input  logic signed [23:0] plain_x,
  input  logic signed [23:0] plain_y,
  input  logic [7:0][1:0]    signs,
  input  logic               combine,
  input  logic signed [24:0] block_x,
  input  logic signed [24:0] block_y,
  input  logic               block,
  input  logic               out_load,
  output logic signed [23:0] last_x,
  output logic signed [23:0] last_y,
  output logic signed [23:0] out_x,
  output logic signed [23:0] out_y
);

  logic signed [23:0] turned_x;
  logic signed [23:0] turned_y;
  logic signed [23:0] stage_x [8];
  logic signed [23:0] stage_y [8];
  logic signed [23:0] middle_x [8];
  logic signed [23:0] middle_y [8];
  logic signed [23:0] rotated_x [8];
  logic signed [23:0] rotated_y [8];
  logic signed [23:0] final_x;
  logic signed [23:0] final_y;
  logic signed [24:0] scale_x;
  logic signed [24:0] scale_y;
  logic signed [23:0] scaled_x;
  logic signed [23:0] scaled_y;

  // quarter turn: 2'b10 clockwise, 2'b11 counterclockwise; plain operands bypass it
  always_comb begin
    case (issue_fold)
      2'b10: begin
        turned_x = issue_y;
        turned_y = -issue_x;
      end
      2'b11: begin
        turned_x = -issue_y;
        turned_y = issue_x;
      end
      default: begin
        turned_x = issue_x;
        turned_y = issue_y;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    stage_x[0] <= issue_plain ? plain_x : turned_x;
    stage_y[0] <= issue_plain ? plain_y : turned_y;
  end

  // two micro-rotations a stage
  for (genvar j = 0; j < 8; j++) begin : g_stage
    micro_rotation #(.SHIFT(2 * j)) u_even (
      .x        (stage_x[j]),
      .y        (stage_y[j]),
      .positive (signs[j][0]),
      .x_out    (middle_x[j]),
      .y_out    (middle_y[j])
    );

    micro_rotation #(.SHIFT(2 * j + 1)) u_odd (
      .x        (middle_x[j]),
      .y        (middle_y[j]),
      .positive (signs[j][1]),
      .x_out    (rotated_x[j]),
      .y_out    (rotated_y[j])
    );
  end

  for (genvar j = 1; j < 8; j++) begin : g_pipe
    always_ff @(posedge clk) begin
      stage_x[j] <= rotated_x[j - 1];
      stage_y[j] <= rotated_y[j - 1];
    end
  end

  // the gain correction has its own copy of the last stage, which takes the cross-block sums in the cycles that carry no lane result
  always_ff @(posedge clk) begin
    final_x <= rotated_x[7];
    final_y <= rotated_y[7];
    scale_x <= combine ? block_x : 25'(rotated_x[7]);
    scale_y <= combine ? block_y : 25'(rotated_y[7]);
  end

  assign last_x = final_x;
  assign last_y = final_y;

  gain_correct u_scale_x (
    .value  (scale_x),
    .block  (block),
    .scaled (scaled_x)
  );

  gain_correct u_scale_y (
    .value  (scale_y),
    .block  (block),
    .scaled (scaled_y)
  );

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_x <= scaled_x;
      out_y <= scaled_y;
    end
  end

endmodule
