module gre_tile (
  input  logic         clk,
  input  logic [129:0] pt_in,
  output logic [129:0] pt_out,
  input  logic         cov_in_valid,
  input  logic         cov_in_last,
  input  logic [63:0]  cov_in_data,
  output logic         res_out_valid,
  output logic         res_out_last,
  output logic [63:0]  res_out_data,
  input  logic         res_out_ready,
  input  logic         rst_in_n,
  input  logic         scan_en_in,
  input  logic [1:0]   scan_up_in,
  output logic [1:0]   scan_dn_out,
  output logic         cov_out_valid,
  output logic         cov_out_last,
  output logic [63:0]  cov_out_data,
  input  logic         res_in_valid,
  input  logic         res_in_last,
  input  logic [63:0]  res_in_data,
  output logic         res_in_ready,
  output logic         rst_out_n,
  output logic         scan_en_out,
  output logic [1:0]   scan_up_out,
  input  logic [1:0]   scan_dn_in
);

  logic                rst_n;
  logic                core_reset;
  logic [1:0]          slot_free;
  logic                load_valid;
  logic                load_slot;
  logic [2:0]          load_beat;
  logic [63:0]         load_data;
  logic                done_valid;
  logic                done_slot;
  logic                done_ready;
  logic [4*18-1:0]     done_diag;
  logic [16*2*20-1:0]  done_vectors;
  logic [37:0]         done_header;
  logic [2:0]          done_sweeps;
  logic                packet_valid;
  logic                packet_last;
  logic [63:0]         packet_data;
  logic                packet_free;

  tile_passthrough u_passthrough (
    .clk    (clk),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

  tile_chain u_chain (
    .clk           (clk),
    .rst_n         (rst_n),
    .cov_in_valid  (cov_in_valid),
    .cov_in_last   (cov_in_last),
    .cov_in_data   (cov_in_data),
    .cov_out_valid (cov_out_valid),
    .cov_out_last  (cov_out_last),
    .cov_out_data  (cov_out_data),
    .res_out_valid (res_out_valid),
    .res_out_last  (res_out_last),
    .res_out_data  (res_out_data),
    .res_out_ready (res_out_ready),
    .res_in_valid  (res_in_valid),
    .res_in_last   (res_in_last),
    .res_in_data   (res_in_data),
    .res_in_ready  (res_in_ready),
    .rst_in_n      (rst_in_n),
    .rst_out_n     (rst_out_n),
    .scan_en_in    (scan_en_in),
    .scan_en_out   (scan_en_out),
    .scan_up_out   (scan_up_out),
    .scan_dn_out   (scan_dn_out),
    .slot_free     (slot_free),
    .load_valid    (load_valid),
    .load_slot     (load_slot),
    .load_beat     (load_beat),
    .load_data     (load_data),
    .packet_valid  (packet_valid),
    .packet_last   (packet_last),
    .packet_data   (packet_data),
    .packet_free   (packet_free)
  );

  assign core_reset = !rst_n;

  tile_core u_core (
    .clk          (clk),
    .rst          (core_reset),
    .slot_free    (slot_free),
    .load_valid   (load_valid),
    .load_slot    (load_slot),
    .load_beat    (load_beat),
    .load_data    (load_data),
    .done_valid   (done_valid),
    .done_slot    (done_slot),
    .done_ready   (done_ready),
    .done_diag    (done_diag),
    .done_vectors (done_vectors),
    .done_header  (done_header),
    .done_sweeps  (done_sweeps)
  );

  eig_sort u_sort (
    .clk          (clk),
    .rst_n        (rst_n),
    .done_valid   (done_valid),
    .done_ready   (done_ready),
    .done_diag    (done_diag),
    .done_vectors (done_vectors),
    .done_header  (done_header),
    .done_sweeps  (done_sweeps),
    .packet_free  (packet_free),
    .packet_valid (packet_valid),
    .packet_last  (packet_last),
    .packet_data  (packet_data)
  );

endmodule
