module angle_unit
  import gre_tile_pkg::*;
(
  input  logic             clk,
  input  logic [4:0]       tick,
  input  logic [1:0][17:0] pair_re,
  input  logic [1:0][17:0] pair_im,
  input  logic [1:0][17:0] pair_pp,
  input  logic [1:0][17:0] pair_qq,
  output logic [1:0][1:0]  phase_fold,
  output logic [1:0][15:0] phase_signs,
  output logic [3:0][15:0] recode_signs,
  output logic [17:0]      diagonal_p,
  output logic [17:0]      diagonal_q
);

  logic [17:0]        operand_re [2];
  logic [17:0]        operand_im [2];
  logic [17:0]        spread [2];
  logic               ascending [2];
  logic signed [18:0] total [2];

  logic               fold_pair;
  logic signed [23:0] fold_x;
  logic signed [23:0] fold_y;
  logic [1:0]         fold;
  logic signed [23:0] turned_x;
  logic signed [23:0] turned_y;
  logic signed [23:0] start_x;
  logic signed [23:0] start_y;
  logic               angle_start;

  logic signed [23:0] stage_in_x [8];
  logic signed [23:0] stage_in_y [8];
  logic signed [23:0] middle_x [8];
  logic signed [23:0] middle_y [8];
  logic signed [23:0] stage_out_x [8];
  logic signed [23:0] stage_out_y [8];
  logic signed [23:0] stage_x [8];
  logic signed [23:0] stage_y [8];
  logic signed [23:0] final_x;
  logic [7:0][1:0]    positive;
  logic signed [22:0] increment [8];

  logic               scale_pair;
  logic signed [38:0] scale_wide;
  logic signed [38:0] scale_product;
  logic signed [23:0] scaled;

  logic signed [22:0] angle [2];
  logic signed [43:0] radius_wide;
  logic signed [43:0] radius_product;
  logic [21:0]        radius;
  logic signed [22:0] theta_first;
  logic signed [22:0] theta_second;
  logic signed [22:0] recode_start [4];
  logic signed [22:0] recode_angle [4];
  logic [2:0]         recode_index;

  logic               diagonal_pair;
  logic signed [22:0] low;
  logic signed [22:0] high;
  logic signed [21:0] low_half;
  logic signed [21:0] high_half;
  logic [17:0]        low_saturated;
  logic [17:0]        high_saturated;

  // state read
  always_ff @(posedge clk) begin
    if (at(tick, READ)) begin
      for (int pair = 0; pair < 2; pair++) begin
        logic signed [18:0] difference;

        difference = 19'(signed'(pair_qq[pair])) - 19'(signed'(pair_pp[pair]));
        operand_re[pair] <= pair_re[pair];
        operand_im[pair] <= pair_im[pair];
        ascending[pair] <= !difference[18];
        spread[pair] <= difference[18] ? 18'(-difference) : 18'(difference);
        total[pair] <= 19'(signed'(pair_pp[pair])) + 19'(signed'(pair_qq[pair]));
      end
    end
  end

  // quadrant fold of a_pq, pair 1 then pair 2
  assign fold_pair = at(tick, FOLD + 1);
  assign fold_x = a_to_cordic(operand_re[fold_pair]);
  assign fold_y = a_to_cordic(operand_im[fold_pair]);
  assign fold = {fold_x[23], fold_y[23]};

  always_comb begin
    case (fold)
      2'b10: begin
        turned_x = fold_y;
        turned_y = -fold_x;
      end
      2'b11: begin
        turned_x = -fold_y;
        turned_y = fold_x;
      end
      default: begin
        turned_x = fold_x;
        turned_y = fold_y;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    start_x <= turned_x;
    start_y <= turned_y;
    if (at(tick, FOLD)) begin
      phase_fold[0] <= fold;
    end
    if (at(tick, FOLD + 1)) begin
      phase_fold[1] <= fold;
    end
  end

  // vectoring pipeline: two phase vectors, then the two angle vectors on (K|d|/2, K|a_pq|)
  always_ff @(posedge clk) begin
    angle_start <= at(tick, ANGLE_VECTOR - 1) || at(tick, ANGLE_VECTOR);
    scale_pair <= at(tick, SCALE);
  end

  assign stage_in_x[0] = angle_start ? scaled : start_x;
  assign stage_in_y[0] = angle_start ? final_x : start_y;

  for (genvar j = 0; j < 8; j++) begin : g_stage
    if (j > 0) begin : g_input
      assign stage_in_x[j] = stage_x[j];
      assign stage_in_y[j] = stage_y[j];
    end

    assign positive[j][0] = stage_in_y[j][23];
    assign positive[j][1] = middle_y[j][23];

    micro_rotation #(.SHIFT(2 * j)) u_even (
      .x        (stage_in_x[j]),
      .y        (stage_in_y[j]),
      .positive (positive[j][0]),
      .x_out    (middle_x[j]),
      .y_out    (middle_y[j])
    );

    micro_rotation #(.SHIFT(2 * j + 1)) u_odd (
      .x        (middle_x[j]),
      .y        (middle_y[j]),
      .positive (positive[j][1]),
      .x_out    (stage_out_x[j]),
      .y_out    (stage_out_y[j])
    );

    always_comb begin
      case (positive[j])
        2'b00: increment[j] = ATAN[2 * j] + ATAN[2 * j + 1];
        2'b01: increment[j] = ATAN[2 * j + 1] - ATAN[2 * j];
        2'b10: increment[j] = ATAN[2 * j] - ATAN[2 * j + 1];
        default: increment[j] = -(ATAN[2 * j] + ATAN[2 * j + 1]);
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 1; j < 8; j++) begin
      stage_x[j] <= stage_out_x[j - 1];
      stage_y[j] <= stage_out_y[j - 1];
    end
    final_x <= stage_out_x[7];
  end

  // direction signs of the phases, two a cycle as they are found
  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      if (at(tick, PHASE_VECTOR + j)) begin
        phase_signs[0][2 * j +: 2] <= positive[j];
      end
      if (at(tick, PHASE_VECTOR + j + 1)) begin
        phase_signs[1][2 * j +: 2] <= positive[j];
      end
    end
  end

  // K|d|/2 = |d| * 1726753 / 2^18, rounded half to even
  assign scale_wide = 39'(spread[scale_pair]);
  assign scale_product = (scale_wide <<< 21) - (scale_wide <<< 19) + (scale_wide <<< 17) + (scale_wide <<< 15)
                       - (scale_wide <<< 13) - (scale_wide <<< 11) + (scale_wide <<< 8) + (scale_wide <<< 5)
                       + scale_wide + 39'sh2_0000;

  always_ff @(posedge clk) begin
    scaled <= 24'({scale_product[38:19], scale_product[18] && scale_product[17:0] != 18'd0});
  end

  // angle paths follow their vectors one stage apart and restart with each vector
  always_ff @(posedge clk) begin
    angle[0] <= (at(tick, ANGLE_VECTOR) ? 23'sd0 : angle[0]) + increment[3'(tick - 5'(ANGLE_VECTOR))];
    angle[1] <= (at(tick, ANGLE_VECTOR + 1) ? 23'sd0 : angle[1]) + increment[3'(tick - 5'(ANGLE_VECTOR + 1))];
  end

  // r = M2 * 386669 / 2^22, rounded half to even, pair 1 then pair 2
  assign radius_wide = 44'(final_x);
  assign radius_product = (radius_wide <<< 19) - (radius_wide <<< 17) - (radius_wide <<< 13) + (radius_wide <<< 11)
                        - (radius_wide <<< 9) + (radius_wide <<< 7) - (radius_wide <<< 4) - (radius_wide <<< 2)
                        + radius_wide + 44'sh20_0000;

  // theta = (sign(d) * 2theta) >>> 1
  assign theta_second = (ascending[1] ? angle[1] : -angle[1]) >>> 1;

  always_ff @(posedge clk) begin
    radius <= {radius_product[43:23], radius_product[22] && radius_product[21:0] != 22'd0};
    theta_first <= (ascending[0] ? angle[0] : -angle[0]) >>> 1;
  end

  // recoding of theta1, theta2, theta1 + theta2 and theta1 - theta2, two signs a cycle
  assign recode_start[0] = theta_first;
  assign recode_start[1] = theta_second;
  assign recode_start[2] = theta_first + theta_second;
  assign recode_start[3] = theta_first - theta_second;
  assign recode_index = 3'(tick - 5'(RECODE));

  for (genvar n = 0; n < 4; n++) begin : g_recode
    logic               first;
    logic               second;
    logic signed [22:0] middle;
    logic signed [22:0] next;

    assign first = !recode_angle[n][22];
    assign middle = first ? recode_angle[n] - ATAN[2 * recode_index] : recode_angle[n] + ATAN[2 * recode_index];
    assign second = !middle[22];
    assign next = second ? middle - ATAN[2 * recode_index + 1] : middle + ATAN[2 * recode_index + 1];

    always_ff @(posedge clk) begin
      recode_angle[n] <= at(tick, RECODE_LOAD) ? recode_start[n] : next;
      for (int m = 0; m < 8; m++) begin
        if (at(tick, RECODE + m)) begin
          recode_signs[n][2 * m +: 2] <= {second, first};
        end
      end
    end
  end

  // closed-form diagonal, (total -+ r) / 2 rounded half to even
  assign diagonal_pair = at(tick, DIAGONAL + 1);
  assign low = 23'(total[diagonal_pair]) - 23'(radius) + 23'sd1;
  assign high = 23'(total[diagonal_pair]) + 23'(radius) + 23'sd1;
  assign low_half = {low[22:2], low[1] && low[0]};
  assign high_half = {high[22:2], high[1] && high[0]};
  assign low_saturated = saturate_a(25'(low_half));
  assign high_saturated = saturate_a(25'(high_half));
  assign diagonal_p = ascending[diagonal_pair] ? low_saturated : high_saturated;
  assign diagonal_q = ascending[diagonal_pair] ? high_saturated : low_saturated;

endmodule
