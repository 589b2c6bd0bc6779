module group_accum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start_valid,
  input  logic [2:0]  start_batch,
  input  logic [7:0]  start_sequence,
  input  logic        user_valid,
  input  logic [4:0]  user_entry,
  input  logic        user_open,
  input  logic        user_close,
  input  logic [6:0]  user_group,
  input  logic [2:0]  user_batch,
  input  logic        end_valid,
  input  logic [2:0]  end_batch,
  input  logic        end_truncated,
  output logic        entry_available,
  output logic [4:0]  entry_next,
  input  logic        rate_valid,
  input  logic [4:0]  rate_entry,
  input  logic [12:0] user_rate,
  output logic        grp_valid,
  input  logic        grp_ready,
  output logic [63:0] grp_data,
  output logic        best_taken
);

  // group entries
  logic [31:0][15:0] entry_sum;
  logic [31:0][3:0]  entry_results;
  logic [31:0][3:0]  entry_users;
  logic [31:0]       entry_closed;
  logic [31:0][6:0]  entry_group;
  logic [31:0][2:0]  entry_batch;
  logic [31:0] entry_free;
  logic        out_best;
  logic [4:0]  out_entry;

  // read the entry, then add in the next cycle
  logic        add_valid;
  logic [4:0]  add_entry;
  logic [12:0] add_rate;
  logic [15:0] add_sum;
  logic [3:0]  add_results;
  logic [3:0]  add_users;
  logic        add_closed;
  logic [6:0]  add_group;
  logic [2:0]  add_batch;
  logic [15:0] sum_next;
  logic [3:0]  results_next;
  logic [3:0]  users_next;
  logic        complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= rate_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rate_valid) begin
      add_entry <= rate_entry;
      add_rate <= user_rate;
      add_sum <= entry_sum[rate_entry];
      add_results <= entry_results[rate_entry];
      add_users <= entry_users[rate_entry];
      add_closed <= entry_closed[rate_entry];
      add_group <= entry_group[rate_entry];
      add_batch <= entry_batch[rate_entry];
    end
  end

  // a group closes at its last launch, long before that user's result, so the copy read here is never stale
  assign sum_next = add_sum + {3'd0, add_rate};
  assign results_next = add_results + 4'd1;
  assign users_next = user_open ? 4'd1 : entry_users[user_entry] + 4'd1;
  assign complete = add_valid && add_closed && (results_next == add_users);

  for (genvar e = 0; e < 32; e++) begin : g_entry
    logic        open_hit;
    logic        user_hit;
    logic        rate_hit;
    logic        user_clk;
    logic        open_clk;
    logic        total_clk;
    logic [3:0]  users;
    logic        closed;
    logic [6:0]  group;
    logic [2:0]  batch;
    logic [15:0] sum;
    logic [3:0]  results;

    assign user_hit = user_valid && (user_entry == 5'(e));
    assign open_hit = user_hit && user_open;
    assign rate_hit = add_valid && (add_entry == 5'(e));

    clock_gate u_user_gate (
      .clk      (clk),
      .enable   (user_hit),
      .scan_en  (scan_en),
      .gated_clk(user_clk)
    );

    clock_gate u_open_gate (
      .clk      (clk),
      .enable   (open_hit),
      .scan_en  (scan_en),
      .gated_clk(open_clk)
    );

    clock_gate u_total_gate (
      .clk      (clk),
      .enable   (open_hit || rate_hit),
      .scan_en  (scan_en),
      .gated_clk(total_clk)
    );

    always_ff @(posedge user_clk) begin
      users <= users_next;
      closed <= user_close;
    end

    always_ff @(posedge open_clk) begin
      group <= user_group;
      batch <= user_batch;
    end

    always_ff @(posedge total_clk) begin
      sum <= open_hit ? 16'd0 : sum_next;
      results <= open_hit ? 4'd0 : results_next;
    end

    assign entry_users[e] = users;
    assign entry_closed[e] = closed;
    assign entry_group[e] = group;
    assign entry_batch[e] = batch;
    assign entry_sum[e] = sum;
    assign entry_results[e] = results;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_free[e] <= 1'b1;
      end else if (open_hit) begin
        entry_free[e] <= 1'b0;
      end else if (grp_valid && grp_ready && !out_best && (out_entry == 5'(e))) begin
        entry_free[e] <= 1'b1;
      end
    end
  end

  // lowest free entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_available <= 1'b0;
      entry_next <= 5'd0;
    end else begin
      entry_available <= entry_free != 32'd0;
      entry_next <= 5'd0;
      for (int e = 31; e >= 0; e--) begin
        if (entry_free[e]) begin
          entry_next <= 5'(e);
        end
      end
    end
  end

  // completed groups
  logic        done_valid;
  logic [4:0]  done_entry;
  logic [15:0] done_sum;
  logic [6:0]  done_group;
  logic [2:0]  done_batch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= complete;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      done_entry <= add_entry;
      done_sum <= sum_next;
      done_group <= add_group;
      done_batch <= add_batch;
    end
  end

  logic [4:0] queue [32];
  logic [5:0] queue_write;
  logic [5:0] queue_read;
  logic       queue_ready;
  logic [4:0] head_entry;

  assign queue_ready = queue_write != queue_read;
  assign head_entry = queue[queue_read[4:0]];

  always_ff @(posedge clk) begin
    if (done_valid) begin
      queue[queue_write[4:0]] <= done_entry;
    end
  end

  // batches
  logic [7:0]  batch_sequence [8];
  logic [6:0]  batch_groups [8];
  logic [6:0]  batch_emitted [8];
  logic [7:0]  batch_live;
  logic [7:0]  batch_ended;
  logic [7:0]  batch_truncated;
  logic [15:0] best_sum [8];
  logic [6:0]  best_group [8];
  logic [2:0]  best_pointer;
  logic        best_ready;
  logic        best_better;

  assign best_better = (done_sum > best_sum[done_batch]) || ((done_sum == best_sum[done_batch]) && (done_group < best_group[done_batch]));
  assign best_ready = batch_live[best_pointer] && batch_ended[best_pointer] && (batch_emitted[best_pointer] == batch_groups[best_pointer]);

  // output word
  logic        out_free;
  logic        load_best;
  logic        load_group;
  logic [2:0]  head_batch;
  logic [63:0] group_word;
  logic [63:0] best_word;

  assign out_free = !grp_valid || grp_ready;
  assign load_best = out_free && best_ready;
  assign load_group = out_free && !best_ready && queue_ready;
  assign head_batch = entry_batch[head_entry];
  assign group_word = {24'd0, batch_sequence[head_batch], 4'd0, entry_users[head_entry], 1'b0, entry_group[head_entry], entry_sum[head_entry]};
  assign best_word = {1'b1, batch_truncated[best_pointer], 15'd0, batch_groups[best_pointer], batch_sequence[best_pointer], 9'd0, best_group[best_pointer], best_sum[best_pointer]};

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (!rst_n) begin
        batch_live[b] <= 1'b0;
        batch_ended[b] <= 1'b0;
      end else begin
        if (start_valid && (start_batch == 3'(b))) begin
          batch_live[b] <= 1'b1;
        end else if (load_best && (best_pointer == 3'(b))) begin
          batch_live[b] <= 1'b0;
        end
        if (end_valid && (end_batch == 3'(b))) begin
          batch_ended[b] <= 1'b1;
        end else if (start_valid && (start_batch == 3'(b))) begin
          batch_ended[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (start_valid && (start_batch == 3'(b))) begin
        batch_sequence[b] <= start_sequence;
      end
      if (end_valid && (end_batch == 3'(b))) begin
        batch_truncated[b] <= end_truncated;
      end
      if (start_valid && (start_batch == 3'(b))) begin
        batch_groups[b] <= 7'(user_valid && user_open && (user_batch == 3'(b)));
      end else if (user_valid && user_open && (user_batch == 3'(b))) begin
        batch_groups[b] <= batch_groups[b] + 7'd1;
      end
      if (start_valid && (start_batch == 3'(b))) begin
        batch_emitted[b] <= 7'd0;
      end else if (load_group && (head_batch == 3'(b))) begin
        batch_emitted[b] <= batch_emitted[b] + 7'd1;
      end
      if (start_valid && (start_batch == 3'(b))) begin
        best_sum[b] <= 16'd0;
        best_group[b] <= 7'h7f;
      end else if (done_valid && best_better && (done_batch == 3'(b))) begin
        best_sum[b] <= done_sum;
        best_group[b] <= done_group;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 6'd0;
      queue_read <= 6'd0;
      best_pointer <= 3'd0;
      grp_valid <= 1'b0;
      grp_data <= 64'd0;
      out_best <= 1'b0;
      out_entry <= 5'd0;
      best_taken <= 1'b0;
    end else begin
      queue_write <= queue_write + 6'(done_valid);
      best_taken <= grp_valid && grp_ready && out_best;
      if (load_best) begin
        grp_valid <= 1'b1;
        grp_data <= best_word;
        out_best <= 1'b1;
        best_pointer <= best_pointer + 3'd1;
      end else if (load_group) begin
        grp_valid <= 1'b1;
        grp_data <= group_word;
        out_best <= 1'b0;
        out_entry <= head_entry;
        queue_read <= queue_read + 6'd1;
      end else if (grp_ready) begin
        grp_valid <= 1'b0;
      end
    end
  end

endmodule
