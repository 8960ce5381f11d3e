// ============================================================================
// dec_out_pack.sv
// Sample pair packing for one lane
// ============================================================================

module dec_out_pack (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        ln_valid,
  output logic        ln_ready,
  input  logic [15:0] ln_i,
  input  logic [15:0] ln_q,
  input  logic        ln_first,
  input  logic        ln_last,
  input  logic        ln_error,
  input  logic [8:0]  ln_term,

  output logic        beat_valid,
  input  logic        beat_take,
  output logic [63:0] beat_data,
  output logic        beat_first,
  output logic        beat_last,
  output logic        beat_error,
  output logic [8:0]  beat_term
);

  logic        half_valid_q;
  logic        half_first_q;
  logic [31:0] half_data_q;
  logic        beat_valid_q;

  logic accept;
  logic complete;

  // A last or error sample closes the beat at once, even as its first half.
  assign ln_ready = !beat_valid_q || beat_take;
  assign accept   = ln_valid && ln_ready;
  assign complete = accept && (half_valid_q || ln_last || ln_error);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      half_valid_q <= 1'b0;
      beat_valid_q <= 1'b0;
    end else begin
      if (accept) begin
        half_valid_q <= !complete;
      end
      beat_valid_q <= complete || (beat_valid_q && !beat_take);
    end
  end

  // --------------------------------------------------------------------------
  // Halves and beat
  // --------------------------------------------------------------------------

  logic half_clk;
  logic beat_clk;

  dcd_clock_gate u_half_gate (
    .clk       (core_clk),
    .enable    (accept && !complete),
    .scan_en   (scan_en),
    .clk_gated (half_clk)
  );

  dcd_clock_gate u_beat_gate (
    .clk       (core_clk),
    .enable    (complete),
    .scan_en   (scan_en),
    .clk_gated (beat_clk)
  );

  always_ff @(posedge half_clk) begin
    half_first_q <= ln_first;
    half_data_q  <= {ln_q, ln_i};
  end

  always_ff @(posedge beat_clk) begin
    beat_data[63:32] <= {ln_q, ln_i};
    beat_data[31:0]  <= half_valid_q ? half_data_q : {ln_q, ln_i};
    beat_first       <= half_valid_q ? half_first_q : ln_first;
    beat_last        <= ln_last;
    beat_error       <= ln_error;
    beat_term        <= ln_term;
  end

  assign beat_valid = beat_valid_q;

endmodule
