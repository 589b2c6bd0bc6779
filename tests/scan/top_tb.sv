module top_tb;

  logic clk = 0;
  always #5 clk = ~clk;

  logic [8:0] scan_in;
  logic [8:0] scan_out;

  // both clocks shift together; the chains never cross between them
  gre_top dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .pclk       (clk),
    .presetn    (1'b1),
    .cov_valid  (1'b0),
    .cov_data   ('0),
    .eig_ready  (1'b0),
    .grp_ready  (1'b0),
    .apb_paddr  ('0),
    .apb_psel   (1'b0),
    .apb_penable(1'b0),
    .apb_pwrite (1'b0),
    .apb_pwdata ('0),
    .pt_in      ('0),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_shift #(.Chains(9)) u_shift (
    .clk     (clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  initial begin
    #1ms;
    $fatal(1, "scan shift timed out");
  end

endmodule
