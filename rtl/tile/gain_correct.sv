module gain_correct (
  input  logic signed [24:0] value,
  input  logic               block,
  output logic signed [23:0] scaled
);

  logic signed [44:0] wide;
  logic signed [44:0] half;
  logic signed [44:0] product;
  logic               tie;

  assign wide = 45'(value);

  // gc(v, 4) for the cross-block sums, else gc(v, 0)
  assign half = block ? 45'sh80_0000 : 45'sh8_0000;

  // 636751 = 2^19 + 2^17 - 2^14 - 2^11 - 2^8 + 2^6 + 2^4 - 1
  assign product = (wide <<< 19) + (wide <<< 17) - (wide <<< 14) - (wide <<< 11) - (wide <<< 8)
                 + (wide <<< 6) + (wide <<< 4) - wide + half;

  // half an output lsb is already in the product, so an exact tie only has to clear the lsb to round half to even
  assign tie = block ? product[23:0] == 24'd0 : product[19:0] == 20'd0;

  assign scaled = block ? {{3{product[44]}}, product[44:25], product[24] & !tie}
                        : {product[43:21], product[20] & !tie};

endmodule
