module tile_skid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_last,
  input  logic [63:0] in_data,
  output logic        in_ready,
  output logic        out_valid,
  output logic        out_last,
  output logic [63:0] out_data,
  input  logic        out_pop
);

  logic [63:0] entry_data [2];
  logic        entry_last [2];
  logic        push;
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;
  logic [1:0]  count_kept;
  logic [1:0]  count_next;

  assign push = in_valid && in_ready;

  // entries, written straight from the pins
  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[write_pointer] <= in_data;
      entry_last[write_pointer] <= in_last;
    end
  end

  assign out_valid = count != 2'd0;
  assign out_last = entry_last[read_pointer];
  assign out_data = entry_data[read_pointer];

  // occupancy, and ready from a register: the second entry takes the beat
  // that arrives in the cycle in which the first one fills
  assign count_kept = count + 2'(push);

  // the pop comes late from res_out_ready below, so it selects last
  assign count_next = out_pop ? count_kept - 2'd1 : count_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ out_pop;
      count <= count_next;
      in_ready <= out_pop || count_kept != 2'd2;
    end
  end

  always @(posedge clk) begin
    if (rst_n && out_pop) begin
      no_underflow: assert (count != 2'd0);
    end
  end

endmodule
