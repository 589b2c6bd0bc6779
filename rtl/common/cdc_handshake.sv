module cdc_handshake #(
  parameter int REQUEST_WIDTH = 44,
  parameter int RESPONSE_WIDTH = 33
) (
  input  logic                      src_clk,
  input  logic                      src_rst_n,
  input  logic                      src_start,
  input  logic                      src_abort,
  input  logic [REQUEST_WIDTH-1:0]  src_request,
  output logic                      src_idle,
  output logic                      src_done,
  output logic [RESPONSE_WIDTH-1:0] src_response,

  input  logic                      dst_clk,
  input  logic                      dst_rst_n,
  output logic                      dst_valid,
  output logic [REQUEST_WIDTH-1:0]  dst_request,
  input  logic [RESPONSE_WIDTH-1:0] dst_response
);

  logic                      request;
  logic                      request_sequence;
  logic [REQUEST_WIDTH-1:0]  request_data;
  logic                      ack_seen;
  logic                      request_seen;
  logic                      ack;
  logic                      ack_sequence;
  logic [RESPONSE_WIDTH-1:0] response_data;

  // source side
  cdc_sync u_ack_sync (
    .clk     (src_clk),
    .async_in(ack),
    .sync_out(ack_seen)
  );

  // the ack synchronizer has no reset, so a source reset alone still sees an old ack until it falls
  assign src_idle = !request && !ack_seen;
  assign src_done = request && ack_seen && (ack_sequence == request_sequence);
  assign src_response = response_data;

  // a source reset clears the sequence bit one edge after the request falls, by which time the destination has
  // seen the request low, so the bit never changes while the destination may take it
  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      request <= 1'b0;
      if (!request) begin
        request_sequence <= 1'b0;
      end
    end else begin
      if (src_start) begin
        request <= 1'b1;
        request_sequence <= !request_sequence;
      end else if (src_done || src_abort) begin
        request <= 1'b0;
      end
    end
  end

  always_ff @(posedge src_clk) begin
    if (src_start) begin
      request_data <= src_request;
    end
  end

  // destination side
  cdc_sync u_request_sync (
    .clk     (dst_clk),
    .async_in(request),
    .sync_out(request_seen)
  );

  assign dst_valid = request_seen && !ack;
  assign dst_request = request_data;

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      ack <= 1'b0;
    end else if (dst_valid) begin
      ack <= 1'b1;
    end else if (!request_seen) begin
      ack <= 1'b0;
    end
  end

  // the answer loads only on a take out of reset and is never cleared, so a destination reset
  // alone cannot change it while the source may sample it
  always_ff @(posedge dst_clk) begin
    if (dst_rst_n && dst_valid) begin
      ack_sequence <= request_sequence;
      response_data <= dst_response;
    end
  end

endmodule
