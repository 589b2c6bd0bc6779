module micro_rotation #(
  parameter int SHIFT = 0
) (
  input  logic signed [23:0] x,
  input  logic signed [23:0] y,
  input  logic               positive,
  output logic signed [23:0] x_out,
  output logic signed [23:0] y_out
);

  logic signed [23:0] x_shifted;
  logic signed [23:0] y_shifted;

  assign x_shifted = x >>> SHIFT;
  assign y_shifted = y >>> SHIFT;

  // one adder per output, subtracting by inversion and carry in
  assign x_out = x + (y_shifted ^ {24{positive}}) + 24'(positive);
  assign y_out = y + (x_shifted ^ {24{!positive}}) + 24'(!positive);

endmodule
