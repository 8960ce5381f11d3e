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
  function automatic logic [19:0] arctangent(input int index);
    case (index)
      0:       arctangent = 20'd131072;
      1:       arctangent = 20'd77376;
      2:       arctangent = 20'd40884;
      3:       arctangent = 20'd20753;
      4:       arctangent = 20'd10417;
      5:       arctangent = 20'd5213;
      6:       arctangent = 20'd2607;
      7:       arctangent = 20'd1304;
      8:       arctangent = 20'd652;
      9:       arctangent = 20'd326;
      10:      arctangent = 20'd163;
      11:      arctangent = 20'd81;
      12:      arctangent = 20'd41;
      default: arctangent = 20'd20;
    endcase
  endfunction

  localparam logic [19:0] ALPHA_0 = arctangent(STAGE);
  localparam logic [19:0] ALPHA_1 = arctangent(STAGE + 2);
  localparam logic [19:0] ALPHA_2 = arctangent(STAGE + 4);
  localparam logic [19:0] ALPHA_3 = arctangent(STAGE + 6);
  localparam logic [19:0] ALPHA_4 = arctangent(STAGE + 8);
  localparam logic [19:0] ALPHA_5 = arctangent(STAGE + 10);
  localparam logic [19:0] ALPHA_6 = arctangent(STAGE + 12);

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
      3'd0:    alpha = ALPHA_0;
      3'd1:    alpha = ALPHA_1;
      3'd2:    alpha = ALPHA_2;
      3'd3:    alpha = ALPHA_3;
      3'd4:    alpha = ALPHA_4;
      3'd5:    alpha = ALPHA_5;
      default: alpha = ALPHA_6;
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
