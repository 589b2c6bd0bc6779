module tile_tb;

  logic clk = 0;
  always #5 clk = ~clk;

  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // chains up0, up1, dn0, dn1; only the clock and scan ports matter while scan_en_in is high
  gre_tile dut (
    .clk          (clk),
    .pt_in        ('0),
    .cov_in_valid (1'b0),
    .cov_in_last  (1'b0),
    .cov_in_data  ('0),
    .res_out_ready(1'b0),
    .rst_in_n     (1'b1),
    .res_in_valid (1'b0),
    .res_in_last  (1'b0),
    .res_in_data  ('0),
    .scan_en_in   (1'b1),
    .scan_up_in   (scan_in[1:0]),
    .scan_dn_in   (scan_in[3:2]),
    .scan_up_out  (scan_out[1:0]),
    .scan_dn_out  (scan_out[3:2])
  );

  scan_shift #(.Chains(4)) u_shift (
    .clk     (clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  initial begin
    #1ms;
    $fatal(1, "scan shift timed out");
  end

endmodule
