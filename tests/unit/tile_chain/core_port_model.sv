module core_port_model (
  input  logic             clk,
  input  logic             rst,
  output logic [1:0]       slot_free,
  input  logic             load_valid,
  input  logic             load_slot,
  input  logic [2:0]       load_beat,
  input  logic [63:0]      load_data,
  output logic             done_valid,
  output logic             done_slot,
  input  logic             done_ready,
  output logic [4*18-1:0]  done_diag,
  output logic [16*40-1:0] done_vectors,
  output logic [37:0]      done_header,
  output logic [2:0]       done_sweeps
);

  import chain_reference_pkg::*;

  logic [319:0] beats [2];
  logic [1:0]   busy;
  logic [1:0]   filling;
  logic [1:0]   available_before;
  logic [1:0]   loaded;
  logic [1:0]   finished;
  int           timer [2];
  int           hold_min;
  int           hold_max;
  int           loads;
  int           errors;
  logic         presenting;
  logic         presented;

  initial begin
    hold_min = 20;
    hold_max = 200;
    void'($value$plusargs("hold_min=%d", hold_min));
    void'($value$plusargs("hold_max=%d", hold_max));
    loads = 0;
    errors = 0;
  end

  assign slot_free = ~busy;
  assign done_valid = presenting;
  assign done_slot = presented;
  assign done_header = beats[presented][37:0];
  assign done_sweeps = model_sweeps(beats[presented]);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      done_diag[18*i +: 18] = model_diag(beats[presented], i);
    end
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 4; column++) begin
        done_vectors[(row*4 + column)*40 +: 40] = model_vector(beats[presented], row, column);
      end
    end
  end

  always_ff @(posedge clk) begin
    available_before <= ~busy & ~filling;
    if (rst) begin
      busy <= 2'b00;
      filling <= 2'b00;
      loaded <= 2'b00;
      finished <= 2'b00;
      presenting <= 1'b0;
      presented <= 1'b0;
    end else begin
      if (load_valid) begin
        beats[load_slot][64*load_beat +: 64] <= load_data;
        // like the core, a slot shows busy from the cycle after its beat 4
        if (load_beat == 3'd0) begin
          if (busy[load_slot] || filling[load_slot]) begin
            $error("core model: header loaded into busy slot %0d", load_slot);
            errors <= errors + 1;
          end
          if (available_before == 2'b00 || load_slot != !available_before[0]) begin
            $error("core model: header loaded into slot %0d, free slots were %b", load_slot, available_before);
            errors <= errors + 1;
          end
          filling[load_slot] <= 1'b1;
          loads <= loads + 1;
        end
        if (load_beat == 3'd4) begin
          filling[load_slot] <= 1'b0;
          busy[load_slot] <= 1'b1;
          loaded[load_slot] <= 1'b1;
          timer[load_slot] <= $urandom_range(hold_max, hold_min);
        end
      end
      for (int s = 0; s < 2; s++) begin
        if (loaded[s] && !finished[s]) begin
          if (timer[s] == 0) begin
            finished[s] <= 1'b1;
          end else begin
            timer[s] <= timer[s] - 1;
          end
        end
      end
      if (!presenting) begin
        if (finished[0] || finished[1]) begin
          presenting <= 1'b1;
          presented <= !finished[0];
        end
      end else if (done_ready) begin
        presenting <= 1'b0;
        busy[presented] <= 1'b0;
        loaded[presented] <= 1'b0;
        finished[presented] <= 1'b0;
      end
      if (done_ready && !presenting) begin
        $error("core model: done_ready without done_valid");
        errors <= errors + 1;
      end
    end
  end

endmodule
