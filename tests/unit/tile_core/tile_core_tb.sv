`timescale 1ns/1ps

module tile_core_tb;

  localparam int MAX_MATRICES = 1024;
  localparam int FRAME = 48;

  logic          clk = 1'b0;
  logic          rst = 1'b1;
  logic [1:0]    slot_free;
  logic          load_valid = 1'b0;
  logic          load_slot = 1'b0;
  logic [2:0]    load_beat = 3'd0;
  logic [63:0]   load_data = 64'd0;
  logic          done_valid;
  logic          done_slot;
  logic          done_ready = 1'b0;
  logic [71:0]   done_diag;
  logic [639:0]  done_vectors;
  logic [37:0]   done_header;
  logic [2:0]    done_sweeps;

  logic [31:0]   count_memory [1];
  logic [63:0]   beats [5 * MAX_MATRICES];
  logic [752:0]  expected [MAX_MATRICES];
  int            count;
  int            ready_percent;
  int            gap_percent;
  int            seed;
  int            received;
  int            errors;
  longint        cycle;
  longint        loaded_at [MAX_MATRICES];
  longint        longest;
  bit            seen [MAX_MATRICES];
  string         cases;

  tile_core dut (
    .clk          (clk),
    .rst          (rst),
    .slot_free    (slot_free),
    .load_valid   (load_valid),
    .load_slot    (load_slot),
    .load_beat    (load_beat),
    .load_data    (load_data),
    .done_valid   (done_valid),
    .done_slot    (done_slot),
    .done_ready   (done_ready),
    .done_diag    (done_diag),
    .done_vectors (done_vectors),
    .done_header  (done_header),
    .done_sweeps  (done_sweeps)
  );

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // loader: every matrix into a free slot, beats with random gaps; inputs change on the falling edge
  initial begin
    int index;
    int slot;

    if (!$value$plusargs("cases=%s", cases)) begin
      $fatal(1, "no +cases=PREFIX");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 100;
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 0;
    end
    void'($urandom(seed));
    $readmemh({cases, ".n.hex"}, count_memory);
    count = count_memory[0];
    $readmemh({cases, ".in.hex"}, beats);
    $readmemh({cases, ".exp.hex"}, expected);

    repeat (5) @(negedge clk);
    rst <= 1'b0;
    repeat (int'($urandom_range(0, 60))) @(negedge clk);

    for (index = 0; index < count; index++) begin
      while (slot_free == 2'b00) begin
        @(negedge clk);
      end
      if (slot_free == 2'b11) begin
        slot = int'($urandom_range(0, 1));
      end else begin
        slot = slot_free[1] ? 1 : 0;
      end
      for (int beat = 0; beat < 5; beat++) begin
        while (int'($urandom_range(0, 99)) < gap_percent) begin
          load_valid <= 1'b0;
          @(negedge clk);
        end
        load_valid <= 1'b1;
        load_slot <= slot[0];
        load_beat <= 3'(beat);
        load_data <= beats[5 * index + beat];
        @(negedge clk);
      end
      loaded_at[index] = cycle;
      load_valid <= 1'b0;
      @(negedge clk);
    end
  end

  // result port
  always @(negedge clk) begin
    done_ready <= int'($urandom_range(0, 99)) < ready_percent;
  end

  always @(posedge clk) begin
    if (!rst && done_valid && done_ready) begin
      int index;
      logic [752:0] got;

      index = int'(done_header[21:14]);
      while (index < count && seen[index]) begin
        index += 256;
      end
      got = {done_sweeps, done_header, done_vectors, done_diag};
      if (index >= count) begin
        $display("ERROR unexpected result slot %0d", done_header[21:14]);
        errors++;
      end else begin
        seen[index] = 1'b1;
        if (cycle - loaded_at[index] > longest) begin
          longest = cycle - loaded_at[index];
        end
        if (got !== expected[index]) begin
          errors++;
          if (errors <= 5) begin
            $display("ERROR matrix %0d slot %0d", index, done_slot);
            $display("  got      %h", got);
            $display("  expected %h", expected[index]);
          end
        end
      end
      received++;
    end
  end

  // watchdog: seven sweeps of frames per matrix on two slots
  initial begin
    longint limit;

    wait (count > 0);
    limit = longint'(count) * 19 * FRAME + 1000;
    while (received < count && cycle < limit) begin
      @(posedge clk);
    end
    repeat (10) @(posedge clk);
    if (received != count || errors != 0) begin
      $display("TILE_CORE FAIL %0d of %0d results, %0d errors, cycle %0d", received, count, errors, cycle);
      $fatal(1, "tile_core mismatch");
    end
    $display("TILE_CORE PASS %0d matrices in %0d cycles, longest load to result %0d cycles", count, cycle, longest);
    $finish;
  end

endmodule
