// ============================================================================
// corr_lane_farrow.sv
// Piecewise-parabolic Farrow interpolator, three stages
// ============================================================================

module corr_lane_farrow (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [23:0] tap_before,
  input  logic [23:0] tap_base,
  input  logic [23:0] tap_after,
  input  logic [23:0] tap_far,
  input  logic [6:0]  mu,
  output logic [14:0] y_i,
  output logic [14:0] y_q
);

  // core_clk is the lane's gated pipeline clock, running while the pipeline
  // advances.

  logic [6:0] mu1_q;
  logic [6:0] mu2_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mu1_q <= '0;
      mu2_q <= '0;
    end else begin
      mu1_q <= mu;
      mu2_q <= mu1_q;
    end
  end

  logic [14:0] y [2];

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel

    // ------------------------------------------------------------------------
    // Stage 1: coefficients, alpha = 1/2 scaled by two
    // ------------------------------------------------------------------------

    logic signed [11:0] x_before;
    logic signed [11:0] x_base;
    logic signed [11:0] x_after;
    logic signed [11:0] x_far;
    logic signed [12:0] outer_pair;
    logic signed [12:0] inner_pair;
    logic signed [13:0] pair_sum;
    logic signed [13:0] square_term;
    logic signed [14:0] linear_term;

    assign x_before = tap_before[channel*12 +: 12];
    assign x_base   = tap_base[channel*12 +: 12];
    assign x_after  = tap_after[channel*12 +: 12];
    assign x_far    = tap_far[channel*12 +: 12];

    // square = (far + before) - (after + base)
    // linear = 4 after - (far + before) - (after + base)
    assign outer_pair  = 13'(x_far) + 13'(x_before);
    assign inner_pair  = 13'(x_after) + 13'(x_base);
    assign pair_sum    = 14'(outer_pair) + 14'(inner_pair);
    assign square_term = 14'(outer_pair) - 14'(inner_pair);
    assign linear_term = 15'(x_after <<< 2) - 15'(pair_sum);

    logic signed [13:0] square1_q;
    logic signed [14:0] linear1_q;
    logic signed [11:0] base1_q;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        square1_q <= '0;
        linear1_q <= '0;
        base1_q   <= '0;
      end else begin
        square1_q <= square_term;
        linear1_q <= linear_term;
        base1_q   <= x_base;
      end
    end

    // ------------------------------------------------------------------------
    // Stage 2: first Horner step
    // ------------------------------------------------------------------------

    // verilator lint_off UNUSEDSIGNAL
    logic signed [22:0] inner_sum;
    // verilator lint_on UNUSEDSIGNAL
    logic signed [15:0] inner;

    assign inner_sum = 23'($signed({1'b0, mu1_q}) * square1_q) + 23'(linear1_q <<< 7) + 23'sd64;
    assign inner     = inner_sum[22:7];

    logic signed [15:0] inner2_q;
    logic signed [11:0] base2_q;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        inner2_q <= '0;
        base2_q  <= '0;
      end else begin
        inner2_q <= inner;
        base2_q  <= base1_q;
      end
    end

    // ------------------------------------------------------------------------
    // Stage 3: second Horner step and the base sample
    // ------------------------------------------------------------------------

    // verilator lint_off UNUSEDSIGNAL
    logic signed [22:0] outer_sum;
    // verilator lint_on UNUSEDSIGNAL
    logic signed [14:0] interpolated;

    assign outer_sum    = 23'($signed({1'b0, mu2_q}) * inner2_q) + 23'sd32;
    assign interpolated = 15'(base2_q <<< 2) + 15'(outer_sum[22:6]);

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        y[channel] <= '0;
      end else begin
        y[channel] <= interpolated;
      end
    end

  end

  assign y_i = y[0];
  assign y_q = y[1];

endmodule
