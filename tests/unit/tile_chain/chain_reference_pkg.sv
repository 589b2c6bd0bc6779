package chain_reference_pkg;

  // the core model derives its "result" from the packet bits, so that the
  // bench can predict every field of the southbound packet.

  function automatic logic [17:0] model_diag(input logic [319:0] beats, input int index);
    return {beats[128 + 2*index +: 2], beats[64 + 16*index +: 16]};
  endfunction

  function automatic logic [39:0] model_vector(input logic [319:0] beats, input int row, input int column);
    logic [255:0] word;
    int           offset;
    word = {beats[319:192], beats[319:192]};
    offset = (row*4 + column) * 8;
    return {word[offset + 64 +: 20], word[offset +: 20]};
  endfunction

  function automatic logic [2:0] model_sweeps(input logic [319:0] beats);
    return beats[191:189];
  endfunction

  // expected southbound packet, written from the packet format
  function automatic logic [15:0] q15(input logic [19:0] value);
    int whole;
    int quotient;
    int remainder;
    whole = int'(signed'(value));
    quotient = whole >>> 3;
    remainder = whole - quotient * 8;
    if (remainder > 4 || (remainder == 4 && quotient % 2 != 0)) begin
      quotient = quotient + 1;
    end
    if (quotient > 32767) begin
      quotient = 32767;
    end
    if (quotient < -32768) begin
      quotient = -32768;
    end
    return 16'(quotient);
  endfunction

  function automatic logic [319:0] expected_result(input logic [319:0] beats);
    int          order [4];
    int          swap;
    logic [17:0] value [4];
    logic [63:0] result [5];
    logic [39:0] entry;
    for (int i = 0; i < 4; i++) begin
      value[i] = model_diag(beats, i);
      order[i] = i;
    end
    // stable insertion sort, largest first
    for (int i = 1; i < 4; i++) begin
      for (int j = i; j > 0; j--) begin
        if (signed'(value[order[j]]) > signed'(value[order[j-1]])) begin
          swap = order[j];
          order[j] = order[j-1];
          order[j-1] = swap;
        end
      end
    end
    result[0] = '0;
    result[0][17:0] = value[order[0]];
    result[0][35:18] = value[order[1]];
    result[0][57:36] = beats[21:0];
    result[0][60:58] = model_sweeps(beats);
    for (int mode = 0; mode < 2; mode++) begin
      for (int row = 0; row < 4; row++) begin
        entry = model_vector(beats, row, order[mode]);
        result[1 + 2*mode + row/2][32*(row%2) +: 16] = q15(entry[19:0]);
        result[1 + 2*mode + row/2][32*(row%2) + 16 +: 16] = q15(entry[39:20]);
      end
    end
    return {result[4], result[3], result[2], result[1], result[0]};
  endfunction

endpackage
