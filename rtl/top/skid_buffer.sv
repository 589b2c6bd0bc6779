module skid_buffer #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             in_take;
  logic             out_free;
  logic             load_out;
  logic             load_spare;

  assign in_take = in_valid && in_ready;
  assign out_free = !out_valid || out_ready;
  assign load_out = out_free && (spare_valid || in_take);
  assign load_spare = !out_free && in_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= spare_valid || in_take;
        spare_valid <= 1'b0;
        in_ready <= 1'b1;
      end else if (in_take) begin
        spare_valid <= 1'b1;
        in_ready <= 1'b0;
      end
    end
  end

  // no clock gate on registers that sample a port, because in verilator the gated clock
  // fires after a testbench that drives on the rising edge has already changed the port
  always_ff @(posedge clk) begin
    if (load_out) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (load_spare) begin
      spare_data <= in_data;
    end
  end

endmodule
