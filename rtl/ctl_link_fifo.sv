// ============================================================================
// ctl_link_fifo.sv
// Dual-clock flop FIFO for control stream words
// ============================================================================

module ctl_link_fifo #(
  parameter int WIDTH      = 34,
  parameter int ADDR_WIDTH = 3
) (
  input  logic             w_clk,
  input  logic             w_rst_n,
  input  logic             scan_en,
  input  logic             w_valid,
  output logic             w_ready,
  input  logic [WIDTH-1:0] w_data,
  output logic             w_run,
  output logic             w_peer_flush,

  input  logic             r_clk,
  input  logic             r_rst_n,
  input  logic             r_pop,
  output logic             r_ready,
  output logic [WIDTH-1:0] r_data,
  output logic             r_run,
  output logic             r_peer_flush
);

  localparam int DEPTH = 1 << ADDR_WIDTH;

  logic                  w_push;
  logic [ADDR_WIDTH-1:0] w_addr;
  logic [ADDR_WIDTH-1:0] r_addr;
  logic [WIDTH-1:0]      store [DEPTH];

  assign w_push = w_valid & w_ready;

  dcd_fifo_ctrl #(
    .ADDR_WIDTH (ADDR_WIDTH)
  ) u_ctrl (
    .w_clk        (w_clk),
    .w_rst_n      (w_rst_n),
    .w_push       (w_push),
    .w_ready      (w_ready),
    .w_run        (w_run),
    .w_peer_flush (w_peer_flush),
    .w_addr       (w_addr),
    .r_clk        (r_clk),
    .r_rst_n      (r_rst_n),
    .r_pop        (r_pop),
    .r_ready      (r_ready),
    .r_run        (r_run),
    .r_peer_flush (r_peer_flush),
    .r_addr       (r_addr)
  );

  // --------------------------------------------------------------------------
  // Word store, one clock gate an entry
  // --------------------------------------------------------------------------

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic clk_entry;
    logic [WIDTH-1:0] word;

    dcd_clock_gate u_cg_entry (
      .clk       (w_clk),
      .enable    (w_push & (w_addr == ADDR_WIDTH'(entry))),
      .scan_en   (scan_en),
      .clk_gated (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      word <= w_data;
    end

    assign store[entry] = word;
  end

  // The read side samples an entry only after its pointer has crossed, so the
  // entry has been stable for at least two of its clock cycles.
  assign r_data = store[r_addr];

endmodule
