module eig_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start_valid,
  input  logic [2:0]   start_batch,
  input  logic         end_valid,
  input  logic [2:0]   end_batch,
  input  logic [6:0]   end_users,
  input  logic         written_valid,
  input  logic [2:0]   written_batch,
  output logic [1:0]   ram_read,
  output logic [7:0]   ram_address,
  input  logic [1:0]   ram_busy,
  input  logic [127:0] ram_data0,
  input  logic [127:0] ram_data1,
  output logic         eig_valid,
  input  logic         eig_ready,
  output logic         eig_last,
  output logic [127:0] eig_data,
  output logic         slot_free,
  output logic         user_taken,
  output logic         eig_taken
);

  // result counts of each batch number
  logic [6:0] batch_results [8];
  logic [6:0] batch_users [8];
  logic [7:0] batch_ended;
  logic [2:0] pointer;
  logic       active;
  logic       batch_complete;

  assign batch_complete = !active && batch_ended[pointer] && (batch_results[pointer] == batch_users[pointer]);

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (!rst_n) begin
        batch_ended[b] <= 1'b0;
      end else if (end_valid && (end_batch == 3'(b))) begin
        batch_ended[b] <= 1'b1;
      end else if (start_valid && (start_batch == 3'(b))) begin
        batch_ended[b] <= 1'b0;
      end else if (batch_complete && (pointer == 3'(b))) begin
        batch_ended[b] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (start_valid && (start_batch == 3'(b))) begin
        batch_results[b] <= 7'd0;
      end else if (written_valid && (written_batch == 3'(b))) begin
        batch_results[b] <= batch_results[b] + 7'd1;
      end
      if (end_valid && (end_batch == 3'(b))) begin
        batch_users[b] <= end_users;
      end
    end
  end

  // two reads per user, mode 0 from buffer 0 then mode 1 from buffer 1
  logic       read_strobe;
  logic       word;
  logic [6:0] remaining;
  logic [7:0] read_slot;
  logic       granted;
  logic       arriving;
  logic       taken;
  logic       last_word;

  assign ram_read[0] = read_strobe && !word;
  assign ram_read[1] = read_strobe && word;
  assign ram_address = read_slot;
  assign granted = read_strobe && !ram_busy[word];
  assign taken = eig_valid && eig_ready;
  assign last_word = word && (remaining == 7'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 3'd0;
      active <= 1'b0;
      read_strobe <= 1'b0;
      word <= 1'b0;
      remaining <= 7'd0;
      read_slot <= 8'd0;
      arriving <= 1'b0;
      eig_valid <= 1'b0;
      eig_last <= 1'b0;
      slot_free <= 1'b0;
      user_taken <= 1'b0;
      eig_taken <= 1'b0;
    end else begin
      slot_free <= taken && word;
      user_taken <= taken && word;
      eig_taken <= taken && eig_last;
      arriving <= granted;
      if (batch_complete) begin
        active <= 1'b1;
        remaining <= batch_users[pointer];
        word <= 1'b0;
        read_strobe <= 1'b1;
      end
      if (granted) begin
        read_strobe <= 1'b0;
      end
      if (arriving) begin
        eig_valid <= 1'b1;
        eig_last <= last_word;
      end else if (taken) begin
        eig_valid <= 1'b0;
        word <= !word;
        if (word) begin
          read_slot <= read_slot + 8'd1;
          remaining <= remaining - 7'd1;
        end
        if (eig_last) begin
          active <= 1'b0;
          pointer <= pointer + 3'd1;
        end else begin
          read_strobe <= 1'b1;
        end
      end
    end
  end

  logic data_clk;

  clock_gate u_data_gate (
    .clk      (clk),
    .enable   (arriving),
    .scan_en  (scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    eig_data <= word ? ram_data1 : ram_data0;
  end

endmodule
