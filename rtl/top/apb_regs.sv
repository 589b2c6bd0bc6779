module apb_regs (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset_pin_n,
  input  logic        error_valid,
  input  logic [4:0]  error_flags,
  input  logic        batch_taken,
  input  logic        user_taken,
  input  logic [7:0]  started_sequence,
  input  logic        started_any,
  input  logic        array_busy,
  output logic [15:0] active_threshold,
  output logic [31:0] active_power_noise0,
  output logic [31:0] active_power_noise1
);

  localparam logic [31:0] ID_VALUE = 32'h4752_4531;

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_PENDING,
    APB_WAIT,
    APB_RESPOND
  } apb_state_t;

  apb_state_t  apb_state;
  logic        core_running_seen;
  logic        core_reset_seen;
  logic        src_start;
  logic        src_abort;
  logic        src_idle;
  logic        src_done;
  logic [32:0] src_response;
  logic        dst_valid;
  logic [44:0] dst_request;
  logic [32:0] dst_response;

  // core reset flag from the pin, without a clear so that presetn does not hide a core reset
  cdc_sync u_core_reset_sync (
    .clk     (pclk),
    .async_in(core_reset_pin_n),
    .sync_out(core_running_seen)
  );

  assign core_reset_seen = !core_running_seen;

  cdc_handshake #(
    .REQUEST_WIDTH (45),
    .RESPONSE_WIDTH(33)
  ) u_handshake (
    .src_clk     (pclk),
    .src_rst_n   (apb_rst_n),
    .src_start   (src_start),
    .src_abort   (src_abort),
    .src_request ({apb_pwrite, apb_paddr, apb_pwdata}),
    .src_idle    (src_idle),
    .src_done    (src_done),
    .src_response(src_response),
    .dst_clk     (clk),
    .dst_rst_n   (rst_n),
    .dst_valid   (dst_valid),
    .dst_request (dst_request),
    .dst_response(dst_response)
  );

  // apb side
  assign src_start = (apb_state == APB_PENDING) && apb_penable && !core_reset_seen && src_idle;
  assign src_abort = (apb_state == APB_WAIT) && !src_done && core_reset_seen;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_state <= APB_IDLE;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= 1'b0;
      case (apb_state)
        // a transfer may start in its access phase when presetn released during its setup phase
        APB_IDLE: begin
          if (apb_psel) begin
            apb_state <= APB_PENDING;
          end
        end
        // requests leave in the access phase only
        APB_PENDING: begin
          if (apb_penable && core_reset_seen) begin
            apb_state <= APB_RESPOND;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= {31'd0, apb_paddr == 12'h004};
          end else if (apb_penable && src_idle) begin
            apb_state <= APB_WAIT;
          end
        end
        APB_WAIT: begin
          if (src_done) begin
            apb_state <= APB_RESPOND;
            apb_pready <= 1'b1;
            apb_pslverr <= src_response[32];
            apb_prdata <= src_response[31:0];
          end else if (core_reset_seen) begin
            apb_state <= APB_RESPOND;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= {31'd0, apb_paddr == 12'h004};
          end
        end
        default: begin
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  // core side decode
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_data;
  logic [9:0]  register_index;
  logic        address_legal;
  logic        register_write;
  logic [31:0] read_data;

  assign access_write = dst_request[44];
  assign access_address = dst_request[43:32];
  assign access_data = dst_request[31:0];
  assign register_index = access_address[11:2];
  assign address_legal = (access_address[1:0] == 2'd0) && (register_index <= 10'd11);
  assign register_write = dst_valid && access_write && address_legal;

  logic [15:0] shadow_threshold;
  logic [15:0] shadow_power0;
  logic [15:0] shadow_power1;
  logic [15:0] shadow_noise;
  logic [4:0]  flags;
  logic [15:0] error_count;
  logic [15:0] batch_count;
  logic [31:0] user_count;
  logic        apply_pending;

  always_comb begin
    read_data = 32'd0;
    case (register_index)
      10'd1: read_data = {29'd0, apply_pending, array_busy, 1'b0};
      10'd2: read_data = {16'd0, shadow_threshold};
      10'd3: read_data = {16'd0, shadow_power0};
      10'd4: read_data = {16'd0, shadow_power1};
      10'd5: read_data = {16'd0, shadow_noise};
      10'd6: read_data = {27'd0, flags};
      10'd7: read_data = {16'd0, error_count};
      10'd8: read_data = {16'd0, batch_count};
      10'd9: read_data = user_count;
      10'd10: read_data = ID_VALUE;
      10'd11: read_data = {23'd0, started_any, started_sequence};
      default: read_data = 32'd0;
    endcase
  end

  assign dst_response = {!address_legal, address_legal ? read_data : 32'd0};

  // shadow set

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_threshold <= 16'h0000;
      shadow_power0 <= 16'h1000;
      shadow_power1 <= 16'h1000;
      shadow_noise <= 16'h0100;
    end else if (register_write) begin
      case (register_index)
        10'd2: shadow_threshold <= access_data[15:0];
        10'd3: shadow_power0 <= access_data[15:0];
        10'd4: shadow_power1 <= access_data[15:0];
        10'd5: shadow_noise <= access_data[15:0];
        default: ;
      endcase
    end
  end

  // power times inverse noise, one bit of noise a cycle, rerun after every write to them
  logic        power_write;
  logic        product_restart;
  logic        product_busy;
  logic        product_layer;
  logic [3:0]  product_step;
  logic [31:0] product_total;
  logic [15:0] product_power;
  logic [16:0] product_sum;
  logic [31:0] shadow_power_noise0;
  logic [31:0] shadow_power_noise1;

  assign power_write = register_write && (register_index >= 10'd3) && (register_index <= 10'd5);
  assign product_power = product_layer ? shadow_power1 : shadow_power0;
  assign product_sum = {1'b0, product_total[31:16]} + (product_total[0] ? {1'b0, product_power} : 17'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_restart <= 1'b0;
      product_busy <= 1'b0;
      product_layer <= 1'b0;
      product_step <= 4'd0;
      product_total <= 32'd0;
      shadow_power_noise0 <= 32'h0010_0000;
      shadow_power_noise1 <= 32'h0010_0000;
    end else if (power_write) begin
      product_restart <= 1'b1;
      product_busy <= 1'b1;
    end else if (product_restart) begin
      product_restart <= 1'b0;
      product_layer <= 1'b0;
      product_step <= 4'd0;
      product_total <= {16'd0, shadow_noise};
    end else if (product_busy) begin
      product_step <= product_step + 4'd1;
      product_total <= {product_sum, product_total[15:1]};
      if (product_step == 4'd15) begin
        product_layer <= 1'b1;
        product_total <= {16'd0, shadow_noise};
        if (product_layer) begin
          shadow_power_noise1 <= {product_sum, product_total[15:1]};
          product_busy <= 1'b0;
        end else begin
          shadow_power_noise0 <= {product_sum, product_total[15:1]};
        end
      end
    end
  end

  // apply waits until both products are final
  logic apply_now;

  assign apply_now = apply_pending && !product_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_pending <= 1'b0;
      active_threshold <= 16'h0000;
      active_power_noise0 <= 32'h0010_0000;
      active_power_noise1 <= 32'h0010_0000;
    end else begin
      if (register_write && (register_index == 10'd0) && access_data[0]) begin
        apply_pending <= 1'b1;
      end else if (apply_now) begin
        apply_pending <= 1'b0;
      end
      if (apply_now) begin
        active_threshold <= shadow_threshold;
        active_power_noise0 <= shadow_power_noise0;
        active_power_noise1 <= shadow_power_noise1;
      end
    end
  end

  // flags and counters
  logic [4:0] flag_clear;

  assign flag_clear = (register_write && (register_index == 10'd6)) ? access_data[4:0] : 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags <= 5'd0;
      error_count <= 16'd0;
      batch_count <= 16'd0;
      user_count <= 32'd0;
    end else begin
      flags <= (flags & ~flag_clear) | (error_valid ? error_flags : 5'd0);
      if (error_valid && (error_count != 16'hffff)) begin
        error_count <= error_count + 16'd1;
      end
      if (batch_taken) begin
        batch_count <= batch_count + 16'd1;
      end
      if (user_taken) begin
        user_count <= user_count + 32'd1;
      end
    end
  end

endmodule
