// ============================================================================
// dcd_slice_ports.svh
// Signals of every dcd_slice port, for a bench that connects the block
// with dcd_slice dut (.*). A bench may define, before the include, the
// first value of the resets (DCD_RESET_INIT), of the two ready inputs
// (DCD_READY_INIT) and of test_mode and scan_en (DCD_TEST_INIT).
// ============================================================================
`ifndef DCD_RESET_INIT
`define DCD_RESET_INIT 1'b0
`endif
`ifndef DCD_READY_INIT
`define DCD_READY_INIT 1'b0
`endif
`ifndef DCD_TEST_INIT
`define DCD_TEST_INIT 1'b0
`endif

  logic        clk_core = 1'b0;
  logic        clk_smp = 1'b0;
  logic        clk_ctl = 1'b0;
  logic        clk_scan = 1'b0;
  logic        rst_core_n = `DCD_RESET_INIT;
  logic        rst_smp_n = `DCD_RESET_INIT;
  logic        rst_ctl_n = `DCD_RESET_INIT;
  logic        smp_valid = 1'b0;
  logic        smp_frame = 1'b0;
  logic [47:0] smp_data = '0;
  logic        dec_valid;
  logic        dec_ready = `DCD_READY_INIT;
  logic [63:0] dec_data;
  logic        dec_first;
  logic        dec_last;
  logic        dec_error;
  logic [8:0]  dec_term;
  logic        ctl_in_valid = 1'b0;
  logic        ctl_in_ready;
  logic [31:0] ctl_in_data = '0;
  logic        ctl_in_first = 1'b0;
  logic        ctl_in_last = 1'b0;
  logic        ctl_out_valid;
  logic        ctl_out_ready = `DCD_READY_INIT;
  logic [31:0] ctl_out_data;
  logic        ctl_out_first;
  logic        ctl_out_last;
  logic        test_mode = `DCD_TEST_INIT;
  logic        scan_en = `DCD_TEST_INIT;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
