// ============================================================================
// ctl_link.sv
// Control stream crossing between clk_ctl and the core
// ============================================================================

module ctl_link (
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_rst_in_n,
  input  logic        scan_en,

  input  logic        ctl_in_valid,
  output logic        ctl_in_ready,
  input  logic [31:0] ctl_in_data,
  input  logic        ctl_in_first,
  input  logic        ctl_in_last,
  output logic        ctl_out_valid,
  input  logic        ctl_out_ready,
  output logic [31:0] ctl_out_data,
  output logic        ctl_out_first,
  output logic        ctl_out_last,

  output logic        rx_valid,
  input  logic        rx_ready,
  output logic [31:0] rx_data,
  output logic        rx_first,
  output logic        rx_last,
  output logic        rx_flush,
  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [31:0] tx_data,
  input  logic        tx_last
);

  logic        in_w_run_unused;
  logic        in_w_peer_flush_unused;
  logic        in_r_pop;
  logic        in_r_ready;
  logic [33:0] in_r_data;
  logic        in_r_run_unused;
  logic        in_r_peer_flush;
  logic        in_flush_seen;
  logic        in_flush_start;
  logic        clk_rx;

  logic        out_w_valid;
  logic        out_w_ready;
  logic        out_w_run;
  logic        out_w_peer_flush_unused;
  logic        out_r_pop;
  logic        out_r_ready;
  logic [32:0] out_r_data;
  logic        out_r_run_unused;
  logic        out_r_peer_flush;
  logic        out_flush_seen;
  logic        outbuf_ready;
  logic        tx_open;
  logic        tx_skip;

  // --------------------------------------------------------------------------
  // Incoming words, clk_ctl to core
  // --------------------------------------------------------------------------

  // Core reset seen on clk_ctl. The reset input clears both stages at once,
  // in scan test too, so no word is taken from its fall until the core is
  // out of reset and the FIFO has run its flush. The first stage samples the
  // reset input itself, which marks it as a first stage for scan stitching.
  logic core_up_ctl;
  logic in_w_ready;

  dcd_sync u_sync_core_up (
    .clk   (ctl_clk),
    .rst_n (core_rst_in_n),
    .d     (core_rst_in_n),
    .q     (core_up_ctl)
  );

  assign ctl_in_ready = in_w_ready & core_up_ctl;

  // The FIFO's ready is low while either domain is in reset or flushing.
  ctl_link_fifo #(
    .WIDTH      (34),
    .ADDR_WIDTH (3)
  ) u_in_fifo (
    .w_clk        (ctl_clk),
    .w_rst_n      (ctl_rst_n),
    .scan_en      (scan_en),
    .w_valid      (ctl_in_valid & core_up_ctl),
    .w_ready      (in_w_ready),
    .w_data       ({ctl_in_first, ctl_in_last, ctl_in_data}),
    .w_run        (in_w_run_unused),
    .w_peer_flush (in_w_peer_flush_unused),
    .r_clk        (core_clk),
    .r_rst_n      (core_rst_n),
    .r_pop        (in_r_pop),
    .r_ready      (in_r_ready),
    .r_data       (in_r_data),
    .r_run        (in_r_run_unused),
    .r_peer_flush (in_r_peer_flush)
  );

  assign in_r_pop       = in_r_ready & (~rx_valid | rx_ready);
  assign in_flush_start = in_r_peer_flush & ~in_flush_seen;

  // A control domain reset drops the word held here and tells the decoder.
  // The FIFO has stopped by then, so no word of the cut packet follows.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rx_valid      <= 1'b0;
      rx_flush      <= 1'b0;
      in_flush_seen <= 1'b0;
    end else begin
      rx_flush      <= in_flush_start;
      in_flush_seen <= in_r_peer_flush;
      if (in_flush_start) begin
        rx_valid <= 1'b0;
      end else if (in_r_pop) begin
        rx_valid <= 1'b1;
      end else if (rx_ready) begin
        rx_valid <= 1'b0;
      end
    end
  end

  dcd_clock_gate u_cg_rx (
    .clk       (core_clk),
    .enable    (in_r_pop),
    .scan_en   (scan_en),
    .clk_gated (clk_rx)
  );

  always_ff @(posedge clk_rx) begin
    rx_first <= in_r_data[33];
    rx_last  <= in_r_data[32];
    rx_data  <= in_r_data[31:0];
  end

  // --------------------------------------------------------------------------
  // Outgoing words, core to clk_ctl
  // --------------------------------------------------------------------------

  // After a flush that cut a packet on tx, the rest of that packet is taken
  // and dropped, so the control side never receives a packet without its head.
  assign tx_ready    = tx_skip | out_w_ready;
  assign out_w_valid = tx_valid & ~tx_skip;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tx_open <= 1'b0;
      tx_skip <= 1'b0;
    end else begin
      if (tx_skip) begin
        tx_skip <= ~(tx_valid & tx_last);
      end else if (!out_w_run) begin
        tx_skip <= tx_open;
      end

      if (!out_w_run) begin
        tx_open <= 1'b0;
      end else if (out_w_valid & out_w_ready) begin
        tx_open <= ~tx_last;
      end
    end
  end

  ctl_link_fifo #(
    .WIDTH      (33),
    .ADDR_WIDTH (2)
  ) u_out_fifo (
    .w_clk        (core_clk),
    .w_rst_n      (core_rst_n),
    .scan_en      (scan_en),
    .w_valid      (out_w_valid),
    .w_ready      (out_w_ready),
    .w_data       ({tx_last, tx_data}),
    .w_run        (out_w_run),
    .w_peer_flush (out_w_peer_flush_unused),
    .r_clk        (ctl_clk),
    .r_rst_n      (ctl_rst_n),
    .r_pop        (out_r_pop),
    .r_ready      (out_r_ready),
    .r_data       (out_r_data),
    .r_run        (out_r_run_unused),
    .r_peer_flush (out_r_peer_flush)
  );

  assign out_r_pop = out_r_ready & outbuf_ready;

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      out_flush_seen <= 1'b0;
    end else begin
      out_flush_seen <= out_r_peer_flush;
    end
  end

  ctl_link_outbuf u_outbuf (
    .ctl_clk      (ctl_clk),
    .ctl_rst_n    (ctl_rst_n),
    .scan_en      (scan_en),
    .in_valid     (out_r_ready),
    .in_ready     (outbuf_ready),
    .in_data      (out_r_data[31:0]),
    .in_last      (out_r_data[32]),
    .drop_partial (out_r_peer_flush & ~out_flush_seen),
    .out_valid    (ctl_out_valid),
    .out_ready    (ctl_out_ready),
    .out_data     (ctl_out_data),
    .out_first    (ctl_out_first),
    .out_last     (ctl_out_last)
  );

endmodule
