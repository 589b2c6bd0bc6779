module rst_sync #(
  parameter int STAGES = 2,
  parameter bit GATE_OUTPUT = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= '0;
    end else begin
      stage <= (stage << 1) | STAGES'(1);
    end
  end

  // scan takes the reset straight from the pin; a gated output also follows the clear input's level, because
  // a stage whose input starts low sees no falling edge in a two-state simulation and would keep its random value
  assign rst_out_n = scan_mode ? rst_in_n : stage[STAGES-1] && (rst_in_n || !GATE_OUTPUT);

endmodule
