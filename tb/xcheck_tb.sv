// ============================================================================
// xcheck_tb.sv
// Four-state check of control outputs after reset
// ============================================================================
`timescale 1ns/1ps

module xcheck_tb;

`define DCD_READY_INIT 1'b1
`include "dcd_slice_ports.svh"

  dcd_slice dut (.*);

  always #4.1665 clk_core = ~clk_core;
  always #5.0 clk_smp = ~clk_smp;
  always #10.0 clk_ctl = ~clk_ctl;

  // ==========================================================================
  // Checks after reset
  // ==========================================================================
  bit checking = 1'b0;
  int unknown = 0;
  int checked = 0;

  task automatic flag(string name);
    unknown++;
    if (unknown <= 10)
      $display("unknown %s at %0.1f ns", name, $realtime);
  endtask

  always @(posedge clk_core) begin
    if (checking) begin
      checked++;
      if ($isunknown(dec_valid))
        flag("dec_valid");
      if ($isunknown(dec_first))
        flag("dec_first");
      if ($isunknown(dec_last))
        flag("dec_last");
      if ($isunknown(dec_error))
        flag("dec_error");
    end
  end

  always @(posedge clk_ctl) begin
    if (checking) begin
      checked++;
      if ($isunknown(ctl_in_ready))
        flag("ctl_in_ready");
      if ($isunknown(ctl_out_valid))
        flag("ctl_out_valid");
      if ($isunknown(ctl_out_first))
        flag("ctl_out_first");
      if ($isunknown(ctl_out_last))
        flag("ctl_out_last");
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  task automatic send(logic first, logic last, logic [31:0] data);
    @(negedge clk_ctl);
    ctl_in_valid = 1'b1;
    ctl_in_first = first;
    ctl_in_last = last;
    ctl_in_data = data;
    do
      @(posedge clk_ctl);
    while (ctl_in_ready !== 1'b1 && $realtime < 20000.0);
    @(negedge clk_ctl);
    ctl_in_valid = 1'b0;
  endtask

  initial begin
    // A run with +no_reset never asserts the resets, so the outputs must stay unknown.
    if ($test$plusargs("no_reset")) begin
      rst_core_n = 1'b1;
      rst_smp_n = 1'b1;
      rst_ctl_n = 1'b1;
    end
    #200.0;
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    rst_ctl_n = 1'b1;
    repeat (4) @(posedge clk_ctl);
    checking = 1'b1;

    // A register read and a short sample stream with a frame marker
    send(1'b1, 1'b1, 32'h2000_0000);
    for (int i = 0; i < 64; i++) begin
      @(negedge clk_smp);
      smp_valid = 1'b1;
      smp_frame = i == 0;
      smp_data = {4'h0, 20'(i * 3), 4'h0, 20'(i * 5)};
    end
    @(negedge clk_smp);
    smp_valid = 1'b0;
    smp_frame = 1'b0;
    repeat (100) @(posedge clk_ctl);

    if (checked == 0)
      $display("XCHECK FAIL: no output was sampled");
    else if (unknown > 0)
      $display("XCHECK FAIL: %0d unknown control outputs after reset", unknown);
    else
      $display("XCHECK PASS: %0d samples of eight control outputs, none unknown", checked);
    $finish;
  end

endmodule
