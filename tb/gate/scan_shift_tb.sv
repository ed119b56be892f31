// Scan shift through all eight chains of a cdm_engine netlist

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MIN_OVERLAP = 64;

  logic        core_clk = 1'b0;
  logic        ts_clk = 1'b0;
  logic        host_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        ts_rst_n = 1'b1;
  logic        host_rst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  logic [31:0] stamp_data = '0;
  logic        stamp_valid = 1'b0;
  wire         stamp_ready;
  wire  [31:0] result_data;
  wire         result_valid;
  logic        result_ready = 1'b0;

  cdm_engine dut (.*);

  int expected [CHAINS];
  int found [CHAINS];
  int longest;
  int shortest;
  int cycles;
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];
  logic [31:0] lfsr [CHAINS];
  bit failed;

  // Lag at which a chain's output repeats its input, or 0 if none does
  function automatic int lag_of(int chain);
    for (int lag = 1; lag <= cycles - MIN_OVERLAP; lag++) begin
      bit match = 1'b1;
      for (int cycle = lag; cycle < cycles && match; cycle++) begin
        match = seen[cycle][chain] === sent[cycle - lag][chain];
      end
      if (match) begin
        return lag;
      end
    end
    return 0;
  endfunction

  initial begin
    // Expected lengths
    longest = 0;
    shortest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_%0d=%%d", chain), expected[chain]) || expected[chain] <= 0) begin
        $fatal(1, "no length given for chain %0d (+chain_%0d=N)", chain, chain);
      end
      if (expected[chain] > longest) begin
        longest = expected[chain];
      end
      if (shortest == 0 || expected[chain] < shortest) begin
        shortest = expected[chain];
      end
    end
    cycles = 2 * longest + MIN_OVERLAP;
    sent = new[cycles];
    seen = new[cycles];

    // Shift: a different LFSR start for every chain, scan_in set well before
    // the rising edge and scan_out sampled just before it
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5679 * (chain + 1);
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], 1'b0} ^ (lfsr[chain][31] ? 32'h0040_0007 : 32'h0);
        sent[cycle][chain] = lfsr[chain][0];
      end
      scan_in = sent[cycle];
      #20;
      seen[cycle] = scan_out;
      #5 scan_clk = 1'b1;
      #25 scan_clk = 1'b0;
    end

    // Results
    for (int chain = 0; chain < CHAINS; chain++) begin
      found[chain] = lag_of(chain);
      $display("chain %0d  length found %4s  expected %4d  %s", chain,
               found[chain] == 0 ? "none" : $sformatf("%0d", found[chain]), expected[chain],
               found[chain] == expected[chain] ? "pass" : "FAIL");
      if (found[chain] != expected[chain]) begin
        failed = 1'b1;
        $error("chain %0d does not shift its own pattern in %0d cycles", chain, expected[chain]);
      end
    end

    if (10 * longest > 11 * shortest) begin
      failed = 1'b1;
      $error("chain lengths range from %0d to %0d, more than 10%% apart", shortest, longest);
    end
    $display("chain lengths %0d to %0d in %0d shift cycles", shortest, longest, cycles);
    $display("SCAN SHIFT %s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
