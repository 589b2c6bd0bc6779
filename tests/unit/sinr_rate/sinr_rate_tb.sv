module sinr_rate_tb;

  localparam int MAX_VECTORS = 8192;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start_valid = 1'b0;
  logic [2:0]  start_batch = '0;
  logic [31:0] power_noise0 = '0;
  logic [31:0] power_noise1 = '0;
  logic        result_valid = 1'b0;
  logic [17:0] result_lambda0 = '0;
  logic [17:0] result_lambda1 = '0;
  logic [4:0]  result_exponent = '0;
  logic        result_two_layers = 1'b0;
  logic [4:0]  result_entry = '0;
  logic [2:0]  result_batch = '0;
  logic        rate_valid;
  logic [4:0]  rate_entry;
  logic [12:0] user_rate;

  sinr_rate dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .start_valid      (start_valid),
    .start_batch      (start_batch),
    .power_noise0     (power_noise0),
    .power_noise1     (power_noise1),
    .result_valid     (result_valid),
    .result_lambda0   (result_lambda0),
    .result_lambda1   (result_lambda1),
    .result_exponent  (result_exponent),
    .result_two_layers(result_two_layers),
    .result_entry     (result_entry),
    .result_batch     (result_batch),
    .rate_valid       (rate_valid),
    .rate_entry       (rate_entry),
    .user_rate        (user_rate)
  );

  always #0.5 clk = ~clk;

  logic [63:0] config_words [8];
  logic [71:0] vectors [MAX_VECTORS];
  logic [31:0] count_word [1];
  int          count;
  int          sent = 0;
  int          checked = 0;
  int          errors = 0;
  logic [17:0] expected [$];

  // results leave in issue order
  always @(negedge clk) begin
    if (rst_n && rate_valid) begin
      logic [17:0] want;
      if (expected.size() == 0) begin
        errors++;
        $display("BENCH FAIL rate without a result");
      end else begin
        want = expected.pop_front();
        if (user_rate !== want[12:0] || rate_entry !== want[17:13]) begin
          errors++;
          if (errors <= 10) begin
            $display("vector %0d: rate %0d entry %0d, expected %0d entry %0d", checked, user_rate, rate_entry, want[12:0], want[17:13]);
          end
        end
      end
      checked++;
    end
  end

  initial begin
    string prefix;
    int gap;
    if (!$value$plusargs("case=%s", prefix)) begin
      $display("BENCH FAIL no +case");
      $finish;
    end
    $readmemh({prefix, ".config.hex"}, config_words);
    $readmemh({prefix, ".vectors.hex"}, vectors);
    $readmemh({prefix, ".count.hex"}, count_word);
    count = count_word[0];
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // one configuration per batch number
    for (int b = 0; b < 8; b++) begin
      @(negedge clk);
      start_valid = 1'b1;
      start_batch = 3'(b);
      power_noise0 = config_words[b][63:32];
      power_noise1 = config_words[b][31:0];
    end
    @(negedge clk);
    start_valid = 1'b0;

    // results at most one per five cycles, as from the collector
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      result_valid = 1'b1;
      result_lambda0 = vectors[i][69:52];
      result_lambda1 = vectors[i][49:32];
      result_exponent = vectors[i][28:24];
      result_two_layers = vectors[i][20];
      result_batch = vectors[i][18:16];
      result_entry = 5'(i);
      expected.push_back({5'(i), vectors[i][12:0]});
      sent++;
      @(negedge clk);
      result_valid = 1'b0;
      gap = 3 + (i % 4);
      repeat (gap) @(negedge clk);
    end
    repeat (40) @(negedge clk);
    $display("sent %0d checked %0d errors %0d", sent, checked, errors);
    if (errors == 0 && checked == count) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
