// ============================================================================
// dec_out.sv
// Decoder port arbitration and output stage
// ============================================================================

module dec_out #(
  parameter int LANES = 2
) (
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                scan_en,

  input  logic [LANES-1:0]    ln_valid,
  output logic [LANES-1:0]    ln_ready,
  input  logic [LANES*16-1:0] ln_i,
  input  logic [LANES*16-1:0] ln_q,
  input  logic [LANES-1:0]    ln_first,
  input  logic [LANES-1:0]    ln_last,
  input  logic [LANES-1:0]    ln_error,
  input  logic [LANES*9-1:0]  ln_term,

  output logic                dec_valid,
  input  logic                dec_ready,
  output logic [63:0]         dec_data,
  output logic                dec_first,
  output logic                dec_last,
  output logic                dec_error,
  output logic [8:0]          dec_term
);

  // --------------------------------------------------------------------------
  // Lane packing
  // --------------------------------------------------------------------------

  logic [LANES-1:0] beat_valid;
  logic [LANES-1:0] beat_take;
  logic [63:0]      beat_data  [LANES];
  logic [LANES-1:0] beat_first;
  logic [LANES-1:0] beat_last;
  logic [LANES-1:0] beat_error;
  logic [8:0]       beat_term  [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pack
    dec_out_pack u_pack (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .scan_en    (scan_en),
      .ln_valid   (ln_valid[lane]),
      .ln_ready   (ln_ready[lane]),
      .ln_i       (ln_i[lane*16 +: 16]),
      .ln_q       (ln_q[lane*16 +: 16]),
      .ln_first   (ln_first[lane]),
      .ln_last    (ln_last[lane]),
      .ln_error   (ln_error[lane]),
      .ln_term    (ln_term[lane*9 +: 9]),
      .beat_valid (beat_valid[lane]),
      .beat_take  (beat_take[lane]),
      .beat_data  (beat_data[lane]),
      .beat_first (beat_first[lane]),
      .beat_last  (beat_last[lane]),
      .beat_error (beat_error[lane]),
      .beat_term  (beat_term[lane])
    );
  end

  // --------------------------------------------------------------------------
  // Beat arbitration
  // --------------------------------------------------------------------------

  // A burst that has begun at the port stays open until its last beat. The
  // first beat of another lane's burst for the same terminal waits for it,
  // because a terminal's next burst can start while back-pressure still
  // holds the tail of the previous one.
  logic [LANES-1:0] open_q;
  logic [8:0]       open_term_q [LANES];
  logic [LANES-1:0] candidate;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      candidate[lane] = beat_valid[lane];
      for (int other = 0; other < LANES; other++) begin
        if ((other != lane) && open_q[other] && (open_term_q[other] == beat_term[lane])
            && beat_first[lane]) begin
          candidate[lane] = 1'b0;
        end
      end
    end
  end

  logic [1:0] last_q;
  logic [1:0] pick;
  logic       pick_found;

  // Round robin from the last lane served
  always_comb begin
    pick       = last_q;
    pick_found = 1'b0;
    for (int step = 1; step <= LANES; step++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if ((int'(last_q) + step == lane) || (int'(last_q) + step == lane + LANES)) begin
          if (!pick_found && candidate[lane]) begin
            pick_found = 1'b1;
            pick       = 2'(lane);
          end
        end
      end
    end
  end

  logic skid_valid_q;
  logic take;

  assign take = pick_found && !skid_valid_q;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      beat_take[lane] = take && (pick == 2'(lane));
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      last_q <= '0;
      open_q <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        open_term_q[lane] <= '0;
      end
    end else if (take) begin
      last_q <= pick;
      for (int lane = 0; lane < LANES; lane++) begin
        if (pick == 2'(lane)) begin
          open_q[lane]      <= !beat_last[lane] && (open_q[lane] || beat_first[lane]);
          open_term_q[lane] <= beat_term[lane];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output and skid registers
  // --------------------------------------------------------------------------

  // dec_ready reaches only the load enables of the port registers and the
  // skid flag. The lanes see the registered skid flag instead.
  logic [63:0] up_data;
  logic [11:0] up_flags;

  // Chosen beat
  always_comb begin
    up_data  = beat_data[0];
    up_flags = {beat_first[0], beat_last[0], beat_error[0], beat_term[0]};
    for (int lane = 1; lane < LANES; lane++) begin
      if (pick == 2'(lane)) begin
        up_data  = beat_data[lane];
        up_flags = {beat_first[lane], beat_last[lane], beat_error[lane], beat_term[lane]};
      end
    end
  end

  logic        out_valid_q;
  logic [63:0] out_data_q;
  logic [11:0] out_flags_q;
  logic [63:0] skid_data_q;
  logic [11:0] skid_flags_q;
  logic        out_load;

  logic        out_fill;

  // Port registers load only with a beat
  assign out_load = !out_valid_q || dec_ready;
  assign out_fill = out_load && (skid_valid_q || take);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_valid_q  <= 1'b0;
      out_flags_q  <= '0;
      skid_valid_q <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid_q <= skid_valid_q || take;
      end
      if (out_fill) begin
        out_flags_q <= skid_valid_q ? skid_flags_q : up_flags;
      end
      skid_valid_q <= skid_valid_q ? !out_load : (take && !out_load);
    end
  end

  always_ff @(posedge core_clk) begin
    if (out_fill) begin
      out_data_q <= skid_valid_q ? skid_data_q : up_data;
    end
  end

  logic skid_clk;

  dcd_clock_gate u_skid_gate (
    .clk       (core_clk),
    .enable    (take),
    .scan_en   (scan_en),
    .clk_gated (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data_q  <= up_data;
    skid_flags_q <= up_flags;
  end

  assign dec_valid = out_valid_q;
  assign dec_data  = out_data_q;
  assign dec_first = out_flags_q[11];
  assign dec_last  = out_flags_q[10];
  assign dec_error = out_flags_q[9];
  assign dec_term  = out_flags_q[8:0];

endmodule
