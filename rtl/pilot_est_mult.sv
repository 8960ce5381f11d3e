// ============================================================================
// pilot_est_mult.sv
// Two-pass radix-4 Booth multiplier, carry-save result
// ============================================================================

module pilot_est_mult (
  input  logic        core_clk,
  input  logic        scan_en,
  input  logic        run,
  input  logic        first,
  input  logic [10:0] digits,
  input  logic [31:0] multiplicand,
  output logic [51:0] product_sum,
  output logic [51:0] product_carry
);

  // A signed 20-bit multiplier takes two passes of five Booth digits, high
  // digits first. The first pass starts from PRELOAD and the second shifts
  // the result up by ten bits. Rows are biased by 2^33 so that none needs
  // sign extension, and PRELOAD takes the biases back out modulo 2^52.
  localparam logic [51:0] PRELOAD = 52'hFFD55_5580_0000;

  // --------------------------------------------------------------------------
  // Booth rows
  // --------------------------------------------------------------------------

  logic [51:0] row [5];
  logic [51:0] negate_row;
  logic [2:0]  code       [5];
  logic        one        [5];
  logic        two        [5];
  logic [32:0] scaled     [5];
  logic [33:0] signed_row [5];

  always_comb begin
    negate_row = '0;
    for (int digit = 0; digit < 5; digit++) begin
      code[digit]       = digits[2*digit +: 3];
      one[digit]        = code[digit][1] ^ code[digit][0];
      two[digit]        = (code[digit][2] & ~code[digit][1] & ~code[digit][0])
                        | (~code[digit][2] & code[digit][1] & code[digit][0]);
      scaled[digit]     = ({33{two[digit]}} & {multiplicand, 1'b0}) | ({33{one[digit]}} & {1'b0, multiplicand});
      signed_row[digit] = {1'b0, scaled[digit]} ^ {34{code[digit][2]}};
      row[digit]        = {18'b0, ~signed_row[digit][33], signed_row[digit][32:0]} << (2 * digit);
      negate_row[2*digit] = code[digit][2];
    end
  end

  // --------------------------------------------------------------------------
  // Carry-save tree, eight rows to two
  // --------------------------------------------------------------------------

  function automatic logic [51:0] majority(input logic [50:0] a, input logic [50:0] b, input logic [50:0] c);
    majority = {(a & b) | (a & c) | (b & c), 1'b0};
  endfunction

  logic [51:0] previous_sum;
  logic [51:0] previous_carry;
  logic [51:0] sum_1;
  logic [51:0] carry_1;
  logic [51:0] sum_2;
  logic [51:0] carry_2;
  logic [51:0] sum_3;
  logic [51:0] carry_3;
  logic [51:0] sum_4;
  logic [51:0] carry_4;
  logic [51:0] sum_5;
  logic [51:0] carry_5;
  logic [51:0] sum_6;
  logic [51:0] carry_6;

  assign previous_sum   = first ? PRELOAD : {product_sum[41:0], 10'b0};
  assign previous_carry = first ? 52'b0 : {product_carry[41:0], 10'b0};

  assign sum_1   = row[0] ^ row[1] ^ row[2];
  assign carry_1 = majority(row[0][50:0], row[1][50:0], row[2][50:0]);
  assign sum_2   = row[3] ^ row[4] ^ negate_row;
  assign carry_2 = majority(row[3][50:0], row[4][50:0], negate_row[50:0]);

  assign sum_3   = sum_1 ^ carry_1 ^ sum_2;
  assign carry_3 = majority(sum_1[50:0], carry_1[50:0], sum_2[50:0]);
  assign sum_4   = carry_2 ^ previous_sum ^ previous_carry;
  assign carry_4 = majority(carry_2[50:0], previous_sum[50:0], previous_carry[50:0]);

  assign sum_5   = sum_3 ^ carry_3 ^ sum_4;
  assign carry_5 = majority(sum_3[50:0], carry_3[50:0], sum_4[50:0]);

  assign sum_6   = sum_5 ^ carry_5 ^ carry_4;
  assign carry_6 = majority(sum_5[50:0], carry_5[50:0], carry_4[50:0]);

  // --------------------------------------------------------------------------
  // Result registers
  // --------------------------------------------------------------------------

  logic result_clk;

  dcd_clock_gate u_result_gate (
    .clk       (core_clk),
    .enable    (run),
    .scan_en   (scan_en),
    .clk_gated (result_clk)
  );

  always_ff @(posedge result_clk) begin
    product_sum   <= sum_6;
    product_carry <= carry_6;
  end

endmodule
