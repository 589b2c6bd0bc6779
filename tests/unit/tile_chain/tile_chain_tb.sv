`timescale 1ns / 1ps

module tile_chain_tb;

  import chain_reference_pkg::*;

  localparam int TILES = 4;
  localparam int CREDITS = 2 * TILES;
  localparam int HISTORY = 8;

  // clock
  logic clk = 1'b0;
  real  period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = !clk;
  end

  // column wiring, index k is the input side of tile k
  logic         cov_valid [TILES+1];
  logic         cov_last [TILES+1];
  logic [63:0]  cov_data [TILES+1];
  logic         res_valid [TILES+1];
  logic         res_last [TILES+1];
  logic [63:0]  res_data [TILES+1];
  logic         res_ready [TILES+1];
  logic         rst_chain [TILES+1];
  logic         scan_chain [TILES+1];
  logic [129:0] pt_chain [TILES+1];
  logic [1:0]   scan_up_out [TILES];
  logic [1:0]   scan_dn_out [TILES];

  assign res_valid[TILES] = 1'b0;
  assign res_last[TILES] = 1'b0;
  assign res_data[TILES] = '0;

  for (genvar k = 0; k < TILES; k++) begin : g_tile
    column_tile u_tile (
      .clk           (clk),
      .pt_in         (pt_chain[k]),
      .pt_out        (pt_chain[k+1]),
      .cov_in_valid  (cov_valid[k]),
      .cov_in_last   (cov_last[k]),
      .cov_in_data   (cov_data[k]),
      .res_out_valid (res_valid[k]),
      .res_out_last  (res_last[k]),
      .res_out_data  (res_data[k]),
      .res_out_ready (res_ready[k]),
      .rst_in_n      (rst_chain[k]),
      .scan_en_in    (scan_chain[k]),
      .scan_up_in    (2'b00),
      .scan_dn_out   (scan_dn_out[k]),
      .cov_out_valid (cov_valid[k+1]),
      .cov_out_last  (cov_last[k+1]),
      .cov_out_data  (cov_data[k+1]),
      .res_in_valid  (res_valid[k+1]),
      .res_in_last   (res_last[k+1]),
      .res_in_data   (res_data[k+1]),
      .res_in_ready  (res_ready[k+1]),
      .rst_out_n     (rst_chain[k+1]),
      .scan_en_out   (scan_chain[k+1]),
      .scan_up_out   (scan_up_out[k]),
      .scan_dn_in    (2'b00)
    );
  end

  // run settings
  string test;
  int    seed;
  int    packets_wanted;
  int    ready_percent;
  int    send_percent;
  int    cycle_limit;
  string case_file;

  initial begin
    test = "random";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    packets_wanted = 300;
    ready_percent = 70;
    send_percent = 50;
    cycle_limit = 400000;
    case (test)
      "take_forward": begin
        packets_wanted = 60;
        ready_percent = 100;
        send_percent = 100;
      end
      "merge": begin
        packets_wanted = 400;
        ready_percent = 35;
        send_percent = 100;
      end
      "reset": begin
        packets_wanted = 200;
        ready_percent = 60;
        send_percent = 80;
      end
      "replay": begin
        packets_wanted = 0;
        ready_percent = 100;
      end
      default: begin
      end
    endcase
    void'($value$plusargs("packets=%d", packets_wanted));
    void'($value$plusargs("ready_percent=%d", ready_percent));
  end

  // strip side state
  logic         bench_rst_n;
  logic         strip_ready;
  logic         scan_en;
  logic [129:0] pt_history [HISTORY];
  logic         sending;
  int           send_beat;
  logic [319:0] send_packet;
  int           credits;
  int           next_slot;
  int           sent;
  int           received;
  int           receive_beat;
  logic [319:0] receive_packet;
  logic [319:0] expected [int];
  int           errors;
  longint       cycle;
  int           reset_left;
  int           resets_done;
  logic         after_reset;
  logic [64:0]  replay_beats [64];
  int           replay_length;
  int           replay_index;
  logic         finished;

  // per-tile results, element k written by checker k only
  int           taken_count [TILES];
  int           forwarded_count [TILES];
  int           tile_errors [TILES];

  assign rst_chain[0] = bench_rst_n;
  assign res_ready[0] = strip_ready;
  assign scan_chain[0] = scan_en;
  assign pt_chain[0] = pt_history[0];

  function automatic logic [319:0] make_packet(input int slot);
    logic [319:0] beats;
    logic [17:0]  tie;
    for (int i = 0; i < 10; i++) begin
      beats[32*i +: 32] = $urandom;
    end
    beats[63:38] = '0;
    beats[21:14] = 8'(slot);
    case ($urandom_range(7, 0))
      0: begin
        // four equal eigenvalues
        tie = 18'($urandom);
        for (int i = 0; i < 4; i++) begin
          beats[64 + 16*i +: 16] = tie[15:0];
          beats[128 + 2*i +: 2] = tie[17:16];
        end
      end
      1: begin
        // a tie between two entries
        beats[64 + 16*$urandom_range(3, 2) +: 16] = beats[64 + 16*$urandom_range(1, 0) +: 16];
        beats[135:128] = {4{beats[129:128]}};
      end
      2: begin
        // range ends
        beats[79:64] = 16'hffff;
        beats[129:128] = 2'b01;
        beats[95:80] = 16'h0000;
        beats[131:130] = 2'b10;
      end
      default: begin
      end
    endcase
    return beats;
  endfunction

  // replay file: the beat count, then {last, data} per beat
  initial begin
    replay_length = 0;
    if ($value$plusargs("case=%s", case_file)) begin
      $readmemh(case_file, replay_beats);
      replay_length = int'(replay_beats[0]);
      $display("replay: %0d beats from %s", replay_length, case_file);
    end
  end

  initial begin
    bench_rst_n = 1'b0;
    strip_ready = 1'b0;
    scan_en = 1'b0;
    for (int i = 0; i < HISTORY; i++) begin
      pt_history[i] = '0;
    end
    sending = 1'b0;
    send_beat = 0;
    credits = CREDITS;
    next_slot = 0;
    sent = 0;
    received = 0;
    receive_beat = 0;
    errors = 0;
    cycle = 0;
    reset_left = 12;
    resets_done = 0;
    after_reset = 1'b0;
    replay_index = 0;
    finished = 1'b0;
    cov_valid[0] = 1'b0;
    cov_last[0] = 1'b0;
    cov_data[0] = '0;
  end

  // strip side: reset, dispatch with credits, result receiver
  always @(posedge clk) begin
    int  credits_now;
    int  sent_now;
    int  slot;
    logic start;

    cycle <= cycle + 1;
    if (cycle > cycle_limit) begin
      $display("BENCH FAIL watchdog at cycle %0d: sent %0d received %0d outstanding %0d", cycle, sent, received, expected.size());
      $finish;
    end

    // pass-through and scan enable keep moving through reset
    for (int i = HISTORY - 1; i > 0; i--) begin
      pt_history[i] <= pt_history[i-1];
    end
    pt_history[0] <= {$urandom, $urandom, $urandom, $urandom, 2'($urandom)};
    scan_en <= 1'($urandom);

    // the strip's ready is a register that its reset clears
    strip_ready <= reset_left == 0 && $urandom_range(99, 0) < ready_percent;

    credits_now = credits;
    sent_now = sent;

    if (reset_left > 0) begin
      reset_left <= reset_left - 1;
      bench_rst_n <= reset_left == 1;
      after_reset <= reset_left == 1;
      sending <= 1'b0;
      send_beat <= 0;
      cov_valid[0] <= 1'b0;
      cov_last[0] <= 1'b0;
      credits_now = CREDITS;
      receive_beat <= 0;
      expected.delete();
    end else begin
      after_reset <= 1'b0;

      // result receiver
      if (res_valid[0] && strip_ready) begin
        receive_packet[64*receive_beat +: 64] = res_data[0];
        if (res_last[0] != (receive_beat == 4)) begin
          $error("strip: last on beat %0d", receive_beat);
          errors++;
        end
        if (receive_beat == 4) begin
          slot = int'(receive_packet[57:50]);
          if (!expected.exists(slot)) begin
            $error("strip: result for slot %0d not expected", slot);
            errors++;
          end else begin
            if (receive_packet != expected[slot]) begin
              $error("strip: slot %0d result %h, expected %h", slot, receive_packet, expected[slot]);
              errors++;
            end
            expected.delete(slot);
          end
          received <= received + 1;
          credits_now++;
          receive_beat <= 0;
        end else begin
          receive_beat <= receive_beat + 1;
        end
      end

      // dispatch, five consecutive beats per packet
      start = 1'b0;
      if (test == "replay") begin
        if (replay_index < replay_length) begin
          cov_valid[0] <= 1'b1;
          cov_last[0] <= replay_beats[replay_index + 1][64];
          cov_data[0] <= replay_beats[replay_index + 1][63:0];
          replay_index <= replay_index + 1;
        end else begin
          cov_valid[0] <= 1'b0;
          cov_last[0] <= 1'b0;
        end
      end else if (sending) begin
        cov_valid[0] <= 1'b1;
        cov_last[0] <= send_beat == 4;
        cov_data[0] <= send_packet[64*send_beat +: 64];
        send_beat <= send_beat + 1;
        sending <= send_beat != 4;
      end else if (credits_now > 0 && sent_now < packets_wanted && (after_reset || $urandom_range(99, 0) < send_percent)) begin
        // the first cycle after a reset always sends
        start = 1'b1;
      end else begin
        cov_valid[0] <= 1'b0;
        cov_last[0] <= 1'b0;
      end

      if (start) begin
        send_packet = make_packet(next_slot);
        expected[next_slot] = expected_result(send_packet);
        next_slot <= (next_slot + 1) % 256;
        credits_now--;
        sent_now++;
        cov_valid[0] <= 1'b1;
        cov_last[0] <= 1'b0;
        cov_data[0] <= send_packet[63:0];
        send_beat <= 1;
        sending <= 1'b1;
      end

      // reset in mid-traffic: during a dispatch, during a result, with a full
      // column, and for a single cycle
      if (test == "reset") begin
        if ((resets_done == 0 && sending && send_beat == 2 && sent >= 30) || (resets_done == 1 && res_valid[0] && strip_ready && receive_beat == 2 && received >= 80) || (resets_done == 2 && sent >= 130 && expected.size() >= 6) || (resets_done == 3 && sent >= 170 && sending && send_beat == 3)) begin
          reset_left <= resets_done == 3 ? 1 : $urandom_range(20, 6);
          resets_done <= resets_done + 1;
          bench_rst_n <= 1'b0;
          strip_ready <= 1'b0;
          $display("reset %0d at cycle %0d, %0d packets lost", resets_done, cycle, expected.size());
        end
      end
    end

    credits <= credits_now;
    sent <= sent_now;

    // end of run
    if (!finished && reset_left == 0 && !sending && sent_now >= packets_wanted && expected.size() == 0 && (test != "replay" || replay_index == replay_length)) begin
      finished <= 1'b1;
    end
  end

  // final checks a few cycles after the last result, so that the checkers settle
  initial begin
    int total;
    wait (finished);
    repeat (50) @(posedge clk);
    total = errors;
    for (int k = 0; k < TILES; k++) begin
      total += tile_errors[k];
      $display("tile %0d: took %0d packets, forwarded %0d", k, taken_count[k], forwarded_count[k]);
    end
    if (test == "take_forward") begin
      for (int k = 0; k < TILES; k++) begin
        if (taken_count[k] == 0) begin
          $error("tile %0d took no packet", k);
          total++;
        end
        if (k < TILES - 1 && forwarded_count[k] == 0) begin
          $error("tile %0d forwarded no packet", k);
          total++;
        end
      end
    end
    if (test == "reset" && resets_done < 4) begin
      $error("only %0d of 4 resets were applied", resets_done);
      total++;
    end
    $display("sent %0d, received %0d in %0d cycles", sent, received, cycle);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", total);
    end
    $finish;
  end

  // per-tile checkers
  for (genvar k = 0; k < TILES; k++) begin : g_check
    logic         rst_before;
    logic         rst_twice_before;
    logic [1:0]   free_before;
    logic         stalled;
    logic         held_last;
    logic [63:0]  held_data;
    int           cov_beat;
    int           res_beat;
    int           upstream_beat;
    logic         taken [256];
    logic         own_pending;
    longint       own_ready_cycle;
    longint       arrivals [$];
    int           last_source;
    int           slot;

    initial begin
      rst_before = 1'b0;
      rst_twice_before = 1'b0;
      stalled = 1'b0;
      cov_beat = 0;
      res_beat = 0;
      upstream_beat = 0;
      own_pending = 1'b0;
      last_source = 0;
      taken_count[k] = 0;
      forwarded_count[k] = 0;
      tile_errors[k] = 0;
      for (int i = 0; i < 256; i++) begin
        taken[i] = 1'b0;
      end
    end

    always @(posedge clk) begin
      rst_before <= rst_chain[k];
      rst_twice_before <= rst_before;

      // slots the tile may take: free in the core and not being loaded
      free_before <= g_tile[k].u_tile.slot_free & ~(g_tile[k].u_tile.load_valid ? (g_tile[k].u_tile.load_slot ? 2'b10 : 2'b01) : 2'b00);

      // pass-through, one register per tile, through reset too
      if (cycle > HISTORY && pt_chain[k+1] != pt_history[k+1]) begin
        $error("tile %0d: pass-through mismatch", k);
        tile_errors[k]++;
      end

      // scan feed-through
      if (scan_chain[k+1] != scan_chain[k] || scan_up_out[k] != 2'b00 || scan_dn_out[k] != 2'b00) begin
        $error("tile %0d: scan pins", k);
        tile_errors[k]++;
      end

      // the tile is in reset at an edge when rst_in_n is low at that edge or at the edge before
      if (cycle > 2 && !(rst_before && rst_twice_before) && (cov_valid[k+1] || res_valid[k] || res_ready[k+1])) begin
        $error("tile %0d: valid or ready high in reset", k);
        tile_errors[k]++;
      end

      // rst_out_n falls with rst_in_n and rises one cycle after it
      if (cycle > 2 && rst_chain[k+1] != (rst_chain[k] && rst_before)) begin
        $error("tile %0d: rst_out_n %b with rst_in_n %b now and %b one cycle before", k, rst_chain[k+1], rst_chain[k], rst_before);
        tile_errors[k]++;
      end

      // last only with valid
      if (cycle > 2 && ((cov_last[k+1] && !cov_valid[k+1]) || (res_last[k] && !res_valid[k]))) begin
        $error("tile %0d: last without valid", k);
        tile_errors[k]++;
      end

      // a stalled result beat is held
      if (rst_before && rst_twice_before && stalled && (!res_valid[k] || res_last[k] != held_last || res_data[k] != held_data)) begin
        $error("tile %0d: res_out changed while stalled", k);
        tile_errors[k]++;
      end
      stalled <= res_valid[k] && !res_ready[k];
      held_last <= res_last[k];
      held_data <= res_data[k];

      if (!rst_before) begin
        cov_beat <= 0;
        res_beat <= 0;
        upstream_beat <= 0;
        own_pending <= 1'b0;
        arrivals.delete();
        last_source <= 0;
        stalled <= 1'b0;
      end else begin
        // take: the core's loads
        if (g_tile[k].u_tile.load_valid && g_tile[k].u_tile.load_beat == 3'd0) begin
          taken[g_tile[k].u_tile.load_data[21:14]] = 1'b1;
          taken_count[k]++;
        end

        // forward: only when no slot could be taken at the header
        if (cov_valid[k+1]) begin
          if (cov_beat == 0) begin
            forwarded_count[k]++;
            if (free_before != 2'b00) begin
              $error("tile %0d: header forwarded with free slots %b", k, free_before);
              tile_errors[k]++;
            end
            if (k == TILES - 1) begin
              $error("top tile forwarded a packet");
              tile_errors[k]++;
            end
          end
          if (cov_last[k+1] != (cov_beat == 4)) begin
            $error("tile %0d: forwarded last on beat %0d", k, cov_beat);
            tile_errors[k]++;
          end
          cov_beat <= cov_last[k+1] ? 0 : cov_beat + 1;
        end

        // own packet waits from the done handshake on
        if (g_tile[k].u_tile.done_valid && g_tile[k].u_tile.done_ready) begin
          own_pending <= 1'b1;
          own_ready_cycle <= cycle;
        end

        // upstream headers by the cycle they entered the skid buffer
        if (res_valid[k+1] && res_ready[k+1]) begin
          if (upstream_beat == 0) begin
            arrivals.push_back(cycle);
          end
          upstream_beat <= res_last[k+1] ? 0 : upstream_beat + 1;
        end

        // merge: whole packets, round robin; a beat is judged when it first
        // shows, which is one cycle after the merge chose it
        if (res_valid[k] && !stalled) begin
          if (res_last[k] != (res_beat == 4)) begin
            $error("tile %0d: result last on beat %0d", k, res_beat);
            tile_errors[k]++;
          end
          if (res_beat == 0) begin
            slot = int'(res_data[k][57:50]);
            if (taken[slot]) begin
              taken[slot] = 1'b0;
              if (last_source == 1 && arrivals.size() > 0 && arrivals[0] <= cycle - 2) begin
                $error("tile %0d: two own packets while an upstream packet waited", k);
                tile_errors[k]++;
              end
              own_pending <= 1'b0;
              last_source <= 1;
            end else begin
              if (arrivals.size() == 0) begin
                $error("tile %0d: upstream packet that never arrived", k);
                tile_errors[k]++;
              end else begin
                void'(arrivals.pop_front());
              end
              if (last_source == 2 && own_pending && own_ready_cycle <= cycle - 1) begin
                $error("tile %0d: two upstream packets while the own packet waited", k);
                tile_errors[k]++;
              end
              last_source <= 2;
            end
          end
          res_beat <= res_last[k] ? 0 : res_beat + 1;
        end
      end
    end
  end

endmodule
