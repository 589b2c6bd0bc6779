module gre_top #(
  parameter int TILE_ROWS = 4,
  parameter int TILE_COLS = 3
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       pclk,
  input  logic                       presetn,

  input  logic                       cov_valid,
  output logic                       cov_ready,
  input  logic [127:0]               cov_data,

  output logic                       eig_valid,
  input  logic                       eig_ready,
  output logic                       eig_last,
  output logic [127:0]               eig_data,

  output logic                       grp_valid,
  input  logic                       grp_ready,
  output logic [63:0]                grp_data,

  input  logic [11:0]                apb_paddr,
  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  input  logic [31:0]                apb_pwdata,
  output logic [31:0]                apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr,

  input  logic [TILE_ROWS*130-1:0]   pt_in,
  output logic [TILE_ROWS*130-1:0]   pt_out,

  input  logic                       scan_en,
  input  logic                       scan_mode,
  input  logic [2*TILE_COLS+2:0]     scan_in,
  output logic [2*TILE_COLS+2:0]     scan_out
);

  // resets
  logic core_rst_n;
  logic apb_rst_n;

  rst_sync u_core_rst_sync (
    .clk      (clk),
    .rst_in_n (rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_n)
  );

  rst_sync u_apb_rst_sync (
    .clk      (pclk),
    .rst_in_n (presetn),
    .scan_mode(scan_mode),
    .rst_out_n(apb_rst_n)
  );

  // strip chains are stitched after placement
  assign scan_out = '0;

  // handshakes drop at once when a reset asserts, not one clock later
  logic ingress_ready;
  logic egress_valid;
  logic result_valid_out;
  logic eig_stage_valid;
  logic eig_stage_last;
  logic grp_stage_valid;

  // between the result units and their output stages
  logic         result_ready;
  logic [63:0]  result_data;
  logic         egress_ready;
  logic         egress_last;
  logic [127:0] egress_data;
  logic apb_ready;

  assign cov_ready = ingress_ready && core_rst_n;
  assign eig_valid = eig_stage_valid && core_rst_n;
  // the stage's data word has no reset, so its last bit counts only with the stage's valid
  assign eig_last = eig_valid && eig_stage_last;
  assign grp_valid = grp_stage_valid && core_rst_n;
  assign apb_pready = apb_ready && apb_rst_n;

  // covariance buffers
  logic [1:0]   ingress_write;
  logic [7:0]   ingress_address;
  logic [127:0] ingress_data;
  logic [1:0]   dispatch_read;
  logic [7:0]   dispatch_address;
  logic [127:0] cov_read_data [2];
  logic [1:0]   batch_closed;
  logic [6:0]   batch_users0;
  logic [6:0]   batch_users1;
  logic [1:0]   batch_truncated;
  logic [1:0]   batch_release;
  logic         error_valid;
  logic [4:0]   error_flags;

  cov_ingress u_cov_ingress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cov_valid      (cov_valid),
    .cov_ready      (ingress_ready),
    .cov_data       (cov_data),
    .ram_write      (ingress_write),
    .ram_address    (ingress_address),
    .ram_data       (ingress_data),
    .batch_closed   (batch_closed),
    .batch_users0   (batch_users0),
    .batch_users1   (batch_users1),
    .batch_truncated(batch_truncated),
    .batch_release  (batch_release),
    .error_valid    (error_valid),
    .error_flags    (error_flags)
  );

  for (genvar b = 0; b < 2; b++) begin : g_cov_ram
    sram_256x128 u_cov_ram (
      .clk         (clk),
      .chip_enable (ingress_write[b] || dispatch_read[b]),
      .write_enable(ingress_write[b]),
      .address     (ingress_write[b] ? ingress_address : dispatch_address),
      .write_data  (ingress_data),
      .read_data   (cov_read_data[b])
    );
  end

  // dispatch
  logic [15:0]             active_threshold;
  logic [31:0]             active_power_noise0;
  logic [31:0]             active_power_noise1;
  logic [TILE_COLS-1:0]    column_cov_valid;
  logic [TILE_COLS-1:0]    column_cov_last;
  logic [TILE_COLS*64-1:0] column_cov_data;
  logic [TILE_COLS-1:0]    column_res_valid;
  logic [TILE_COLS-1:0]    column_res_last;
  logic [TILE_COLS*64-1:0] column_res_data;
  logic [TILE_COLS-1:0]    column_res_ready;
  logic [TILE_COLS-1:0]    credit_return;
  logic                    slot_free;
  logic                    best_taken;
  logic                    eig_taken;
  logic                    user_taken;
  logic                    entry_available;
  logic [4:0]              entry_next;
  logic                    start_valid;
  logic [2:0]              start_batch;
  logic [7:0]              start_sequence;
  logic                    user_valid;
  logic [4:0]              user_entry;
  logic                    user_open;
  logic                    user_close;
  logic [6:0]              user_group;
  logic [2:0]              user_batch;
  logic                    end_valid;
  logic [2:0]              end_batch;
  logic [6:0]              end_users;
  logic                    end_truncated;
  logic [7:0]              started_sequence;
  logic                    started_any;
  logic                    array_busy;

  dispatch #(
    .TILE_ROWS(TILE_ROWS),
    .TILE_COLS(TILE_COLS)
  ) u_dispatch (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .batch_closed    (batch_closed),
    .batch_users0    (batch_users0),
    .batch_users1    (batch_users1),
    .batch_truncated (batch_truncated),
    .batch_release   (batch_release),
    .ram_read        (dispatch_read),
    .ram_address     (dispatch_address),
    .ram_data0       (cov_read_data[0]),
    .ram_data1       (cov_read_data[1]),
    .active_threshold(active_threshold),
    .column_valid    (column_cov_valid),
    .column_last     (column_cov_last),
    .column_data     (column_cov_data),
    .credit_return   (credit_return),
    .slot_free       (slot_free),
    .best_taken      (best_taken),
    .eig_taken       (eig_taken),
    .entry_available (entry_available),
    .entry_next      (entry_next),
    .start_valid     (start_valid),
    .start_batch     (start_batch),
    .start_sequence  (start_sequence),
    .user_valid      (user_valid),
    .user_entry      (user_entry),
    .user_open       (user_open),
    .user_close      (user_close),
    .user_group      (user_group),
    .user_batch      (user_batch),
    .end_valid       (end_valid),
    .end_batch       (end_batch),
    .end_users       (end_users),
    .end_truncated   (end_truncated),
    .started_sequence(started_sequence),
    .started_any     (started_any),
    .array_busy      (array_busy)
  );

  // results
  logic [1:0]   collect_write;
  logic [7:0]   collect_address;
  logic [127:0] collect_data;
  logic [1:0]   egress_read;
  logic [7:0]   egress_address;
  logic [127:0] eig_read_data [2];
  logic         result_valid;
  logic [17:0]  result_lambda0;
  logic [17:0]  result_lambda1;
  logic [4:0]   result_exponent;
  logic         result_two_layers;
  logic [4:0]   result_entry;
  logic [2:0]   result_batch;
  logic         written_valid;
  logic [2:0]   written_batch;
  logic         rate_valid;
  logic [4:0]   rate_entry;
  logic [12:0]  user_rate;

  result_collect #(
    .TILE_COLS(TILE_COLS)
  ) u_result_collect (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .column_valid     (column_res_valid),
    .column_last      (column_res_last),
    .column_data      (column_res_data),
    .column_ready     (column_res_ready),
    .credit_return    (credit_return),
    .ram_write        (collect_write),
    .ram_address      (collect_address),
    .ram_data         (collect_data),
    .result_valid     (result_valid),
    .result_lambda0   (result_lambda0),
    .result_lambda1   (result_lambda1),
    .result_exponent  (result_exponent),
    .result_two_layers(result_two_layers),
    .result_entry     (result_entry),
    .result_batch     (result_batch),
    .written_valid    (written_valid),
    .written_batch    (written_batch)
  );

  // collector writes take the port, egress reads wait
  for (genvar b = 0; b < 2; b++) begin : g_eig_ram
    sram_256x128 u_eig_ram (
      .clk         (clk),
      .chip_enable (collect_write[b] || egress_read[b]),
      .write_enable(collect_write[b]),
      .address     (collect_write[b] ? collect_address : egress_address),
      .write_data  (collect_data),
      .read_data   (eig_read_data[b])
    );
  end

  sinr_rate u_sinr_rate (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .start_valid      (start_valid),
    .start_batch      (start_batch),
    .power_noise0     (active_power_noise0),
    .power_noise1     (active_power_noise1),
    .result_valid     (result_valid),
    .result_lambda0   (result_lambda0),
    .result_lambda1   (result_lambda1),
    .result_exponent  (result_exponent),
    .result_two_layers(result_two_layers),
    .result_entry     (result_entry),
    .result_batch     (result_batch),
    .rate_valid       (rate_valid),
    .rate_entry       (rate_entry),
    .user_rate        (user_rate)
  );

  group_accum u_group_accum (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .start_valid    (start_valid),
    .start_batch    (start_batch),
    .start_sequence (start_sequence),
    .user_valid     (user_valid),
    .user_entry     (user_entry),
    .user_open      (user_open),
    .user_close     (user_close),
    .user_group     (user_group),
    .user_batch     (user_batch),
    .end_valid      (end_valid),
    .end_batch      (end_batch),
    .end_truncated  (end_truncated),
    .entry_available(entry_available),
    .entry_next     (entry_next),
    .rate_valid     (rate_valid),
    .rate_entry     (rate_entry),
    .user_rate      (user_rate),
    .grp_valid      (result_valid_out),
    .grp_ready      (result_ready),
    .grp_data       (result_data),
    .best_taken     (best_taken)
  );

  // output stages: grp_ready and eig_ready only steer these registers, since fanned out into the group table
  // and the egress state they missed their port budgets at the first clock tree of the new distribution
  skid_buffer #(
    .WIDTH(64)
  ) u_grp_stage (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .in_valid (result_valid_out),
    .in_ready (result_ready),
    .in_data  (result_data),
    .out_valid(grp_stage_valid),
    .out_ready(grp_ready),
    .out_data (grp_data)
  );

  eig_egress u_eig_egress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .start_valid  (start_valid),
    .start_batch  (start_batch),
    .end_valid    (end_valid),
    .end_batch    (end_batch),
    .end_users    (end_users),
    .written_valid(written_valid),
    .written_batch(written_batch),
    .ram_read     (egress_read),
    .ram_address  (egress_address),
    .ram_busy     (collect_write),
    .ram_data0    (eig_read_data[0]),
    .ram_data1    (eig_read_data[1]),
    .eig_valid    (egress_valid),
    .eig_ready    (egress_ready),
    .eig_last     (egress_last),
    .eig_data     (egress_data),
    .slot_free    (slot_free),
    .user_taken   (user_taken),
    .eig_taken    (eig_taken)
  );

  skid_buffer #(
    .WIDTH(129)
  ) u_eig_stage (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .in_valid (egress_valid),
    .in_ready (egress_ready),
    .in_data  ({egress_last, egress_data}),
    .out_valid(eig_stage_valid),
    .out_ready(eig_ready),
    .out_data ({eig_stage_last, eig_data})
  );

  // registers
  apb_regs u_apb_regs (
    .pclk               (pclk),
    .apb_rst_n          (apb_rst_n),
    .apb_paddr          (apb_paddr),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_ready),
    .apb_pslverr        (apb_pslverr),
    .clk                (clk),
    .rst_n              (core_rst_n),
    .core_reset_pin_n   (rst_n),
    .error_valid        (error_valid),
    .error_flags        (error_flags),
    .batch_taken        (best_taken),
    .user_taken         (user_taken),
    .started_sequence   (started_sequence),
    .started_any        (started_any),
    .array_busy         (array_busy),
    .active_threshold   (active_threshold),
    .active_power_noise0(active_power_noise0),
    .active_power_noise1(active_power_noise1)
  );

  // tile array, row 0 sits on the strip
  logic                   cov_chain_valid [TILE_ROWS+1][TILE_COLS];
  logic                   cov_chain_last  [TILE_ROWS+1][TILE_COLS];
  logic [63:0]            cov_chain_data  [TILE_ROWS+1][TILE_COLS];
  logic                   res_chain_valid [TILE_ROWS+1][TILE_COLS];
  logic                   res_chain_last  [TILE_ROWS+1][TILE_COLS];
  logic [63:0]            res_chain_data  [TILE_ROWS+1][TILE_COLS];
  logic                   res_chain_ready [TILE_ROWS+1][TILE_COLS];
  logic                   rst_chain       [TILE_ROWS+1][TILE_COLS];
  logic                   scan_en_chain   [TILE_ROWS+1][TILE_COLS];
  logic [1:0]             scan_up_chain   [TILE_ROWS+1][TILE_COLS];
  logic [1:0]             scan_dn_chain   [TILE_ROWS+1][TILE_COLS];
  logic [129:0]           pt_chain        [TILE_ROWS][TILE_COLS+1];

  for (genvar c = 0; c < TILE_COLS; c++) begin : g_column
    assign cov_chain_valid[0][c] = column_cov_valid[c];
    assign cov_chain_last[0][c] = column_cov_last[c];
    assign cov_chain_data[0][c] = column_cov_data[c*64 +: 64];
    assign column_res_valid[c] = res_chain_valid[0][c];
    assign column_res_last[c] = res_chain_last[0][c];
    assign column_res_data[c*64 +: 64] = res_chain_data[0][c];
    assign res_chain_ready[0][c] = column_res_ready[c];
    assign rst_chain[0][c] = core_rst_n;
    assign scan_en_chain[0][c] = scan_en;
    assign scan_up_chain[0][c] = scan_in[2*c +: 2];

    // nothing above the top row
    assign res_chain_valid[TILE_ROWS][c] = 1'b0;
    assign res_chain_last[TILE_ROWS][c] = 1'b0;
    assign res_chain_data[TILE_ROWS][c] = 64'd0;
    assign scan_dn_chain[TILE_ROWS][c] = scan_up_chain[TILE_ROWS][c];

    // the column credits keep every packet at or below the top row
    top_row_taken: assert property (@(posedge clk) disable iff (!core_rst_n) !cov_chain_valid[TILE_ROWS][c]);
  end

  for (genvar r = 0; r < TILE_ROWS; r++) begin : g_row
    assign pt_chain[r][0] = pt_in[r*130 +: 130];
    assign pt_out[r*130 +: 130] = pt_chain[r][TILE_COLS];

    for (genvar c = 0; c < TILE_COLS; c++) begin : g_col
      gre_tile u_tile (
        .clk          (clk),
        .pt_in        (pt_chain[r][c]),
        .pt_out       (pt_chain[r][c+1]),
        .cov_in_valid (cov_chain_valid[r][c]),
        .cov_in_last  (cov_chain_last[r][c]),
        .cov_in_data  (cov_chain_data[r][c]),
        .cov_out_valid(cov_chain_valid[r+1][c]),
        .cov_out_last (cov_chain_last[r+1][c]),
        .cov_out_data (cov_chain_data[r+1][c]),
        .res_out_valid(res_chain_valid[r][c]),
        .res_out_last (res_chain_last[r][c]),
        .res_out_data (res_chain_data[r][c]),
        .res_out_ready(res_chain_ready[r][c]),
        .res_in_valid (res_chain_valid[r+1][c]),
        .res_in_last  (res_chain_last[r+1][c]),
        .res_in_data  (res_chain_data[r+1][c]),
        .res_in_ready (res_chain_ready[r+1][c]),
        .rst_in_n     (rst_chain[r][c]),
        .rst_out_n    (rst_chain[r+1][c]),
        .scan_en_in   (scan_en_chain[r][c]),
        .scan_en_out  (scan_en_chain[r+1][c]),
        .scan_up_in   (scan_up_chain[r][c]),
        .scan_up_out  (scan_up_chain[r+1][c]),
        .scan_dn_in   (scan_dn_chain[r+1][c]),
        .scan_dn_out  (scan_dn_chain[r][c])
      );
    end
  end

endmodule
