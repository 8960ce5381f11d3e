// ============================================================================
// scan_shift_tb.sv
// Scan shift through every chain of the netlist
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 256;

`define DCD_RESET_INIT 1'b1
`define DCD_TEST_INIT 1'b1
`include "dcd_slice_ports.svh"

  dcd_slice dut (.*);

  // The functional clocks keep running, so a clock mux left on its
  // functional input shifts at the wrong rate and fails the check.
  always #20.0 clk_scan = ~clk_scan;
  always #4.1665 clk_core = ~clk_core;
  always #5.0 clk_smp = ~clk_smp;
  always #10.0 clk_ctl = ~clk_ctl;

  // ==========================================================================
  // Shift
  // ==========================================================================
  int          length [CHAINS];
  int          cycles;
  logic [31:0] lfsr [CHAINS];
  logic        sent [];
  logic        seen [];

  // Chain k counts as length L when the bit applied before rising edge t is
  // on scan_out[k] between edges t + L and t + L + 1.
  task automatic shift();
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_scan);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain * cycles + cycle] = scan_out[chain];
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
        sent[chain * cycles + cycle] = lfsr[chain][0];
      end
    end
  endtask

  // Lag at which the whole tail of the output follows the input, else -1
  function automatic int observed(int chain);
    bit match;
    for (int lag = 1; lag + MARGIN / 2 < cycles; lag++) begin
      match = 1'b1;
      for (int cycle = lag; cycle < cycles && match; cycle++)
        match = seen[chain * cycles + cycle] === sent[chain * cycles + cycle - lag];
      if (match)
        return lag;
    end
    return -1;
  endfunction

  function automatic bit chain_correct(int chain);
    int wrong;
    int unknown;
    int first;
    int lag;
    logic out;
    logic in;

    wrong = 0;
    unknown = 0;
    first = -1;
    for (int cycle = length[chain]; cycle < cycles; cycle++) begin
      out = seen[chain * cycles + cycle];
      in = sent[chain * cycles + cycle - length[chain]];
      if ($isunknown(out))
        unknown++;
      else if (out !== in)
        wrong++;
      if (out !== in && first < 0)
        first = cycle;
    end
    if (wrong + unknown == 0) begin
      $display("chain %0d: length %0d, %0d bits out, all correct", chain, length[chain], cycles - length[chain]);
      return 1'b1;
    end
    lag = observed(chain);
    $display("chain %0d: length %0d, %0d bits out, %0d wrong, %0d unknown, first at shift %0d",
             chain, length[chain], cycles - length[chain], wrong, unknown, first);
    if (lag > 0)
      $display("chain %0d: the output follows the input at length %0d", chain, lag);
    else
      $display("chain %0d: the output follows the input at no length", chain);
    return 1'b0;
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin : run
    int longest;
    int given;
    int failures;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      given = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given) || given < 1) begin
        $display("SCAN SHIFT FAIL: no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = given;
      if (length[chain] > longest)
        longest = length[chain];
      lfsr[chain] = 32'h1357_9bdf + chain * 32'h0101_0101;
    end
    cycles = longest + MARGIN;
    sent = new[CHAINS * cycles];
    seen = new[CHAINS * cycles];

    shift();

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (!chain_correct(chain))
        failures++;

    if (failures == 0)
      $display("SCAN SHIFT PASS: %0d chains, %0d shifts", CHAINS, cycles);
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains wrong", failures, CHAINS);
    $finish;
  end

endmodule
