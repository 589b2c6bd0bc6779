module gre_tile_tb;

  localparam int MAX_MATRICES = 1024;
  localparam int BEATS = 5;
  localparam int FRAME_CYCLES = 48;
  localparam int STEPS_PER_SWEEP = 3;
  localparam int MAX_SWEEPS = 6;
  localparam int SLOTS = 2;
  localparam int LOAD_FRAMES = 2;
  localparam int CHAIN_CYCLES = 24;
  localparam int BUSY_WINDOW = 40;
  localparam int OWN_SLOTS = 128;
  localparam int RESET_CYCLES = 20;
  localparam int STALL_LIMIT = 6000;
  localparam longint CYCLE_LIMIT = 400000;
  localparam int ERROR_PRINT_LIMIT = 40;
  localparam logic [63:0] UNREAD = 64'hdead_0bad_dead_0bad;

  localparam int TAKE = 0;
  localparam int FORWARD = 1;
  localparam int EITHER = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_BUDGET = 3;
  localparam int READY_PAUSE = 4;

  localparam int PAUSE_CYCLES = 10;
  localparam int NO_SOURCE = -1;

  typedef struct packed {
    logic        valid;
    logic        last;
    logic        header;
    logic        keep;
    logic [15:0] matrix;
    logic [7:0]  slot;
    logic [63:0] data;
  } beat_t;

  // run selection
  string test_name = "random";
  string case_name = "";
  real period_ns = 1.0;
  logic [31:0] seed = 32'h2545_f491;

  // ports
  logic clk = 1'b0;
  logic rst_in_n = 1'b1;
  logic rst_out_n;
  logic scan_en_in = 1'b0;
  logic scan_en_out;
  int   scan_settle = 0;
  logic [1:0] scan_up_in = '0;
  logic [1:0] scan_up_out;
  logic [1:0] scan_dn_in = '0;
  logic [1:0] scan_dn_out;
  logic [129:0] pt_in = '0;
  logic [129:0] pt_out;
  logic cov_in_valid = 1'b0;
  logic cov_in_last = 1'b0;
  logic [63:0] cov_in_data = '0;
  logic cov_out_valid;
  logic cov_out_last;
  logic [63:0] cov_out_data;
  logic res_in_valid = 1'b0;
  logic res_in_last = 1'b0;
  logic [63:0] res_in_data = '0;
  logic res_in_ready;
  logic res_out_valid;
  logic res_out_last;
  logic [63:0] res_out_data;
  logic res_out_ready = 1'b0;

  gre_tile dut (
    .clk           (clk),
    .pt_in         (pt_in),
    .pt_out        (pt_out),
    .cov_in_valid  (cov_in_valid),
    .cov_in_last   (cov_in_last),
    .cov_in_data   (cov_in_data),
    .res_out_valid (res_out_valid),
    .res_out_last  (res_out_last),
    .res_out_data  (res_out_data),
    .res_out_ready (res_out_ready),
    .rst_in_n      (rst_in_n),
    .scan_en_in    (scan_en_in),
    .scan_up_in    (scan_up_in),
    .scan_dn_out   (scan_dn_out),
    .cov_out_valid (cov_out_valid),
    .cov_out_last  (cov_out_last),
    .cov_out_data  (cov_out_data),
    .res_in_valid  (res_in_valid),
    .res_in_last   (res_in_last),
    .res_in_data   (res_in_data),
    .res_in_ready  (res_in_ready),
    .rst_out_n     (rst_out_n),
    .scan_en_out   (scan_en_out),
    .scan_up_out   (scan_up_out),
    .scan_dn_in    (scan_dn_in)
  );

  // case vectors
  logic [31:0] case_size [0:0];
  logic [63:0] case_in [0:BEATS*MAX_MATRICES-1];
  logic [63:0] case_out [0:BEATS*MAX_MATRICES-1];
  int matrices = 0;

  // bench state
  longint cycle = 0;
  int samples = 0;
  int errors = 0;
  event sampled;
  int reset_left = RESET_CYCLES;
  int resets = 0;
  int ready_mode = READY_ALWAYS;
  int stall_left = 0;
  int ready_budget = 0;
  int pause_left = 0;
  bit latency_check = 1'b0;
  bit upstream_on = 1'b0;
  bit keep_streaming = 1'b0;
  event stream_start;
  event scenario_start;
  bit scenario_done = 1'b0;
  bit streaming = 1'b0;
  int stream_gap = 0;
  int stream_upstream = 0;

  beat_t cov_queue [$];
  beat_t up_queue [$];
  logic [63:0] up_expect [$];
  longint up_arrival [$];
  int pending [$];
  int own_order [$];

  int slot_matrix [0:OWN_SLOTS-1];
  bit slot_keep [0:OWN_SLOTS-1];
  longint slot_start [0:OWN_SLOTS-1];
  int next_slot = 0;
  int sent_slot = 0;
  int outstanding = 0;
  int unclassified = 0;
  int processed [0:MAX_MATRICES-1];
  int results = 0;
  int forwarded = 0;
  int taken = 0;
  int upstream_sent = 0;
  int upstream_seen = 0;
  longint last_progress = 0;

  // input packet now on cov_in
  beat_t in_packet = '0;
  int in_expect = TAKE;
  longint in_cycle = 0;
  int in_beat = 0;
  bit in_forwarding = 1'b0;
  bit in_known = 1'b0;
  bit in_counted = 1'b0;

  // values seen at the previous sample, as the first edge leaves them with the reset low
  logic prev_rst = 1'b0;
  logic tile_rst = 1'b0;
  logic [129:0] prev_pt = '0;
  logic prev_in_valid = 1'b0;
  logic prev_in_last = 1'b0;
  logic [63:0] prev_in_data = '0;
  bit prev_in_header = 1'b0;
  bit skip_forward = 1'b0;

  // result packet on res_out
  int out_beat = 0;
  int out_source = 0;
  int out_matrix = -1;
  int out_slot = 0;
  logic [63:0] out_expect [0:BEATS-1];
  bit hold_pending = 1'b0;
  logic hold_last = 1'b0;
  logic [63:0] hold_data = '0;
  bit up_moved = 1'b0;
  int up_beats_in = 0;

  // merge order at res_out
  int last_source = NO_SOURCE;
  bit prev_out_valid = 1'b0;
  bit prev_out_moved = 1'b0;

  // latency per sweep count
  longint latency_min [1:MAX_SWEEPS];
  longint latency_max [1:MAX_SWEEPS];
  int latency_seen [1:MAX_SWEEPS];

  function automatic int unsigned draw(int unsigned range);
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return (range == 0) ? 0 : seed % range;
  endfunction

  function automatic void error(string message);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT) $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == ERROR_PRINT_LIMIT) $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endfunction

  // case files
  task automatic load_case();
    string base;
    base = {"tests/cases/tile/", case_name};
    case_size[0] = '0;
    for (int i = 0; i < BEATS * MAX_MATRICES; i++) begin
      case_in[i] = UNREAD;
      case_out[i] = UNREAD;
    end
    $readmemh({base, ".n.hex"}, case_size);
    matrices = int'(case_size[0]);
    if (matrices < 1 || matrices > MAX_MATRICES) begin
      error($sformatf("case %s: %0d matrices in %s.n.hex", case_name, matrices, base));
      finish_run();
    end
    $readmemh({base, ".in.hex"}, case_in, 0, BEATS * matrices - 1);
    $readmemh({base, ".out.hex"}, case_out, 0, BEATS * matrices - 1);
    if (case_in[BEATS * matrices - 1] === UNREAD || case_out[BEATS * matrices - 1] === UNREAD) begin
      error($sformatf("case %s: fewer than %0d lines in the .in.hex or .out.hex file", case_name, BEATS * matrices));
      finish_run();
    end
    for (int m = 0; m < matrices; m++) begin
      int sweeps;
      sweeps = int'(case_out[BEATS * m][60:58]);
      if (sweeps < 1 || sweeps > MAX_SWEEPS) begin
        error($sformatf("case %s: matrix %0d expects %0d sweeps", case_name, m, sweeps));
      end
    end
    $display("case %s: %0d matrices", case_name, matrices);
  endtask

  function automatic logic [63:0] expected_beat(int matrix, int slot, int beat);
    logic [63:0] word;
    word = case_out[BEATS * matrix + beat];
    if (beat == 0) word[57:50] = slot[7:0];
    return word;
  endfunction

  // packets into the queues
  function automatic void send(int matrix, bit keep);
    beat_t beat;
    int slot;
    slot = next_slot;
    while (slot_matrix[slot] >= 0) slot = (slot + 1) % OWN_SLOTS;
    next_slot = (slot + 1) % OWN_SLOTS;
    sent_slot = slot;
    for (int b = 0; b < BEATS; b++) begin
      beat = '0;
      beat.valid = 1'b1;
      beat.last = (b == BEATS - 1);
      beat.header = (b == 0);
      beat.keep = keep;
      beat.matrix = 16'(matrix);
      beat.slot = slot[7:0];
      beat.data = case_in[BEATS * matrix + b];
      if (b == 0) beat.data[21:14] = slot[7:0];
      cov_queue.push_back(beat);
    end
    unclassified++;
  endfunction

  function automatic void idle_cov(int cycles);
    for (int i = 0; i < cycles; i++) cov_queue.push_back('0);
  endfunction

  function automatic void send_upstream();
    beat_t beat;
    logic [63:0] word;
    for (int b = 0; b < BEATS; b++) begin
      if (b > 0 && draw(5) == 0) up_queue.push_back('0);
      word = {draw(32'hffff_ffff), draw(32'hffff_ffff)};
      if (b == 0) begin
        word[63:61] = '0;
        word[57:50] = 8'(OWN_SLOTS + upstream_sent % OWN_SLOTS);
      end
      beat = '0;
      beat.valid = 1'b1;
      beat.last = (b == BEATS - 1);
      beat.header = (b == 0);
      beat.data = word;
      up_queue.push_back(beat);
      up_expect.push_back(word);
    end
    upstream_sent++;
  endfunction

  function automatic int expectation();
    int recent;
    recent = 0;
    for (int s = 0; s < OWN_SLOTS; s++) begin
      if (slot_matrix[s] >= 0 && cycle - slot_start[s] < BUSY_WINDOW) recent++;
    end
    if (outstanding < SLOTS) return TAKE;
    if (recent >= SLOTS) return FORWARD;
    return EITHER;
  endfunction

  // reset entry drops everything in flight
  function automatic void enter_reset();
    resets++;
    for (int s = 0; s < OWN_SLOTS; s++) begin
      if (slot_matrix[s] >= 0 && slot_keep[s]) pending.push_front(slot_matrix[s]);
      slot_matrix[s] = -1;
    end
    foreach (cov_queue[i]) begin
      if (cov_queue[i].header && cov_queue[i].keep) pending.push_front(int'(cov_queue[i].matrix));
    end
    if (in_known && !in_counted && in_packet.keep) pending.push_front(int'(in_packet.matrix));
    cov_queue.delete();
    up_queue.delete();
    up_expect.delete();
    up_arrival.delete();
    own_order.delete();
    last_source = NO_SOURCE;
    outstanding = 0;
    unclassified = 0;
    in_known = 1'b0;
    in_beat = BEATS;
    out_beat = 0;
    hold_pending = 1'b0;
    up_moved = 1'b0;
    up_beats_in = 0;
    skip_forward = 1'b1;
  endfunction

  // drivers, at the falling edge
  function automatic void drive_reset();
    if (reset_left > 0) begin
      if (rst_in_n) enter_reset();
      rst_in_n = 1'b0;
      reset_left--;
    end else begin
      rst_in_n = 1'b1;
    end
  endfunction

  function automatic void drive_cov();
    beat_t beat;
    cov_in_valid = 1'b0;
    cov_in_last = 1'b0;
    if (!rst_in_n || !prev_rst || cov_queue.size() == 0) return;
    beat = cov_queue.pop_front();
    if (!beat.valid) return;
    cov_in_valid = 1'b1;
    cov_in_last = beat.last;
    cov_in_data = beat.data;
    if (beat.header) begin
      in_packet = beat;
      in_expect = expectation();
      in_cycle = cycle;
      in_beat = 0;
      in_known = 1'b1;
      in_counted = 1'b0;
    end
    in_beat++;
  endfunction

  function automatic void drive_upstream();
    if (up_moved) begin
      void'(up_queue.pop_front());
      up_moved = 1'b0;
    end
    res_in_valid = 1'b0;
    if (!rst_in_n || !rst_out_n || up_queue.size() == 0) return;
    if (!up_queue[0].valid) begin
      void'(up_queue.pop_front());
      return;
    end
    res_in_valid = 1'b1;
    res_in_last = up_queue[0].last;
    res_in_data = up_queue[0].data;
  endfunction

  function automatic void drive_ready();
    if (!rst_in_n || !prev_rst) begin
      res_out_ready = 1'b0;
    end else if (ready_mode == READY_ALWAYS) begin
      res_out_ready = 1'b1;
    end else if (ready_mode == READY_LOW) begin
      res_out_ready = 1'b0;
    end else if (ready_mode == READY_BUDGET) begin
      res_out_ready = ready_budget > 0;
    end else if (ready_mode == READY_PAUSE) begin
      res_out_ready = pause_left == 0;
      if (pause_left > 0) pause_left--;
    end else if (stall_left > 0) begin
      stall_left--;
      res_out_ready = 1'b0;
    end else if (draw(300) == 0) begin
      stall_left = 20 + draw(180);
      res_out_ready = 1'b0;
    end else begin
      res_out_ready = draw(4) != 0;
    end
  endfunction

  function automatic void drive_pass_through();
    pt_in = {draw(4), draw(32'hffff_ffff), draw(32'hffff_ffff), draw(32'hffff_ffff), draw(32'hffff_ffff)};
  endfunction

  // checks, just before the rising edge
  // a high scan enable shifts the chains of a scan netlist, so the registered outputs are not judged until they
  // have loaded again, while the reset stage is outside the chains and is judged in every cycle
  function automatic void check_pins();
    if (scan_en_out !== scan_en_in) error($sformatf("scan_en_out %b with scan_en_in %b", scan_en_out, scan_en_in));
    if (rst_out_n !== (rst_in_n && prev_rst)) begin
      error($sformatf("rst_out_n %b with rst_in_n %b now and %b one cycle before", rst_out_n, rst_in_n, prev_rst));
    end
    if (scan_settle > 0) scan_settle--;
    if (scan_en_in) scan_settle = 2;
    if (scan_settle > 0) return;
    if (pt_out !== prev_pt) error($sformatf("pt_out %h, expected pt_in of one cycle before %h", pt_out, prev_pt));
    if (!tile_rst) begin
      if (cov_out_valid !== 1'b0) error("cov_out_valid high in reset");
      if (res_out_valid !== 1'b0) error("res_out_valid high in reset");
      if (res_in_ready !== 1'b0) error("res_in_ready high in reset");
    end
  endfunction

  function automatic void classify(bit moved_on);
    unclassified--;
    in_counted = 1'b1;
    if (moved_on) begin
      forwarded++;
      if (in_expect == TAKE) begin
        error($sformatf("packet with slot %0d forwarded although the tile had %0d of %0d slots busy", in_packet.slot, outstanding, SLOTS));
      end
      if (in_packet.keep) pending.push_back(int'(in_packet.matrix));
    end else begin
      taken++;
      if (in_expect == FORWARD) begin
        error($sformatf("packet with slot %0d taken although both slots were busy", in_packet.slot));
      end
      slot_matrix[in_packet.slot] = int'(in_packet.matrix);
      slot_keep[in_packet.slot] = in_packet.keep;
      slot_start[in_packet.slot] = in_cycle;
      outstanding++;
    end
    last_progress = cycle;
  endfunction

  function automatic void check_forward();
    if (samples < 3 || !tile_rst || skip_forward) begin
      skip_forward = 1'b0;
      return;
    end
    if (prev_in_valid) begin
      if (prev_in_header && in_known) begin
        in_forwarding = (cov_out_valid === 1'b1);
        classify(in_forwarding);
      end
      if (in_forwarding) begin
        if (cov_out_valid !== 1'b1 || cov_out_last !== prev_in_last || cov_out_data !== prev_in_data) begin
          error($sformatf("forwarded beat: cov_out valid %b last %b data %h, expected last %b data %h",
                          cov_out_valid, cov_out_last, cov_out_data, prev_in_last, prev_in_data));
        end
      end else if (cov_out_valid !== 1'b0) begin
        error("cov_out_valid high while the tile takes the packet");
      end
    end else if (cov_out_valid !== 1'b0) begin
      error("cov_out_valid high without an input beat one cycle before");
    end
  endfunction

  function automatic void start_result(logic [63:0] word);
    int slot;
    slot = int'(word[57:50]);
    out_matrix = -1;
    out_slot = slot;
    if (slot >= OWN_SLOTS) begin
      out_source = 1;
      if (up_expect.size() < BEATS) begin
        out_source = 2;
        error($sformatf("result packet with upstream slot %0d, but no upstream packet is due: %h", slot, word));
        return;
      end
      for (int b = 0; b < BEATS; b++) out_expect[b] = up_expect[b];
    end else if (slot_matrix[slot] < 0) begin
      out_source = 2;
      error($sformatf("result packet for slot %0d, which holds no matrix: %h", slot, word));
    end else begin
      out_source = 0;
      out_matrix = slot_matrix[slot];
      for (int b = 0; b < BEATS; b++) out_expect[b] = expected_beat(out_matrix, slot, b);
      check_latency(out_matrix, slot);
      if (own_order.size() > 0) begin
        if (own_order[0] != slot) error($sformatf("result of slot %0d left before that of slot %0d, which finished first", slot, own_order[0]));
        void'(own_order.pop_front());
      end
    end
  endfunction

  // every step takes at most one frame, and loading and unloading take at most a frame each
  function automatic longint latency_bound(int sweeps);
    return FRAME_CYCLES * (STEPS_PER_SWEEP * sweeps + LOAD_FRAMES) + CHAIN_CYCLES;
  endfunction

  function automatic void check_latency(int matrix, int slot);
    int sweeps;
    longint latency;
    longint bound;
    if (!latency_check) return;
    sweeps = int'(case_out[BEATS * matrix][60:58]);
    if (sweeps < 1 || sweeps > MAX_SWEEPS) return;
    latency = cycle - slot_start[slot];
    bound = latency_bound(sweeps);
    if (latency > bound) begin
      error($sformatf("matrix %0d (%0d sweeps) took %0d cycles, bound %0d", matrix, sweeps, latency, bound));
    end
    if (latency_seen[sweeps] == 0 || latency < latency_min[sweeps]) latency_min[sweeps] = latency;
    if (latency_seen[sweeps] == 0 || latency > latency_max[sweeps]) latency_max[sweeps] = latency;
    latency_seen[sweeps]++;
  endfunction

  function automatic void end_result();
    if (out_source == 0) begin
      slot_matrix[out_slot] = -1;
      outstanding--;
      processed[out_matrix]++;
      results++;
    end else if (out_source == 1) begin
      for (int b = 0; b < BEATS; b++) void'(up_expect.pop_front());
      if (up_arrival.size() > 0) void'(up_arrival.pop_front());
      upstream_seen++;
    end
    last_progress = cycle;
  endfunction

  function automatic void watch_results();
    if (hold_pending) begin
      if (res_out_valid !== 1'b1 || res_out_last !== hold_last || res_out_data !== hold_data) begin
        error($sformatf("res_out changed while stalled: valid %b last %b data %h, held last %b data %h",
                        res_out_valid, res_out_last, res_out_data, hold_last, hold_data));
      end
    end
    hold_pending = rst_in_n && prev_rst && res_out_valid === 1'b1 && res_out_ready === 1'b0;
    hold_last = res_out_last;
    hold_data = res_out_data;
    if (!rst_in_n || samples < 2 || res_out_valid !== 1'b1 || res_out_ready !== 1'b1) return;
    if (out_beat == 0) start_result(res_out_data);
    if (out_source != 2 && res_out_data !== out_expect[out_beat]) begin
      if (out_source == 0) begin
        error($sformatf("matrix %0d slot %0d beat %0d: got %h, expected %h", out_matrix, out_slot, out_beat, res_out_data, out_expect[out_beat]));
      end else begin
        error($sformatf("upstream packet %0d beat %0d: got %h, expected %h", upstream_seen, out_beat, res_out_data, out_expect[out_beat]));
      end
    end
    if (res_out_last !== (out_beat == BEATS - 1)) begin
      error($sformatf("res_out_last %b on beat %0d of a packet", res_out_last, out_beat));
    end
    if (ready_budget > 0) ready_budget--;
    if (ready_mode == READY_PAUSE && out_source == 0 && out_beat == BEATS - 2) pause_left = PAUSE_CYCLES;
    out_beat++;
    if (out_beat == BEATS) begin
      end_result();
      out_beat = 0;
    end
  endfunction

  function automatic void watch_upstream();
    if (!rst_in_n || res_in_valid !== 1'b1 || res_in_ready !== 1'b1) return;
    if (up_beats_in % BEATS == 0) up_arrival.push_back(cycle);
    up_moved = 1'b1;
    up_beats_in++;
  endfunction

  // after an own packet, an upstream header that was in the skid buffer at the decision goes next
  function automatic void check_merge();
    bit fresh;
    int source;
    fresh = res_out_valid === 1'b1 && (!prev_out_valid || prev_out_moved);
    prev_out_valid = res_out_valid === 1'b1;
    prev_out_moved = res_out_valid === 1'b1 && res_out_ready === 1'b1;
    if (!rst_in_n || !tile_rst || samples < 2) begin
      last_source = NO_SOURCE;
      return;
    end
    if (!fresh || out_beat != 0) return;
    source = int'(res_out_data[57:50]) >= OWN_SLOTS ? 1 : 0;
    if (last_source == 0 && source == 0 && up_arrival.size() > 0 && up_arrival[0] <= cycle - 2) begin
      error($sformatf("own packet with slot %0d went first, although the previous packet was own and an upstream packet waited since cycle %0d",
                      res_out_data[57:50], up_arrival[0]));
    end
    last_source = source;
  endfunction

  // the tile is in reset at an edge when rst_in_n is low at that edge or at the edge before
  function automatic void remember();
    tile_rst = rst_in_n && prev_rst;
    prev_rst = rst_in_n;
    prev_pt = pt_in;
    prev_in_valid = cov_in_valid;
    prev_in_last = cov_in_last;
    prev_in_data = cov_in_data;
    prev_in_header = cov_in_valid && in_known && in_beat == 1;
    samples++;
  endfunction

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // the reset falls before the first rising edge, so that its asynchronous clear acts on any start state
  initial #0.1 rst_in_n = 1'b0;

  // one bench cycle: drive after the falling edge, sample a quarter period before the rising edge
  always @(negedge clk) begin
    cycle = cycle + 1;
    drive_reset();
    drive_cov();
    drive_upstream();
    drive_ready();
    drive_pass_through();
    #(period_ns / 4.0);
    check_pins();
    check_forward();
    check_merge();
    watch_results();
    watch_upstream();
    remember();
    if (cycle > CYCLE_LIMIT) begin
      error($sformatf("watchdog: run still going after %0d cycles, %0d matrices pending, %0d in the tile, %0d packets unclassified, %0d upstream beats due",
                      CYCLE_LIMIT, pending.size(), outstanding, unclassified, up_expect.size()));
      finish_run();
    end
    if ((outstanding > 0 || up_expect.size() > 0) && cycle - last_progress > STALL_LIMIT) begin
      error($sformatf("watchdog: no result for %0d cycles, %0d matrices and %0d upstream packets outstanding",
                      STALL_LIMIT, outstanding, up_expect.size() / BEATS));
      finish_run();
    end
    -> sampled;
  end

  // scenario helpers
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(sampled);
  endtask

  task automatic wait_idle();
    while (outstanding > 0 || unclassified > 0 || cov_queue.size() > 0 || up_expect.size() > 0) @(sampled);
  endtask

  task automatic request_reset(int cycles);
    reset_left = cycles;
    @(sampled);
  endtask

  task automatic keep_upstream_busy(int total);
    if (upstream_on && upstream_sent < total && up_queue.size() < 2 * BEATS) begin
      for (int i = draw(4) == 0 ? draw(30) : 0; i > 0; i--) up_queue.push_back('0);
      send_upstream();
    end
  endtask

  // send every pending matrix, keeping both slots busy
  task automatic stream(int gap_range, int upstream_total);
    int gap;
    int refill;
    gap = 0;
    refill = 0;
    while (keep_streaming || pending.size() > 0 || outstanding > 0 || unclassified > 0 || up_expect.size() > 0
           || upstream_sent < upstream_total) begin
      @(sampled);
      keep_upstream_busy(keep_streaming ? upstream_sent + 1 : upstream_total);
      if (keep_streaming && pending.size() == 0) begin
        pending.push_back(refill);
        refill = (refill + 1) % matrices;
      end
      if (pending.size() > 0 && outstanding + unclassified < SLOTS && reset_left == 0 && rst_in_n) begin
        if (gap > 0) begin
          gap--;
        end else begin
          send(pending.pop_front(), 1'b1);
          gap = draw(gap_range + 1);
        end
      end
    end
  endtask

  // one process sends the packets, so that its code exists once
  initial begin
    forever begin
      @(stream_start);
      stream(stream_gap, stream_upstream);
      streaming = 1'b0;
    end
  end

  task automatic run_stream(int gap_range, int upstream_total, bit wait_end);
    stream_gap = gap_range;
    stream_upstream = upstream_total;
    streaming = 1'b1;
    -> stream_start;
    if (wait_end) wait (!streaming);
  endtask

  task automatic queue_all();
    for (int m = 0; m < matrices; m++) pending.push_back(m);
  endtask

  // a third packet with both slots busy leaves at cov_out
  task automatic forward_test();
    int filler;
    int results_before;
    filler = 0;
    for (int round = 0; round < 6; round++) begin
      wait_idle();
      wait_cycles(1 + draw(4));
      send(pending.size() > 0 ? pending.pop_front() : draw(matrices), 1'b1);
      send(pending.size() > 0 ? pending.pop_front() : draw(matrices), 1'b1);
      for (int extra = 0; extra <= round % 3; extra++) begin
        idle_cov(draw(4));
        send(filler, 1'b0);
        filler = (filler + 1) % matrices;
      end
      wait_cycles(50 + draw(250));
      if (outstanding == SLOTS) begin
        send(filler, 1'b0);
        filler = (filler + 1) % matrices;
      end
      results_before = results;
      while (results == results_before && outstanding > 0) @(sampled);
      send(pending.size() > 0 ? pending.pop_front() : draw(matrices), 1'b1);
    end
    run_stream(0, 0, 1'b1);
  endtask

  // reset in mid traffic: during an input packet, an output packet, an upstream packet, and for one cycle
  task automatic reset_test();
    int start;
    int length;
    longint limit;
    bit found;
    queue_all();
    keep_streaming = 1'b1;
    run_stream(20, 0, 1'b0);
    for (int round = 0; round < 4; round++) begin
      wait_cycles(300 + draw(300));
      limit = cycle + STALL_LIMIT;
      found = 1'b0;
      while (!found && cycle < limit) begin
        @(sampled);
        case (round)
          0: found = cov_in_valid && in_beat == 3;
          1: found = out_beat == 2;
          2: found = res_in_valid && up_beats_in % BEATS == 2;
          default: found = outstanding == SLOTS;
        endcase
      end
      if (!found) error($sformatf("reset %0d: the traffic it should interrupt never came", round + 1));
      start = resets;
      case (round)
        0: length = 12;
        1: length = 50;
        2: length = 5;
        default: length = 1;
      endcase
      request_reset(length);
      if (resets != start + 1) error("reset request did not take effect");
      send(pending.size() > 0 ? pending.pop_front() : draw(matrices), 1'b1);
      $display("reset %0d of %0d cycles at cycle %0d, first packet after it has slot %0d", resets, length, cycle, cov_queue[0].slot);
    end
    keep_streaming = 1'b0;
    wait (!streaming);
  endtask

  function automatic int matrix_with(int sweeps, int skip);
    int left;
    left = skip;
    for (int m = 0; m < matrices; m++) begin
      if (int'(case_out[BEATS * m][60:58]) == sweeps) begin
        if (left == 0) return m;
        left--;
      end
    end
    error($sformatf("case %s has fewer than %0d matrices of %0d sweeps", case_name, skip + 1, sweeps));
    return 0;
  endfunction

  function automatic int matrices_with(int sweeps);
    int count;
    count = 0;
    for (int m = 0; m < matrices; m++) count += int'(case_out[BEATS * m][60:58]) == sweeps ? 1 : 0;
    return count;
  endfunction

  // a packet sent while a slot is free must be taken
  task automatic send_taken(int matrix, output int slot, output longint start);
    int forwarded_before;
    forwarded_before = forwarded;
    send(matrix, 1'b1);
    slot = sent_slot;
    while (unclassified > 0) @(sampled);
    start = cycle;
    if (forwarded != forwarded_before) error($sformatf("packet with slot %0d forwarded although a slot was free", slot));
  endtask

  task automatic wait_until(longint when);
    while (cycle < when) @(sampled);
  endtask

  // both slots finish while the result buffer is full, then leave in the order in which they finished
  task automatic hold_test();
    int slots [3];
    longint starts [3];
    ready_mode = READY_LOW;
    send_taken(matrix_with(MAX_SWEEPS, 0), slots[0], starts[0]);
    wait_cycles(8);
    send_taken(matrix_with(1, 0), slots[1], starts[1]);
    wait_until(starts[1] + latency_bound(1));
    send_taken(matrix_with(1, 1), slots[2], starts[2]);
    for (int i = 0; i < 3; i++) send_upstream();
    wait_until(starts[0] + latency_bound(MAX_SWEEPS));
    own_order = '{slots[1], slots[2], slots[0]};
    ready_mode = READY_PAUSE;
    wait_idle();
    if (own_order.size() != 0) error("results of the hold scenario missing");
  endtask

  // a slot that stays done while the other slot runs a whole matrix is still offered first
  task automatic reorder_test();
    int slots [4];
    longint starts [4];
    int results_before;
    ready_mode = READY_LOW;
    send_taken(matrix_with(1, 2), slots[0], starts[0]);
    wait_cycles(8);
    send_taken(matrix_with(MAX_SWEEPS, 1), slots[1], starts[1]);
    wait_until(starts[0] + latency_bound(1));
    send_taken(matrix_with(1, 3), slots[2], starts[2]);
    wait_until(starts[1] + latency_bound(MAX_SWEEPS));
    results_before = results;
    ready_budget = BEATS;
    ready_mode = READY_BUDGET;
    while (results == results_before) @(sampled);
    wait_cycles(20);
    send_taken(matrix_with(1, 4), slots[3], starts[3]);
    wait_until(starts[3] + latency_bound(1));
    own_order = '{slots[2], slots[1], slots[3]};
    ready_mode = READY_ALWAYS;
    wait_idle();
    if (own_order.size() != 0) error("results of the reorder scenario missing");
  endtask

  // two packets into an idle tile, the first header 0 to 47 cycles after the last result, so loads meet every cycle of both frames
  task automatic phase_test();
    int slot;
    longint start;
    int short_count;
    short_count = matrices_with(1);
    for (int offset = 0; offset < FRAME_CYCLES; offset++) begin
      wait_idle();
      wait_cycles(offset);
      send_taken(matrix_with(1, (2 * offset) % short_count), slot, start);
      send_taken(matrix_with(1, (2 * offset + 1) % short_count), slot, start);
    end
  endtask

  // the long scenarios run in processes of their own, which keeps each generated process small
  initial begin
    @(scenario_start);
    if (test_name == "hold" || test_name == "reorder" || test_name == "phases") begin
      case (test_name)
        "hold": hold_test();
        "reorder": reorder_test();
        default: phase_test();
      endcase

      // then the whole case with merge traffic
      ready_mode = READY_RANDOM;
      upstream_on = 1'b1;
      queue_all();
      run_stream(0, upstream_sent + 20, 1'b1);
      scenario_done = 1'b1;
    end
  end

  initial begin
    @(scenario_start);
    if (test_name == "forward") begin
      forward_test();
      scenario_done = 1'b1;
    end
  end

  initial begin
    @(scenario_start);
    if (test_name == "reset") begin
      reset_test();
      scenario_done = 1'b1;
    end
  end

  task automatic print_latency();
    for (int s = 1; s <= MAX_SWEEPS; s++) begin
      if (latency_seen[s] > 0) begin
        $display("latency %0d sweeps: %0d to %0d cycles over %0d matrices, bound %0d", s, latency_min[s], latency_max[s],
                 latency_seen[s], latency_bound(s));
      end
    end
    for (int s = 1; s <= MAX_SWEEPS; s++) begin
      for (int r = 1; r < s; r++) begin
        if (latency_seen[s] > 0 && latency_seen[r] > 0
            && latency_max[s] - latency_min[r] > FRAME_CYCLES * STEPS_PER_SWEEP * (s - r) + FRAME_CYCLES + CHAIN_CYCLES) begin
          error($sformatf("latency grows by %0d cycles from %0d to %0d sweeps, more than %0d cycles a step",
                          latency_max[s] - latency_min[r], r, s, FRAME_CYCLES));
        end
      end
    end
  endtask

  task automatic final_checks();
    wait_idle();
    wait_cycles(200);
    for (int m = 0; m < matrices; m++) begin
      if (processed[m] == 0) error($sformatf("matrix %0d was never processed", m));
    end
    if (out_beat != 0) error($sformatf("res_out stopped after beat %0d of a packet", out_beat));
    print_latency();
    $display("test %s: %0d results, %0d packets taken, %0d forwarded, %0d upstream packets passed, %0d resets",
             test_name, results, taken, forwarded, upstream_seen, resets);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("case=%s", case_name)) begin
      case (test_name)
        "forward", "merge", "reset": case_name = "random";
        "hold", "reorder", "phases": case_name = "thresholds";
        default: case_name = test_name;
      endcase
    end
    for (int s = 0; s < OWN_SLOTS; s++) begin
      slot_matrix[s] = -1;
      slot_keep[s] = 1'b0;
      slot_start[s] = 0;
    end
    for (int m = 0; m < MAX_MATRICES; m++) processed[m] = 0;
    for (int s = 1; s <= MAX_SWEEPS; s++) begin
      latency_min[s] = 0;
      latency_max[s] = 0;
      latency_seen[s] = 0;
    end
    load_case();

    // scan enable passes straight through while the tile is held in reset
    wait_cycles(3);
    scan_en_in = 1'b1;
    wait_cycles(2);
    scan_en_in = 1'b0;
    wait_cycles(1);
    scan_en_in = 1'b1;
    wait_cycles(1);
    scan_en_in = 1'b0;
    while (reset_left > 0 || !rst_in_n) @(sampled);
    last_progress = cycle;

    case (test_name)
      "quadrants", "random", "corners", "thresholds": begin
        latency_check = 1'b1;
        queue_all();
        run_stream(test_name == "random" ? 16 : 0, 0, 1'b1);
      end
      "forward": begin
        latency_check = 1'b1;
        queue_all();
        -> scenario_start;
        wait (scenario_done);
      end
      "merge": begin
        ready_mode = READY_RANDOM;
        upstream_on = 1'b1;
        queue_all();
        run_stream(12, 3 * matrices, 1'b1);
      end
      "reset": begin
        ready_mode = READY_RANDOM;
        upstream_on = 1'b1;
        -> scenario_start;
        wait (scenario_done);
      end
      "hold", "reorder", "phases": begin
        -> scenario_start;
        wait (scenario_done);
      end
      default: begin
        error($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    final_checks();
    if (test_name == "forward" && forwarded == 0) error("no packet was forwarded");
    if (test_name == "reset" && resets != 4) error($sformatf("%0d resets in mid traffic, expected 4", resets));
    finish_run();
  end

endmodule
