package gre_tile_pkg;

  localparam int MAX_SWEEPS = 6;

  // atan(2^-i) * 2^20, entry i at bits [23*i +: 23]
  localparam logic [15:0][22:0] ATAN = {
    23'd32, 23'd64, 23'd128, 23'd256, 23'd512, 23'd1024, 23'd2048, 23'd4096,
    23'd8192, 23'd16383, 23'd32757, 23'd65451, 23'd130396, 23'd256879, 23'd486170, 23'd823550
  };

  // stored off-diagonal entries
  localparam int E01 = 0;
  localparam int E02 = 1;
  localparam int E03 = 2;
  localparam int E12 = 3;
  localparam int E13 = 4;
  localparam int E23 = 5;

  // frame
  localparam int FRAME = 48;
  localparam int HALF_FRAME = 24;

  // step schedule, in cycles after the state read of the step
  localparam int READ = 0;
  localparam int FOLD = 1;
  localparam int PHASE_VECTOR = 2;
  localparam int SCALE = 9;
  localparam int ANGLE_VECTOR = 10;
  localparam int DIAGONAL = 19;
  localparam int RECODE_LOAD = 19;
  localparam int RECODE = 20;
  localparam int LANE_LATENCY = 9;
  localparam int ISSUE_CROSS = 8;
  localparam int ISSUE_PHASE_1 = 9;
  localparam int ISSUE_PHASE_2 = 11;
  localparam int ISSUE_CROSS_LAST = 13;
  localparam int ISSUE_CROSS_AGAIN = 18;
  localparam int ISSUE_VECTORS = 21;
  localparam int ISSUE_BLOCK = 29;
  localparam int HOLD = ISSUE_CROSS + LANE_LATENCY + 1;
  localparam int WRITE_PHASE = ISSUE_PHASE_1 + LANE_LATENCY + 1;
  localparam int WRITE_VECTORS = ISSUE_VECTORS + LANE_LATENCY + 1;
  localparam int COMBINE = ISSUE_BLOCK + LANE_LATENCY;
  localparam int BLOCK_SCALE = COMBINE + 1;
  localparam int WRITE_BLOCK = BLOCK_SCALE + 1;
  localparam int CONVERGE = WRITE_BLOCK + 2;
  localparam int STEP_END = CONVERGE + 2;

  // what the two lanes take in an issue cycle
  typedef enum logic [2:0] {
    ISSUE_NONE,
    ISSUE_A_PHASE,
    ISSUE_V_PHASE_1,
    ISSUE_V_PHASE_2,
    ISSUE_A_PHASE_AGAIN,
    ISSUE_V_ANGLE_1,
    ISSUE_V_ANGLE_2,
    ISSUE_A_BLOCK
  } issue_t;

  // state entries in the cordic format
  function automatic logic [23:0] a_to_cordic(input logic [17:0] value);
    return {{3{value[17]}}, value, 3'b000};
  endfunction

  function automatic logic [23:0] v_to_cordic(input logic [19:0] value);
    return {{4{value[19]}}, value};
  endfunction

  function automatic logic [17:0] saturate_a(input logic signed [24:0] value);
    return (value > 25'sh1_ffff) ? 18'h1_ffff : (value < -25'sh2_0000) ? 18'h2_0000 : value[17:0];
  endfunction

  function automatic logic [19:0] saturate_v(input logic signed [24:0] value);
    return (value > 25'sh7_ffff) ? 20'h7_ffff : (value < -25'sh8_0000) ? 20'h8_0000 : value[19:0];
  endfunction

  // slot-relative cycle k falls on this tick of the half frame
  function automatic logic at(input logic [4:0] tick, input int cycle);
    return tick == 5'(cycle % HALF_FRAME);
  endfunction

  // pairs of each step: (0,1)(2,3), (0,2)(1,3), (0,3)(1,2)
  function automatic logic [1:0] pair_p(input logic [1:0] step, input logic second);
    return !second ? 2'd0 : (step == 2'd0) ? 2'd2 : 2'd1;
  endfunction

  function automatic logic [1:0] pair_q(input logic [1:0] step, input logic second);
    return !second ? step + 2'd1 : (step == 2'd2) ? 2'd2 : 2'd3;
  endfunction

  // entries are stored in the order (0,1) (0,2) (0,3) (1,2) (1,3) (2,3)
  function automatic logic [2:0] entry_index(input logic [1:0] row, input logic [1:0] col);
    return (row == 2'd0) ? 3'(col) - 3'd1 : (row == 2'd1) ? 3'(col) + 3'd1 : 3'(E23);
  endfunction

  // cross block b11 b12 b21 b22: rows p1, q1 against columns p2, q2, as stored entries
  function automatic logic [2:0] block_entry(input logic [1:0] step, input logic u, input logic w);
    logic [2:0] entry;

    case ({step, u, w})
      4'b0000: entry = 3'(E02);
      4'b0001: entry = 3'(E03);
      4'b0010: entry = 3'(E12);
      4'b0011: entry = 3'(E13);
      4'b0100: entry = 3'(E01);
      4'b0101: entry = 3'(E03);
      4'b0110: entry = 3'(E12);
      4'b0111: entry = 3'(E23);
      4'b1000: entry = 3'(E01);
      4'b1001: entry = 3'(E02);
      4'b1010: entry = 3'(E13);
      default: entry = 3'(E23);
    endcase
    return entry;
  endfunction

  // b21 of steps 1 and 2 and b22 of step 2 lie below the diagonal
  function automatic logic block_conjugate(input logic [1:0] step, input logic u, input logic w);
    return u && (step == 2'd2 || (step == 2'd1 && !w));
  endfunction

endpackage
