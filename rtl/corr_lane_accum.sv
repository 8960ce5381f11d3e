// ============================================================================
// corr_lane_accum.sv
// Second-order accumulator for lane delay or phase
// ============================================================================

module corr_lane_accum #(
  parameter int RATE_SHIFT  = 8,
  parameter int ACCEL_WIDTH = 16
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   load,
  input  logic                   advance,
  input  logic                   rate_hold,
  input  logic [31:0]            load_value,
  input  logic [31:0]            load_rate,
  input  logic [ACCEL_WIDTH-1:0] load_accel,
  output logic [31:0]            value,
  output logic [31:0]            value_next,
  output logic [31:0]            rate
);

  // Only the acceleration bits that reach either sum are kept. The rate
  // takes accel >>> (32 - ACCEL_WIDTH), the value takes accel >>> 25.
  localparam int VALUE_ACCEL_SHIFT = ACCEL_WIDTH - 7;

  logic [31:0]            rate_q;
  logic [ACCEL_WIDTH-1:0] accel_q;

  logic [31:0] rate_term;
  logic [31:0] accel_value_term;
  logic [31:0] accel_rate_term;

  assign rate_term        = 32'($signed(rate_q) >>> RATE_SHIFT);
  assign accel_value_term = 32'($signed(accel_q) >>> VALUE_ACCEL_SHIFT);
  assign accel_rate_term  = 32'($signed(accel_q));

  // Three-input value update, carry-save then one prefix adder
  logic [31:0] save_sum;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] save_carry;
  // verilator lint_on UNUSEDSIGNAL

  assign save_sum   = value ^ rate_term ^ accel_value_term;
  assign save_carry = (value & rate_term) | (value & accel_value_term)
                    | (rate_term & accel_value_term);

  corr_lane_prefix_add u_value_add (
    .a   (save_sum),
    .b   ({save_carry[30:0], 1'b0}),
    .sum (value_next)
  );

  // Rate update
  logic [31:0] rate_next;

  corr_lane_prefix_add u_rate_add (
    .a   (rate_q),
    .b   (accel_rate_term),
    .sum (rate_next)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      value   <= '0;
      rate_q  <= '0;
      accel_q <= '0;
    end else if (load) begin
      value   <= load_value;
      rate_q  <= load_rate;
      accel_q <= load_accel;
    end else begin
      if (advance) begin
        value <= value_next;
      end
      if (advance && !rate_hold) begin
        rate_q <= rate_next;
      end
      // A held rate stays held, so only the bits that reach the value sum
      // need clearing.
      if (rate_hold) begin
        accel_q[ACCEL_WIDTH-1:VALUE_ACCEL_SHIFT] <= '0;
      end
    end
  end

  assign rate = rate_q;

endmodule
