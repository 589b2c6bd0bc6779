module dispatch #(
  parameter int TILE_ROWS = 4,
  parameter int TILE_COLS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [1:0]              batch_closed,
  input  logic [6:0]              batch_users0,
  input  logic [6:0]              batch_users1,
  input  logic [1:0]              batch_truncated,
  output logic [1:0]              batch_release,
  output logic [1:0]              ram_read,
  output logic [7:0]              ram_address,
  input  logic [127:0]            ram_data0,
  input  logic [127:0]            ram_data1,
  input  logic [15:0]             active_threshold,
  output logic [TILE_COLS-1:0]    column_valid,
  output logic [TILE_COLS-1:0]    column_last,
  output logic [TILE_COLS*64-1:0] column_data,
  input  logic [TILE_COLS-1:0]    credit_return,
  input  logic                    slot_free,
  input  logic                    best_taken,
  input  logic                    eig_taken,
  input  logic                    entry_available,
  input  logic [4:0]              entry_next,
  output logic                    start_valid,
  output logic [2:0]              start_batch,
  output logic [7:0]              start_sequence,
  output logic                    user_valid,
  output logic [4:0]              user_entry,
  output logic                    user_open,
  output logic                    user_close,
  output logic [6:0]              user_group,
  output logic [2:0]              user_batch,
  output logic                    end_valid,
  output logic [2:0]              end_batch,
  output logic [6:0]              end_users,
  output logic                    end_truncated,
  output logic [7:0]              started_sequence,
  output logic                    started_any,
  output logic                    array_busy
);

  localparam logic [3:0] COLUMN_CREDITS = 4'(2 * TILE_ROWS);

  typedef enum logic [2:0] {
    DISPATCH_IDLE,
    DISPATCH_TAG_ADDRESS,
    DISPATCH_TAG_DATA,
    DISPATCH_READY,
    DISPATCH_SEND
  } dispatch_state_t;

  // hold after reset until every tile row is out of reset
  logic [3:0] hold_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= 4'd0;
    end else if (!hold_count[3]) begin
      hold_count <= hold_count + 4'd1;
    end
  end

  dispatch_state_t state;
  logic            drain;
  logic [6:0]      user;
  logic [6:0]      users;
  logic            truncated;
  logic            first_of_batch;
  logic            first_of_group;
  logic [2:0]      step;
  logic            read_strobe;
  logic [7:0]      read_address;
  logic [4:0]      tag_exponent;
  logic            tag_two_layers;
  logic [6:0]      tag_group;
  logic            tag_group_last;
  logic [127:0]    read_data;

  logic [4:0]      entry;
  logic [2:0]      batch;
  logic [7:0]      slot;
  logic [1:0]      column;
  logic [15:0]     threshold;
  logic [7:0]      sequence_count;
  logic [7:0]      slot_write;
  logic [8:0]      slots_used;
  logic [3:0]      batch_alloc;
  logic [3:0]      batch_best;
  logic [3:0]      batch_eig;
  logic [3:0]      batch_free;
  logic [3:0]      credits [TILE_COLS];
  logic [1:0]      last_column;

  assign ram_read[0] = read_strobe && !drain;
  assign ram_read[1] = read_strobe && drain;
  assign ram_address = read_address;
  assign read_data = drain ? ram_data1 : ram_data0;

  // column choice, round robin among columns with credit
  logic [TILE_COLS-1:0] has_credit;
  logic                 column_found;
  logic [1:0]           column_choice;
  logic [2:0]           column_try;

  // a credit counts in the cycle it returns
  always_comb begin
    for (int c = 0; c < TILE_COLS; c++) begin
      has_credit[c] = (credits[c] != 4'd0) || credit_return[c];
    end
  end

  always_comb begin
    column_found = 1'b0;
    column_choice = 2'd0;
    for (int offset = 1; offset <= TILE_COLS; offset++) begin
      column_try = {1'b0, last_column} + 3'(offset);
      if (column_try >= 3'(TILE_COLS)) begin
        column_try = column_try - 3'(TILE_COLS);
      end
      if (!column_found && has_credit[column_try[1:0]]) begin
        column_found = 1'b1;
        column_choice = column_try[1:0];
      end
    end
  end

  // launch conditions
  logic launch;
  logic last_user;
  logic group_last;
  logic slot_ok;
  logic batch_ok;
  logic entry_ok;
  logic [2:0] launch_batch;
  logic [4:0] launch_entry;

  assign last_user = user == users - 7'd1;
  assign group_last = tag_group_last || last_user;
  assign slot_ok = !slots_used[8];
  assign batch_ok = !first_of_batch || ((batch_alloc - batch_free) != 4'd8);
  assign entry_ok = !first_of_group || entry_available;
  assign launch = (state == DISPATCH_READY) && column_found && slot_ok && batch_ok && entry_ok;
  assign launch_batch = first_of_batch ? batch_alloc[2:0] : batch;
  assign launch_entry = first_of_group ? entry_next : entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DISPATCH_IDLE;
      drain <= 1'b0;
      user <= 7'd0;
      users <= 7'd0;
      truncated <= 1'b0;
      first_of_batch <= 1'b0;
      first_of_group <= 1'b0;
      step <= 3'd0;
      read_strobe <= 1'b0;
      read_address <= 8'd0;
      batch_release <= 2'b00;
    end else begin
      batch_release <= 2'b00;
      case (state)
        DISPATCH_IDLE: begin
          if (hold_count[3] && batch_closed[drain]) begin
            state <= DISPATCH_TAG_ADDRESS;
            users <= drain ? batch_users1 : batch_users0;
            truncated <= batch_truncated[drain];
            user <= 7'd0;
            first_of_batch <= 1'b1;
            first_of_group <= 1'b1;
            read_address <= 8'd0;
            read_strobe <= 1'b1;
          end
        end
        DISPATCH_TAG_ADDRESS: begin
          state <= DISPATCH_TAG_DATA;
          read_strobe <= 1'b0;
        end
        DISPATCH_TAG_DATA: begin
          state <= DISPATCH_READY;
        end
        DISPATCH_READY: begin
          if (launch) begin
            state <= DISPATCH_SEND;
            step <= 3'd0;
            read_address <= read_address + 8'd1;
            read_strobe <= 1'b1;
            first_of_batch <= 1'b0;
            first_of_group <= group_last;
          end
        end
        default: begin
          step <= step + 3'd1;
          if (step == 3'd1) begin
            read_address <= read_address + 8'd1;
          end
          if (step == 3'd3) begin
            read_address <= read_address + 8'd1;
            read_strobe <= !last_user;
          end
          if (step == 3'd4) begin
            read_strobe <= 1'b0;
            if (last_user) begin
              state <= DISPATCH_IDLE;
              batch_release[drain] <= 1'b1;
              drain <= !drain;
            end else begin
              state <= DISPATCH_TAG_DATA;
              user <= user + 7'd1;
            end
          end
        end
      endcase
    end
  end

  // tag of the next user
  always_ff @(posedge clk) begin
    if (state == DISPATCH_TAG_DATA) begin
      tag_exponent <= read_data[4:0];
      tag_two_layers <= read_data[6:5] == 2'd2;
      tag_group <= read_data[13:7];
      tag_group_last <= read_data[14];
    end
  end

  // allocation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry <= 5'd0;
      batch <= 3'd0;
      slot <= 8'd0;
      column <= 2'd0;
      last_column <= 2'(TILE_COLS - 1);
      slot_write <= 8'd0;
      batch_alloc <= 4'd0;
      sequence_count <= 8'd0;
    end else if (launch) begin
      entry <= launch_entry;
      batch <= launch_batch;
      slot <= slot_write;
      column <= column_choice;
      last_column <= column_choice;
      slot_write <= slot_write + 8'd1;
      if (first_of_batch) begin
        batch_alloc <= batch_alloc + 4'd1;
        sequence_count <= sequence_count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_used <= 9'd0;
      batch_best <= 4'd0;
      batch_eig <= 4'd0;
      batch_free <= 4'd0;
    end else begin
      slots_used <= slots_used + 9'(launch) - 9'(slot_free);
      batch_best <= batch_best + 4'(best_taken);
      batch_eig <= batch_eig + 4'(eig_taken);
      if ((batch_best != batch_free) && (batch_eig != batch_free)) begin
        batch_free <= batch_free + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < TILE_COLS; c++) begin
      if (!rst_n) begin
        credits[c] <= COLUMN_CREDITS;
      end else begin
        credits[c] <= credits[c] + 4'(credit_return[c]) - 4'(launch && (column_choice == 2'(c)));
      end
    end
  end

  for (genvar c = 0; c < TILE_COLS; c++) begin : g_credit_check
    credit_bound: assert property (@(posedge clk) disable iff (!rst_n) credits[c] <= COLUMN_CREDITS);
  end

  assign array_busy = (batch_alloc != batch_free) || (batch_closed != 2'b00);

  // notices to the result side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
      user_valid <= 1'b0;
      end_valid <= 1'b0;
    end else begin
      start_valid <= launch && first_of_batch;
      user_valid <= launch;
      end_valid <= launch && last_user;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      start_batch <= batch_alloc[2:0];
      start_sequence <= sequence_count;
      user_entry <= launch_entry;
      user_open <= first_of_group;
      user_close <= group_last;
      user_group <= tag_group;
      user_batch <= launch_batch;
      end_batch <= launch_batch;
      end_users <= users;
      end_truncated <= truncated;
    end
  end

  // configuration copied at the first launch of a batch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold <= 16'd0;
      started_sequence <= 8'd0;
      started_any <= 1'b0;
    end else if (start_valid) begin
      threshold <= active_threshold;
      started_sequence <= start_sequence;
      started_any <= 1'b1;
    end
  end

  // column beats
  logic [63:0] header;
  logic [63:0] beat;
  logic [15:0] header_threshold;

  assign header_threshold = start_valid ? active_threshold : threshold;
  assign header = {26'd0, header_threshold, slot, batch, entry, tag_two_layers, tag_exponent};

  always_comb begin
    case (step)
      3'd0: beat = header;
      3'd1: beat = read_data[63:0];
      3'd2: beat = read_data[127:64];
      3'd3: beat = read_data[63:0];
      default: beat = read_data[127:64];
    endcase
  end

  for (genvar c = 0; c < TILE_COLS; c++) begin : g_column
    logic        sending;
    logic        data_clk;
    logic [63:0] data;

    assign sending = (state == DISPATCH_SEND) && (column == 2'(c));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        column_valid[c] <= 1'b0;
        column_last[c] <= 1'b0;
      end else begin
        column_valid[c] <= sending;
        column_last[c] <= sending && (step == 3'd4);
      end
    end

    clock_gate u_data_gate (
      .clk      (clk),
      .enable   (sending),
      .scan_en  (scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= beat;
    end

    assign column_data[c*64 +: 64] = data;
  end

endmodule
