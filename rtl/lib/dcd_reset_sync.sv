// ============================================================================
// dcd_reset_sync.sv
// Staged reset synchronizer with test bypass
// ============================================================================

module dcd_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic mem_enable,
  output logic rst_n
);

  // Assertion is synchronized as well as release, and the SRAM enables
  // (mem_enable) drop one cycle before the domain's registers are reset. A
  // register that feeds an SRAM input therefore never clears while the SRAM
  // input registers sample it with an enable still set.
  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign mem_enable = stage2;

  // Scan test drives the resets straight from the port.
  assign rst_n = test_mode ? rst_in_n : stage3;

endmodule
