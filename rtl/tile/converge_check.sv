module converge_check (
  input  logic             clk,
  input  logic [3:0][17:0] entry_re,
  input  logic [3:0][17:0] entry_im,
  input  logic [15:0]      threshold,
  output logic             converged
);

  logic [3:0][18:0] magnitude;
  logic [3:0]       below;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      logic [17:0] re;
      logic [17:0] im;

      re = entry_re[i][17] ? -entry_re[i] : entry_re[i];
      im = entry_im[i][17] ? -entry_im[i] : entry_im[i];
      magnitude[i] <= 19'(re) + 19'(im);
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      below[i] = magnitude[i] < 19'(threshold);
    end
  end

  always_ff @(posedge clk) begin
    converged <= &below;
  end

endmodule
