module tile_passthrough (
  input  logic         clk,
  input  logic [129:0] pt_in,
  output logic [129:0] pt_out
);

  // no reset, so the bus keeps flowing while the tile is in reset
  always_ff @(posedge clk) begin
    pt_out <= pt_in;
  end

endmodule
