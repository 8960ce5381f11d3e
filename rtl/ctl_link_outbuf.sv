// ============================================================================
// ctl_link_outbuf.sv
// Store-and-forward packet buffer for the outgoing stream
// ============================================================================

module ctl_link_outbuf (
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic        in_last,
  input  logic        drop_partial,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_first,
  output logic        out_last
);

  // Five words hold the longest outgoing packet (TRAJ_DATA).
  localparam int DEPTH = 5;

  logic [32:0] store [DEPTH];
  logic [2:0]  write_index;
  logic [2:0]  read_index;
  logic [2:0]  commit_index;
  logic [2:0]  word_count;
  logic [2:0]  partial_count;
  logic [2:0]  packet_count;
  logic        at_start;
  logic        push;
  logic        pop;
  logic        pop_last;
  logic [2:0]  dropped;

  function automatic logic [2:0] next_index(input logic [2:0] index);
    return (index == 3'(DEPTH - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  assign in_ready  = (word_count != 3'(DEPTH)) & ~drop_partial;
  assign push      = in_valid & in_ready;
  assign out_valid = (packet_count != 3'd0);
  assign pop       = out_valid & out_ready;
  assign pop_last  = pop & out_last;
  assign dropped   = drop_partial ? partial_count : 3'd0;

  // --------------------------------------------------------------------------
  // Word store
  // --------------------------------------------------------------------------

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic clk_entry;
    logic [32:0] word;

    dcd_clock_gate u_cg_entry (
      .clk       (ctl_clk),
      .enable    (push & (write_index == 3'(entry))),
      .scan_en   (scan_en),
      .clk_gated (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      word <= {in_last, in_data};
    end

    assign store[entry] = word;
  end

  // The store has no reset, so the flag is qualified to stay known when idle.
  assign out_last  = out_valid & store[read_index][32];
  assign out_data  = store[read_index][31:0];
  assign out_first = at_start;

  // --------------------------------------------------------------------------
  // Pointers and counts
  // --------------------------------------------------------------------------

  // A packet still arriving when the core side is flushed is removed from the
  // tail. Whole packets stay, so one already offered is always completed.
  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      write_index   <= '0;
      read_index    <= '0;
      commit_index  <= '0;
      word_count    <= '0;
      partial_count <= '0;
      packet_count  <= '0;
      at_start      <= 1'b1;
    end else begin
      if (drop_partial) begin
        write_index   <= commit_index;
        partial_count <= '0;
      end else if (push) begin
        write_index <= next_index(write_index);
        if (in_last) begin
          commit_index  <= next_index(write_index);
          partial_count <= '0;
        end else begin
          partial_count <= partial_count + 3'd1;
        end
      end

      if (pop) begin
        read_index <= next_index(read_index);
        at_start   <= out_last;
      end

      word_count   <= word_count + {2'b0, push} - {2'b0, pop} - dropped;
      packet_count <= packet_count + {2'b0, push & in_last} - {2'b0, pop_last};
    end
  end

endmodule
