`timescale 1ns / 1ps

module gre_top_fourstate_tb;

  localparam int CYCLES = 2000;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;

  always #0.5 clk = !clk;
  always #5.0 pclk = !pclk;

  // idle handshakes; data, address and scan inputs are never driven and stay unknown
  logic         cov_valid = 1'b0;
  logic [127:0] cov_data;
  logic         eig_ready = 1'b1;
  logic         grp_ready = 1'b1;
  logic [11:0]  apb_paddr;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [519:0] pt_in;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [8:0]   scan_in;

  logic         cov_ready;
  logic         eig_valid;
  logic         eig_last;
  logic [127:0] eig_data;
  logic         grp_valid;
  logic [63:0]  grp_data;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [519:0] pt_out;
  logic [8:0]   scan_out;

  gre_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .cov_valid  (cov_valid),
    .cov_ready  (cov_ready),
    .cov_data   (cov_data),
    .eig_valid  (eig_valid),
    .eig_ready  (eig_ready),
    .eig_last   (eig_last),
    .eig_data   (eig_data),
    .grp_valid  (grp_valid),
    .grp_ready  (grp_ready),
    .grp_data   (grp_data),
    .apb_paddr  (apb_paddr),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .pt_in      (pt_in),
    .pt_out     (pt_out),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  localparam int OUTPUTS = 7;
  string names [OUTPUTS] = '{"cov_ready", "eig_valid", "eig_last", "grp_valid", "apb_pready", "apb_pslverr", "scan_out"};
  int    unknown [OUTPUTS];
  int    first [OUTPUTS];
  int    errors;

  function automatic logic [OUTPUTS-1:0] unknown_outputs();
    return {$isunknown(scan_out), $isunknown(apb_pslverr), $isunknown(apb_pready), $isunknown(grp_valid),
            $isunknown(eig_last), $isunknown(eig_valid), $isunknown(cov_ready)};
  endfunction

  // both resets low from time 0, far longer than five pclk cycles, released off both clock edges
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    #80.3 presetn = 1'b1;
    #20.0 rst_n = 1'b1;
  end

  // every control output in every clk cycle from the first edge after the release
  initial begin
    logic [OUTPUTS-1:0] found;
    errors = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
      first[index] = -1;
    end
    @(posedge rst_n);
    @(posedge clk);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      found = unknown_outputs();
      for (int index = 0; index < OUTPUTS; index++) begin
        if (found[index]) begin
          if (first[index] < 0) first[index] = cycle;
          unknown[index]++;
        end
      end
    end

    $display("output        unknown cycles  first   of %0d cycles after reset", CYCLES);
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("%-12s  %14d  %5d", names[index], unknown[index], first[index]);
      if (unknown[index]) errors++;
    end
    if (errors) $display("FOURSTATE FAIL: %0d control outputs unknown after reset", errors);
    else $display("FOURSTATE PASS");
    $finish;
  end

endmodule
