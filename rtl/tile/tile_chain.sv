module tile_chain (
  input  logic         clk,
  output logic         rst_n,
  input  logic         cov_in_valid,
  input  logic         cov_in_last,
  input  logic [63:0]  cov_in_data,
  output logic         cov_out_valid,
  output logic         cov_out_last,
  output logic [63:0]  cov_out_data,
  output logic         res_out_valid,
  output logic         res_out_last,
  output logic [63:0]  res_out_data,
  input  logic         res_out_ready,
  input  logic         res_in_valid,
  input  logic         res_in_last,
  input  logic [63:0]  res_in_data,
  output logic         res_in_ready,
  input  logic         rst_in_n,
  output logic         rst_out_n,
  input  logic         scan_en_in,
  output logic         scan_en_out,
  output logic [1:0]   scan_up_out,
  output logic [1:0]   scan_dn_out,
  input  logic [1:0]   slot_free,
  output logic         load_valid,
  output logic         load_slot,
  output logic [2:0]   load_beat,
  output logic [63:0]  load_data,
  input  logic         packet_valid,
  input  logic         packet_last,
  input  logic [63:0]  packet_data,
  output logic         packet_free
);

  logic        upstream_valid;
  logic        upstream_last;
  logic [63:0] upstream_data;
  logic        upstream_pop;

  // reset stage, one per tile up the column
  // it clears with the incoming reset, so that a tile is held from the moment rst_n falls, and is released
  // on the clock; the release it receives is already synchronous, so one flop is enough
  rst_sync #(
    .STAGES      (1),
    .GATE_OUTPUT (1'b1)
  ) u_rst_stage (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_n)
  );

  assign rst_out_n = rst_n;

  // scan enable and the reset assertion are the only combinational feed-throughs; chains are stitched by the flow
  assign scan_en_out = scan_en_in;
  assign scan_up_out = 2'b00;
  assign scan_dn_out = 2'b00;

  tile_north u_north (
    .clk           (clk),
    .rst_n         (rst_n),
    .cov_in_valid  (cov_in_valid),
    .cov_in_last   (cov_in_last),
    .cov_in_data   (cov_in_data),
    .cov_out_valid (cov_out_valid),
    .cov_out_last  (cov_out_last),
    .cov_out_data  (cov_out_data),
    .slot_free     (slot_free),
    .load_valid    (load_valid),
    .load_slot     (load_slot),
    .load_beat     (load_beat),
    .load_data     (load_data)
  );

  tile_skid u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (res_in_valid),
    .in_last   (res_in_last),
    .in_data   (res_in_data),
    .in_ready  (res_in_ready),
    .out_valid (upstream_valid),
    .out_last  (upstream_last),
    .out_data  (upstream_data),
    .out_pop   (upstream_pop)
  );

  tile_south u_south (
    .clk            (clk),
    .rst_n          (rst_n),
    .packet_valid   (packet_valid),
    .packet_last    (packet_last),
    .packet_data    (packet_data),
    .packet_free    (packet_free),
    .upstream_valid (upstream_valid),
    .upstream_last  (upstream_last),
    .upstream_data  (upstream_data),
    .upstream_pop   (upstream_pop),
    .res_out_ready  (res_out_ready),
    .res_out_valid  (res_out_valid),
    .res_out_last   (res_out_last),
    .res_out_data   (res_out_data)
  );

endmodule
