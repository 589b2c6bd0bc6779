module tile_south (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        packet_valid,
  input  logic        packet_last,
  input  logic [63:0] packet_data,
  output logic        packet_free,
  input  logic        upstream_valid,
  input  logic        upstream_last,
  input  logic [63:0] upstream_data,
  output logic        upstream_pop,
  input  logic        res_out_ready,
  output logic        res_out_valid,
  output logic        res_out_last,
  output logic [63:0] res_out_data
);

  logic [63:0] own_beats [5];
  logic [63:0] own_data;
  logic        own_full;
  logic [2:0]  own_sent;
  logic        own_last;
  logic        advance;
  logic        busy;
  logic        from_upstream;
  logic        upstream_first;
  logic        start_own;
  logic        start_upstream;
  logic        pick_own;
  logic        pick_upstream;
  logic        pick_last;
  logic        send_own;
  logic        send_upstream;
  logic        send;

  // own packet buffer: eig_sort shifts the beats in, beat 0 ends at the head
  always_ff @(posedge clk) begin
    if (packet_valid) begin
      for (int i = 0; i < 4; i++) begin
        own_beats[i] <= own_beats[i+1];
      end
      own_beats[4] <= packet_data;
    end
  end

  // read by index, so res_out_ready does not reach the 320 buffer flops
  assign own_data = own_beats[own_sent];
  assign own_last = own_sent == 3'd4;
  assign packet_free = !own_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_full <= 1'b0;
      own_sent <= 3'd0;
    end else if (packet_valid) begin
      own_full <= packet_last;
      own_sent <= 3'd0;
    end else if (send_own) begin
      own_full <= !own_last;
      own_sent <= own_sent + 3'd1;
    end
  end

  // merge at packet boundaries, round robin between own and upstream packets
  assign start_own = !busy && own_full && (!upstream_valid || !upstream_first);
  assign start_upstream = !busy && upstream_valid && !start_own;
  assign pick_own = start_own || (busy && !from_upstream);
  assign pick_upstream = start_upstream || (busy && from_upstream && upstream_valid);
  assign pick_last = pick_own ? own_last : upstream_last;

  // res_out_ready arrives late from the tile below, so it only gates the enables
  assign advance = !res_out_valid || res_out_ready;
  assign send_own = advance && pick_own;
  assign send_upstream = advance && pick_upstream;
  assign send = send_own || send_upstream;
  assign upstream_pop = send_upstream;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      from_upstream <= 1'b0;
      upstream_first <= 1'b0;
    end else if (send) begin
      busy <= !pick_last;
      from_upstream <= pick_upstream;
      if (pick_last) begin
        upstream_first <= pick_own;
      end
    end
  end

  // output register, held while the receiver is not ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_out_valid <= 1'b0;
      res_out_last <= 1'b0;
    end else if (advance) begin
      res_out_valid <= pick_own || pick_upstream;
      res_out_last <= (pick_own || pick_upstream) && pick_last;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      res_out_data <= pick_own ? own_data : upstream_data;
    end
  end

  always @(posedge clk) begin
    if (rst_n && packet_valid) begin
      buffer_empty_when_written: assert (!own_full);
    end
    if (rst_n && busy && !from_upstream) begin
      own_packet_whole: assert (own_full);
    end
  end

endmodule
