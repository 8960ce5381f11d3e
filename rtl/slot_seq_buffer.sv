// ============================================================================
// slot_seq_buffer.sv
// Four-entry look-ahead buffer of decoded slots
// ============================================================================

module slot_seq_buffer #(
  parameter int WIDTH = 96
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,

  input  logic             load,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  input  logic             flush,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             full
);

  localparam int DEPTH = 4;

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  logic [1:0] write_pointer_q;
  logic [1:0] read_pointer_q;
  logic [2:0] count_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
    end else if (flush) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 2'd1;
      end
      count_q <= count_q + {2'b00, push} - {2'b00, pop};
    end
  end

  assign head_valid = (count_q != 3'd0);
  assign full       = (count_q == 3'(DEPTH));

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  // The slot under the write pointer is always free when a fetched entry
  // returns, so it is loaded on every return and counted only on a push.
  logic [DEPTH-1:0][WIDTH-1:0] entries;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    dcd_clock_gate u_entry_gate (
      .clk       (core_clk),
      .enable    (load && (write_pointer_q == 2'(index))),
      .scan_en   (scan_en),
      .clk_gated (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_data;
    end

    assign entries[index] = entry_q;
  end

  assign head_data = entries[read_pointer_q];

endmodule
