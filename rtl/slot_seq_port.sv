// ============================================================================
// slot_seq_port.sv
// Slot plan SRAM port for configuration and fetch
// ============================================================================

module slot_seq_port (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_mem_enable,
  input  logic        scan_en,

  input  logic        plan_req_valid,
  output logic        plan_req_ready,
  input  logic        plan_req_write,
  input  logic [8:0]  plan_req_addr,
  input  logic [63:0] plan_req_data,
  output logic        plan_rsp_valid,
  output logic [63:0] plan_rsp_data,
  output logic        plan_rsp_reject,

  input  logic        active_bank,
  input  logic        commit_pending,

  input  logic        fetch_request,
  input  logic [7:0]  fetch_entry,
  output logic        fetch_grant,
  output logic        fetch_return,
  output logic [63:0] fetch_data
);

  // --------------------------------------------------------------------------
  // Access control
  // --------------------------------------------------------------------------

  // Two accesses a transaction, word 0 then word 1. A configuration request
  // is held until its second access, so its data is not stored here.
  logic        second_q;
  logic        second_config_q;
  logic        second_write_q;
  logic        refuse_q;
  logic        mem_men_q;
  logic        mem_wen_q;
  logic        mem_ren_q;
  logic [8:0]  mem_addr_q;
  logic [31:0] mem_din_q;

  logic        first_config;
  logic        first_fetch;
  logic        refuse;
  logic        access;
  logic        access_enable;
  logic        access_write;
  logic        access_read;
  logic [8:0]  access_addr;
  logic [31:0] access_din;

  assign first_config = !second_q && plan_req_valid;
  assign first_fetch  = !second_q && !plan_req_valid && fetch_request;
  assign fetch_grant  = first_fetch;

  // Plan write refusal
  assign refuse = plan_req_write && ((plan_req_addr[8] == active_bank) || commit_pending);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      second_config_q <= 1'b0;
      refuse_q        <= 1'b0;
    end else if (first_config || first_fetch) begin
      second_config_q <= first_config;
      refuse_q        <= first_config && refuse;
    end
  end

  // These two clear with the memory enable instead of the domain reset, one
  // edge earlier, so the second word's enables come from clocked paths only
  // on the edge where the domain enters reset.
  always_ff @(posedge core_clk) begin
    if (!core_mem_enable) begin
      second_q       <= 1'b0;
      second_write_q <= 1'b0;
    end else begin
      second_q <= first_config || first_fetch;
      if (first_config || first_fetch) begin
        second_write_q <= first_config && plan_req_write && !refuse;
      end
    end
  end

  assign plan_req_ready = second_q && second_config_q;

  always_comb begin
    access_write = 1'b0;
    access_read  = 1'b0;
    access_addr  = {fetch_entry, 1'b0};
    access_din   = plan_req_data[31:0];
    if (second_q) begin
      access_write = second_write_q;
      access_read  = !second_config_q || !plan_req_write;
      access_addr  = {mem_addr_q[8:1], 1'b1};
      access_din   = plan_req_data[63:32];
    end else if (first_config) begin
      access_write = plan_req_write && !refuse;
      access_read  = !plan_req_write;
      access_addr  = {plan_req_addr[8:1], 1'b0};
    end else if (first_fetch) begin
      access_read  = 1'b1;
    end
  end

  assign access = access_write || access_read;

  // The second word of a plan write follows its first even where the
  // memory enable has dropped meanwhile, so a core reset leaves the entry
  // old or new. Reads stop with the enable.
  assign access_enable = core_mem_enable || (second_q && second_write_q);

  // --------------------------------------------------------------------------
  // SRAM input registers
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    mem_men_q <= access && access_enable;
    mem_wen_q <= access_write && access_enable;
    mem_ren_q <= access_read && core_mem_enable;
    if (access) begin
      mem_addr_q <= access_addr;
      mem_din_q  <= access_din;
    end
  end

  logic [31:0] mem_dout;

  dcd_sram_1p_512x32 u_plan_mem (
    .clk  (core_clk),
    .men  (mem_men_q),
    .wen  (mem_wen_q),
    .ren  (mem_ren_q),
    .addr (mem_addr_q),
    .din  (mem_din_q),
    .dout (mem_dout)
  );

  // --------------------------------------------------------------------------
  // Access tracking
  // --------------------------------------------------------------------------

  // Pins, access, captured word
  logic [2:0] track_valid_q;
  logic [2:0] track_config_q;
  logic [2:0] track_word1_q;
  logic [2:0] track_reject_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      track_valid_q  <= '0;
      track_config_q <= '0;
      track_word1_q  <= '0;
      track_reject_q <= '0;
    end else begin
      track_valid_q  <= {track_valid_q[1:0], first_config || first_fetch || second_q};
      track_config_q <= {track_config_q[1:0], first_config || (second_q && second_config_q)};
      track_word1_q  <= {track_word1_q[1:0], second_q};
      track_reject_q <= {track_reject_q[1:0], second_q && refuse_q};
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  // Captured straight from the macro, since the access leaves no time for a
  // hold multiplexer.
  logic capture_clk;

  dcd_clock_gate u_capture_gate (
    .clk       (core_clk),
    .enable    (track_valid_q[1]),
    .scan_en   (scan_en),
    .clk_gated (capture_clk)
  );

  logic [31:0] read_q;

  always_ff @(posedge capture_clk) begin
    read_q <= mem_dout;
  end

  logic [31:0] word0_q;

  // Word 0 held for the pair
  always_ff @(posedge core_clk) begin
    if (track_valid_q[2] && !track_word1_q[2]) begin
      word0_q <= read_q;
    end
  end

  // --------------------------------------------------------------------------
  // Returns
  // --------------------------------------------------------------------------

  assign plan_rsp_valid  = track_valid_q[2] && track_config_q[2] && track_word1_q[2];
  assign plan_rsp_reject = track_reject_q[2];
  assign plan_rsp_data   = {read_q, word0_q};

  assign fetch_return = track_valid_q[2] && !track_config_q[2] && track_word1_q[2];
  assign fetch_data   = {read_q, word0_q};

endmodule
