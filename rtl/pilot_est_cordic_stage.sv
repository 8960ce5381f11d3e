// ============================================================================
// pilot_est_cordic_stage.sv
// One vectoring CORDIC iteration with selectable shift
// ============================================================================

module pilot_est_cordic_stage #(
  parameter int STAGE = 0
) (
  input  logic [2:0]  cycle,
  input  logic [17:0] x_in,
  input  logic [17:0] y_in,
  input  logic [19:0] z_sum_in,
  input  logic [19:0] z_carry_in,
  output logic [17:0] x_out,
  output logic [17:0] y_out,
  output logic [19:0] z_sum_out,
  output logic [19:0] z_carry_out
);

  // Arctangent of 2^-i in 2^-20 turn, rounded
  localparam logic [19:0] ALPHA [14] = '{
    20'd131072, 20'd77376, 20'd40884, 20'd20753, 20'd10417, 20'd5213, 20'd2607,
    20'd1304,   20'd652,   20'd326,   20'd163,   20'd81,    20'd41,   20'd20
  };

  // Iteration i = 2 * cycle + STAGE
  logic        positive;
  logic [17:0] x_shifted;
  logic [17:0] y_shifted;
  logic [19:0] alpha;
  logic [19:0] z_row;

  assign positive = ~y_in[17];

  always_comb begin
    case (cycle)
      3'd0:    x_shifted = $signed(x_in) >>> STAGE;
      3'd1:    x_shifted = $signed(x_in) >>> (STAGE + 2);
      3'd2:    x_shifted = $signed(x_in) >>> (STAGE + 4);
      3'd3:    x_shifted = $signed(x_in) >>> (STAGE + 6);
      3'd4:    x_shifted = $signed(x_in) >>> (STAGE + 8);
      3'd5:    x_shifted = $signed(x_in) >>> (STAGE + 10);
      default: x_shifted = $signed(x_in) >>> (STAGE + 12);
    endcase
  end

  always_comb begin
    case (cycle)
      3'd0:    y_shifted = $signed(y_in) >>> STAGE;
      3'd1:    y_shifted = $signed(y_in) >>> (STAGE + 2);
      3'd2:    y_shifted = $signed(y_in) >>> (STAGE + 4);
      3'd3:    y_shifted = $signed(y_in) >>> (STAGE + 6);
      3'd4:    y_shifted = $signed(y_in) >>> (STAGE + 8);
      3'd5:    y_shifted = $signed(y_in) >>> (STAGE + 10);
      default: y_shifted = $signed(y_in) >>> (STAGE + 12);
    endcase
  end

  always_comb begin
    case (cycle)
      3'd0:    alpha = ALPHA[STAGE];
      3'd1:    alpha = ALPHA[STAGE + 2];
      3'd2:    alpha = ALPHA[STAGE + 4];
      3'd3:    alpha = ALPHA[STAGE + 6];
      3'd4:    alpha = ALPHA[STAGE + 8];
      3'd5:    alpha = ALPHA[STAGE + 10];
      default: alpha = ALPHA[STAGE + 12];
    endcase
  end

  // x + sigma * (y >>> i)
  pilot_est_adder #(
    .WIDTH (18)
  ) u_x_adder (
    .a         (x_in),
    .b         (y_shifted ^ {18{~positive}}),
    .carry_in  (~positive),
    .sum       (x_out),
    .carry_out ()
  );

  // y - sigma * (x >>> i)
  pilot_est_adder #(
    .WIDTH (18)
  ) u_y_adder (
    .a         (y_in),
    .b         (x_shifted ^ {18{positive}}),
    .carry_in  (positive),
    .sum       (y_out),
    .carry_out ()
  );

  // z + sigma * alpha in carry-save form. The +1 of a subtraction takes the
  // free low bit of the carry vector.
  assign z_row       = positive ? alpha : ~alpha;
  assign z_sum_out   = z_sum_in ^ z_carry_in ^ z_row;
  assign z_carry_out = {(z_sum_in[18:0] & z_carry_in[18:0])
                      | (z_sum_in[18:0] & z_row[18:0])
                      | (z_carry_in[18:0] & z_row[18:0]),
                        ~positive};

endmodule
