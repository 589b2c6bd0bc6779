module tile_north (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cov_in_valid,
  input  logic        cov_in_last,
  input  logic [63:0] cov_in_data,
  output logic        cov_out_valid,
  output logic        cov_out_last,
  output logic [63:0] cov_out_data,
  input  logic [1:0]  slot_free,
  output logic        load_valid,
  output logic        load_slot,
  output logic [2:0]  load_beat,
  output logic [63:0] load_data
);

  logic [63:0] data;
  logic [2:0]  beat;
  logic [1:0]  loading;
  logic [1:0]  free;
  logic        header;
  logic        take;
  logic        slot;
  logic        take_held;
  logic        slot_held;
  logic        forward;

  // beat position on the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= 3'd0;
    end else if (cov_in_valid) begin
      if (cov_in_last) begin
        beat <= 3'd0;
      end else begin
        beat <= beat + 3'd1;
      end
    end
  end

  // the core marks a slot busy only after its beat 4 is loaded, which is a
  // cycle after a following header can already be on the pins, so the slot
  // in the load register is masked here.
  assign loading = load_valid ? (load_slot ? 2'b10 : 2'b01) : 2'b00;
  assign free = slot_free & ~loading;

  // take or forward, decided on the header
  assign header = cov_in_valid && beat == 3'd0;
  assign take = header ? free != 2'b00 : take_held;
  assign slot = header ? !free[0] : slot_held;
  assign forward = cov_in_valid && !take;

  always_ff @(posedge clk) begin
    if (header) begin
      take_held <= take;
      slot_held <= slot;
    end
  end

  // one register stage feeds both the core and the tile above
  always_ff @(posedge clk) begin
    data <= cov_in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      cov_out_valid <= 1'b0;
      cov_out_last <= 1'b0;
    end else begin
      load_valid <= cov_in_valid && take;
      cov_out_valid <= forward;
      cov_out_last <= forward && cov_in_last;
    end
  end

  always_ff @(posedge clk) begin
    load_slot <= slot;
    load_beat <= beat;
  end

  assign load_data = data;
  assign cov_out_data = data;

  // packet framing
  always @(posedge clk) begin
    if (rst_n && cov_in_valid) begin
      framing: assert (cov_in_last == (beat == 3'd4));
    end
  end

endmodule
