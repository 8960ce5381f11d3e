// ============================================================================
// corr_lane_rotator.sv
// Phase rotator with octant table and complex multiply
// ============================================================================

module corr_lane_rotator (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [14:0] y_i,
  input  logic [14:0] y_q,
  input  logic [8:0]  phase_index,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  // core_clk is the lane's gated pipeline clock. The last stage is left
  // combinational for the lane's tap, output and skid registers.

  // --------------------------------------------------------------------------
  // Stage 1: table and quadrant
  // --------------------------------------------------------------------------

  logic [1:0]  quadrant;
  logic [6:0]  angle;
  logic        upper_octant;
  logic [6:0]  octant_index;
  logic [7:0]  octant_sin;
  logic [7:0]  octant_cos;
  logic [7:0]  sin_theta;
  logic [7:0]  cos_theta;

  assign quadrant     = phase_index[8:7];
  assign angle        = phase_index[6:0];
  assign upper_octant = angle[6] && (angle[5:0] != 6'd0);
  assign octant_index = upper_octant ? (7'd0 - angle) : angle;

  corr_lane_sine u_sine (
    .index     (octant_index),
    .sin_value (octant_sin),
    .cos_value (octant_cos)
  );

  assign sin_theta = upper_octant ? octant_cos : octant_sin;
  assign cos_theta = upper_octant ? octant_sin : octant_cos;

  // Quadrant 1: (-sin, cos), 2: (-cos, -sin), 3: (sin, -cos)
  logic signed [8:0] cos_magnitude;
  logic signed [8:0] sin_magnitude;
  logic signed [8:0] cos_phi;
  logic signed [8:0] sin_phi;

  assign cos_magnitude = quadrant[0] ? {1'b0, sin_theta} : {1'b0, cos_theta};
  assign sin_magnitude = quadrant[0] ? {1'b0, cos_theta} : {1'b0, sin_theta};
  assign cos_phi       = (quadrant[1] ^ quadrant[0]) ? -cos_magnitude : cos_magnitude;
  assign sin_phi       = quadrant[1] ? -sin_magnitude : sin_magnitude;

  // Three-product complex multiply:
  //   I = cos (y_i + y_q) + y_q (sin - cos)
  //   Q = cos (y_i + y_q) - y_i (cos + sin)
  logic signed [15:0] y_sum;
  logic signed [9:0]  sin_minus_cos;
  logic signed [9:0]  cos_plus_sin;

  assign y_sum         = 16'($signed(y_i)) + 16'($signed(y_q));
  assign sin_minus_cos = 10'(sin_phi) - 10'(cos_phi);
  assign cos_plus_sin  = 10'(cos_phi) + 10'(sin_phi);

  logic signed [8:0]  cos1_q;
  logic signed [9:0]  sin_minus_cos1_q;
  logic signed [9:0]  cos_plus_sin1_q;
  logic signed [15:0] y_sum1_q;
  logic signed [14:0] y_i1_q;
  logic signed [14:0] y_q1_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cos1_q           <= '0;
      sin_minus_cos1_q <= '0;
      cos_plus_sin1_q  <= '0;
      y_sum1_q         <= '0;
      y_i1_q           <= '0;
      y_q1_q           <= '0;
    end else begin
      cos1_q           <= cos_phi;
      sin_minus_cos1_q <= sin_minus_cos;
      cos_plus_sin1_q  <= cos_plus_sin;
      y_sum1_q         <= y_sum;
      y_i1_q           <= y_i;
      y_q1_q           <= y_q;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: three products
  // --------------------------------------------------------------------------

  logic signed [24:0] common2_q;
  logic signed [24:0] i_part2_q;
  logic signed [24:0] q_part2_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      common2_q <= '0;
      i_part2_q <= '0;
      q_part2_q <= '0;
    end else begin
      common2_q <= cos1_q * y_sum1_q;
      i_part2_q <= sin_minus_cos1_q * y_q1_q;
      q_part2_q <= cos_plus_sin1_q * y_i1_q;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: sums, rounding to 1/8 input step, saturation
  // --------------------------------------------------------------------------

  // verilator lint_off UNUSEDSIGNAL
  logic signed [24:0] sum_i;
  logic signed [24:0] sum_q;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [17:0] scaled_i;
  logic signed [17:0] scaled_q;

  assign sum_i    = common2_q + i_part2_q + 25'sd64;
  assign sum_q    = common2_q - q_part2_q + 25'sd64;
  assign scaled_i = sum_i[24:7];
  assign scaled_q = sum_q[24:7];

  logic fits_i;
  logic fits_q;

  assign fits_i = (scaled_i[17:15] == 3'b000) || (scaled_i[17:15] == 3'b111);
  assign fits_q = (scaled_q[17:15] == 3'b000) || (scaled_q[17:15] == 3'b111);
  assign out_i  = fits_i ? scaled_i[15:0] : {scaled_i[17], {15{!scaled_i[17]}}};
  assign out_q  = fits_q ? scaled_q[15:0] : {scaled_q[17], {15{!scaled_q[17]}}};

endmodule
