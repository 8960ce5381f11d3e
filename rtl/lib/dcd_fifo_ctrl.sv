// ============================================================================
// dcd_fifo_ctrl.sv
// Dual-clock Gray-pointer FIFO control with flush handshake
// ============================================================================

module dcd_fifo_ctrl #(
  parameter int ADDR_WIDTH        = 3,
  parameter bit WRITE_RESET_FLUSH = 1'b1
) (
  input  logic                  w_clk,
  input  logic                  w_rst_n,
  input  logic                  w_push,
  output logic                  w_ready,
  output logic                  w_run,
  output logic                  w_peer_flush,
  output logic [ADDR_WIDTH-1:0] w_addr,

  input  logic                  r_clk,
  input  logic                  r_rst_n,
  input  logic                  r_pop,
  output logic                  r_ready,
  output logic                  r_run,
  output logic                  r_peer_flush,
  output logic [ADDR_WIDTH-1:0] r_addr
);

  localparam int PW = ADDR_WIDTH + 1;

  // A reset on either side raises that side's flush request for the whole
  // reset. The other side stops, clears its pointers and acknowledges, and
  // both sides run again only after request and acknowledge have fallen. The
  // published Gray pointers have no reset and are cleared only while the other
  // side ignores them, so a reset never shows a torn pointer to the other side.
  // Without WRITE_RESET_FLUSH a write side reset only restarts that side. Its
  // pointer carries on through the reset, and its synchronizers keep running,
  // so it sees the read side's state in the first cycle after the reset.

  logic          w_req;
  logic          w_ack;
  logic          w_run_q;
  logic          r_req_seen_w;
  logic          r_ack_seen_w;
  logic [PW-1:0] w_ptr;
  logic [PW-1:0] w_gray;
  logic [PW-1:0] w_gray_pub;
  logic [PW-1:0] r_gray_seen_w;
  logic          w_clear;
  logic          w_full;
  logic          w_sync_rst_n;

  logic          r_req;
  logic          r_ack;
  logic          r_run_q;
  logic          w_req_seen_r;
  logic          w_ack_seen_r;
  logic [PW-1:0] r_ptr;
  logic [PW-1:0] r_gray;
  logic [PW-1:0] r_gray_pub;
  logic [PW-1:0] w_gray_seen_r;
  logic          r_clear;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  assign w_sync_rst_n = WRITE_RESET_FLUSH ? w_rst_n : 1'b1;

  dcd_sync #(
    .WIDTH (2)
  ) u_sync_r_hs (
    .clk   (w_clk),
    .rst_n (w_sync_rst_n),
    .d     ({r_req, r_ack}),
    .q     ({r_req_seen_w, r_ack_seen_w})
  );

  dcd_sync #(
    .WIDTH (PW)
  ) u_sync_r_gray (
    .clk   (w_clk),
    .rst_n (w_sync_rst_n),
    .d     (r_gray_pub),
    .q     (r_gray_seen_w)
  );

  // handshake
  always_ff @(posedge w_clk or negedge w_rst_n) begin
    if (!w_rst_n) begin
      w_req   <= WRITE_RESET_FLUSH;
      w_ack   <= 1'b0;
      w_run_q <= 1'b0;
    end else begin
      w_req   <= w_req & ~r_ack_seen_w;
      w_ack   <= r_req_seen_w;
      w_run_q <= ~w_req & ~w_ack & ~r_req_seen_w & ~r_ack_seen_w;
    end
  end

  assign w_clear = ~w_run_q & (r_req_seen_w | r_ack_seen_w);

  // pointer
  if (WRITE_RESET_FLUSH) begin : g_w_ptr_reset
    always_ff @(posedge w_clk or negedge w_rst_n) begin
      if (!w_rst_n) begin
        w_ptr <= '0;
      end else if (w_clear) begin
        w_ptr <= '0;
      end else if (w_push) begin
        w_ptr <= w_ptr + 1'b1;
      end
    end
  end else begin : g_w_ptr_held
    always_ff @(posedge w_clk) begin
      if (w_clear) begin
        w_ptr <= '0;
      end else if (w_push) begin
        w_ptr <= w_ptr + 1'b1;
      end
    end
  end

  assign w_gray = w_ptr ^ (w_ptr >> 1);

  // Published one cycle after the push, once the word is in the store.
  always_ff @(posedge w_clk) begin
    if (w_clear) begin
      w_gray_pub <= '0;
    end else if (w_run_q) begin
      w_gray_pub <= w_gray;
    end
  end

  assign w_full = (w_gray == {~r_gray_seen_w[PW-1 -: 2], r_gray_seen_w[PW-3:0]});

  // The write side stops running as soon as the read side's flush request is
  // seen, so a pair refused in that cycle is not taken for an overflow.
  assign w_ready      = w_run_q & ~r_req_seen_w & ~w_full;
  assign w_run        = w_run_q & ~r_req_seen_w;
  assign w_peer_flush = w_ack;
  assign w_addr       = w_ptr[ADDR_WIDTH-1:0];

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  dcd_sync #(
    .WIDTH (2)
  ) u_sync_w_hs (
    .clk   (r_clk),
    .rst_n (r_rst_n),
    .d     ({w_req, w_ack}),
    .q     ({w_req_seen_r, w_ack_seen_r})
  );

  dcd_sync #(
    .WIDTH (PW)
  ) u_sync_w_gray (
    .clk   (r_clk),
    .rst_n (r_rst_n),
    .d     (w_gray_pub),
    .q     (w_gray_seen_r)
  );

  // handshake
  always_ff @(posedge r_clk or negedge r_rst_n) begin
    if (!r_rst_n) begin
      r_req   <= 1'b1;
      r_ack   <= 1'b0;
      r_run_q <= 1'b0;
    end else begin
      r_req   <= r_req & ~w_ack_seen_r;
      r_ack   <= w_req_seen_r;
      r_run_q <= ~r_req & ~r_ack & ~w_req_seen_r & ~w_ack_seen_r;
    end
  end

  assign r_clear = ~r_run_q & (w_req_seen_r | w_ack_seen_r);

  // pointer
  always_ff @(posedge r_clk or negedge r_rst_n) begin
    if (!r_rst_n) begin
      r_ptr <= '0;
    end else if (r_clear) begin
      r_ptr <= '0;
    end else if (r_pop) begin
      r_ptr <= r_ptr + 1'b1;
    end
  end

  assign r_gray = r_ptr ^ (r_ptr >> 1);

  // Published one cycle after the pop, once the word has been read.
  always_ff @(posedge r_clk) begin
    if (r_clear) begin
      r_gray_pub <= '0;
    end else if (r_run_q) begin
      r_gray_pub <= r_gray;
    end
  end

  assign r_ready      = r_run_q & ~w_req_seen_r & (r_gray != w_gray_seen_r);
  assign r_run        = r_run_q;
  assign r_peer_flush = r_ack;
  assign r_addr       = r_ptr[ADDR_WIDTH-1:0];

endmodule
