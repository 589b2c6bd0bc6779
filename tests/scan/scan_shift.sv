module scan_shift #(
  parameter int Chains = 4
) (
  input  logic              clk,
  output logic [Chains-1:0] scan_in,
  input  logic [Chains-1:0] scan_out
);

  // chains.svh is written from the level's scan_chains.txt, one chain a line in port order
  `include "chains.svh"

  int length [Chains];
  string name [Chains];
  int longest = 0;

  initial begin
    if (ReportedChains != Chains) $fatal(1, "the report lists %0d chains, the bench drives %0d", ReportedChains, Chains);
    for (int chain = 0; chain < Chains; chain++) begin
      length[chain] = chain_length(chain);
      name[chain] = chain_name(chain);
      if (length[chain] < 1) $fatal(1, "chain %s has no length", name[chain]);
      longest = length[chain] > longest ? length[chain] : longest;
    end
  end

  // each chain is compared over 256 bits once it is full
  localparam int Compared = 256;
  logic [Chains-1:0] driven [];
  logic [Chains-1:0] seen [];
  int cycles;

  initial begin
    int wrong;
    int failed;
    scan_in = '0;
    failed = 0;
    #1;
    cycles = longest + Compared;
    driven = new[cycles];
    seen = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      driven[cycle] = Chains'($urandom());
      scan_in = driven[cycle];
    end
    @(negedge clk);

    // every scan flop passes QN on, so a chain of odd length inverts
    for (int chain = 0; chain < Chains; chain++) begin
      wrong = 0;
      for (int cycle = length[chain]; cycle < length[chain] + Compared; cycle++) begin
        if (seen[cycle][chain] !== (driven[cycle - length[chain]][chain] ^ length[chain][0])) wrong++;
      end
      if (wrong == 0) begin
        $display("chain %s: %0d flops, %0d bits shifted through", name[chain], length[chain], Compared);
      end else begin
        failed++;
        $display("chain %s: %0d of %0d bits wrong for a length of %0d, %s", name[chain], wrong, Compared,
                 length[chain], measured(chain));
      end
    end
    if (failed > 0) $fatal(1, "scan shift failed on %0d of %0d chains", failed, Chains);
    $display("scan shift passed on %0d chains", Chains);
    $finish;
  end

  // the length whose last bits match, if any, for the message
  function automatic string measured(int chain);
    for (int delay = 1; delay < cycles - 64; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1;
        for (int cycle = cycles - 64; cycle < cycles; cycle++) begin
          if (seen[cycle][chain] !== (driven[cycle - delay][chain] ^ polarity[0])) match = 0;
        end
        if (match && polarity == 0) return $sformatf("output follows the input after %0d cycles", delay);
        if (match) return $sformatf("output follows the inverted input after %0d cycles", delay);
      end
    end
    return "output follows no input";
  endfunction

endmodule
