// Scan shift through every chain of the stitched netlists

`timescale 1ns / 1ps

module scan_shift_tb;

// The top with its eight partitions, or the partition alone
`ifdef SCAN_TOP
  localparam int CHAINS = 34;
`else
  localparam int CHAINS = 4;
`endif
  // Samples beyond the longest chain, and the least run of them that must
  // match before a length counts as measured.
  localparam int EXTRA = 256;
  localparam int MATCH = 64;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  burst_correlator dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(1'b1),
    .presetn(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  port_correlator dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  int length [CHAINS];
  bit invert [CHAINS];
  bit stimulus [CHAINS][];
  logic response [CHAINS][];
  int cycles;

  // Chains as the layout stitched them
  // Lengths and polarity come from the netlists as +chain_length_N and
  // +chain_invert_N. A chain of L scan flops alone inverts when L is odd,
  // because the kit's scan flop has QN only.
  initial begin
    int longest;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int value;
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", c), length[c])
          || !$value$plusargs($sformatf("chain_invert_%0d=%%d", c), value))
        $fatal(1, "SCAN SHIFT FAIL: no length or polarity given for chain %0d", c);
      if (length[c] < 1)
        $fatal(1, "SCAN SHIFT FAIL: chain %0d has length %0d", c, length[c]);
      invert[c] = value[0];
      if (invert[c] != length[c][0])
        $display("note: chain %0d passes an odd number of inverters besides its %0d flops", c, length[c]);
      if (length[c] > longest)
        longest = length[c];
    end
    cycles = longest + EXTRA;

    // Random streams
    // Each chain has its own seed, so that two chains swapped at the pins
    // do not pass.
    for (int c = 0; c < CHAINS; c++) begin
      logic [31:0] state;
      stimulus[c] = new[cycles];
      response[c] = new[cycles];
      state = 32'h1234_5678 ^ (32'h9e37_79b9 * (c + 1));
      for (int t = 0; t < cycles; t++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stimulus[c][t] = state[0];
      end
    end

    // Shift at 10 ns
    // Inputs change with the falling edge and outputs are sampled late in
    // the high phase. After rising edge t the last flop of a chain of L
    // flops holds the bit given before edge t - L + 1.
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = stimulus[c][t];
      #5;
      clk = 1'b1;
      pclk = 1'b1;
      #4;
      for (int c = 0; c < CHAINS; c++)
        response[c][t] = scan_out[c];
      #1;
      clk = 1'b0;
      pclk = 1'b0;
    end

    check_chains();
    $finish;
  end

  // True when every sample from the chain's first full pass on equals the
  // bit shifted in length clocks earlier, inverted or not. A wrong length
  // matches a random stream by chance with odds below 2^-64.
  function automatic bit follows(int c, int chain_length, bit inverted);
    for (int t = chain_length - 1; t < cycles; t++)
      if (response[c][t] !== (stimulus[c][t - chain_length + 1] ^ inverted))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string polarity(bit inverted);
    return inverted ? "inverted" : "not inverted";
  endfunction

  function automatic string stuck_level(int c);
    logic first;
    first = response[c][cycles - EXTRA];
    for (int t = cycles - EXTRA; t < cycles; t++)
      if (response[c][t] !== first)
        return "";
    return $sformatf("%b", first);
  endfunction

  task automatic check_chains();
    int failures;
    int flops;
    failures = 0;
    flops = 0;
    for (int c = 0; c < CHAINS; c++) begin
      string stuck;
      bit found;
      if (follows(c, length[c], invert[c])) begin
        $display("chain %2d: scan_out[%0d] follows scan_in[%0d] after %0d flops, %s, as in the layout",
                 c, c, c, length[c], polarity(invert[c]));
        flops += length[c];
        continue;
      end
      failures++;
      stuck = stuck_level(c);
      if (stuck != "") begin
        $display("FAIL: chain %0d: scan_out[%0d] is stuck at %s, the layout has %0d flops",
                 c, c, stuck, length[c]);
        continue;
      end
      found = 1'b0;
      for (int measured = 1; measured <= cycles - MATCH; measured++)
        for (int inverted = 0; inverted < 2; inverted++)
          if (follows(c, measured, inverted[0])) begin
            $display("FAIL: chain %0d: scan_out[%0d] follows scan_in[%0d] after %0d flops, %s, the layout has %0d flops, %s",
                     c, c, c, measured, polarity(inverted[0]), length[c], polarity(invert[c]));
            found = 1'b1;
          end
      if (!found)
        $display("FAIL: chain %0d: scan_out[%0d] does not follow scan_in[%0d] at any length up to %0d, the layout has %0d flops",
                 c, c, c, cycles - MATCH, length[c]);
    end
    if (failures > 0)
      $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d clocks", CHAINS, flops, cycles);
  endtask

endmodule
