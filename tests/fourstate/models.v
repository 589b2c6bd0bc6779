// an unknown enable or clock gives an unknown gated clock, as the latch would
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable;

  always @(CLK or ENA or SE)
    if (CLK !== 1'b1)
      enable = (CLK === 1'b0) ? (ENA | SE) : 1'bx;

  assign GCLK = CLK & enable;

endmodule

// a read or write with an unknown enable leaves the read data unknown
module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] memory [0:255];

  always @(posedge clk)
    if (ce_in === 1'b1 && we_in === 1'b1)
      memory[addr_in] <= wd_in;
    else if (ce_in === 1'b1 && we_in === 1'b0)
      rd_out <= memory[addr_in];
    else if (ce_in !== 1'b0)
      rd_out <= 128'bx;

endmodule
