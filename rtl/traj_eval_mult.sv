// ============================================================================
// traj_eval_mult.sv
// Radix-4 Booth accumulator, eight multiplier bits a cycle
// ============================================================================

module traj_eval_mult (
  input  logic        core_clk,
  input  logic        scan_en,
  input  logic        run,
  input  logic        first,
  input  logic [8:0]  digits,
  input  logic [32:0] multiplicand,
  output logic [41:0] acc_sum,
  output logic [41:0] acc_carry
);

  // Each cycle adds four Booth rows to the accumulator shifted down by eight
  // bits. Rows are biased by 2^33 to be non-negative, so the sum and carry
  // vectors never wrap and shift down exactly; the caller removes the bias.

  // --------------------------------------------------------------------------
  // Booth rows
  // --------------------------------------------------------------------------

  logic [41:0] row        [4];
  logic [41:0] negate_row;
  logic [2:0]  code       [4];
  logic        one        [4];
  logic        two        [4];
  logic [33:0] scaled     [4];
  logic [33:0] signed_row [4];

  always_comb begin
    negate_row = '0;
    for (int digit = 0; digit < 4; digit++) begin
      code[digit]       = digits[2*digit +: 3];
      one[digit]        = code[digit][1] ^ code[digit][0];
      two[digit]        = (code[digit][2] & ~code[digit][1] & ~code[digit][0])
                        | (~code[digit][2] & code[digit][1] & code[digit][0]);
      scaled[digit]     = ({34{two[digit]}} & {multiplicand, 1'b0})
                        | ({34{one[digit]}} & {multiplicand[32], multiplicand});
      signed_row[digit] = scaled[digit] ^ {34{code[digit][2]}};
      row[digit]        = {8'b0, ~signed_row[digit][33], signed_row[digit][32:0]} << (2 * digit);
      negate_row[2*digit] = code[digit][2];
    end
  end

  // --------------------------------------------------------------------------
  // Carry-save tree, seven rows to two
  // --------------------------------------------------------------------------

  function automatic logic [41:0] majority(input logic [40:0] a, input logic [40:0] b, input logic [40:0] c);
    majority = {(a & b) | (a & c) | (b & c), 1'b0};
  endfunction

  logic [41:0] shifted_sum;
  logic [41:0] shifted_carry;
  logic [41:0] sum_1;
  logic [41:0] carry_1;
  logic [41:0] sum_2;
  logic [41:0] carry_2;
  logic [41:0] sum_3;
  logic [41:0] carry_3;
  logic [41:0] sum_4;
  logic [41:0] carry_4;
  logic [41:0] sum_5;
  logic [41:0] carry_5;

  assign shifted_sum   = first ? 42'd0 : {8'b0, acc_sum[41:8]};
  assign shifted_carry = first ? 42'd0 : {8'b0, acc_carry[41:8]};

  assign sum_1   = row[0] ^ row[1] ^ row[2];
  assign carry_1 = majority(row[0][40:0], row[1][40:0], row[2][40:0]);
  assign sum_2   = row[3] ^ negate_row ^ shifted_sum;
  assign carry_2 = majority(row[3][40:0], negate_row[40:0], shifted_sum[40:0]);

  assign sum_3   = sum_1 ^ carry_1 ^ sum_2;
  assign carry_3 = majority(sum_1[40:0], carry_1[40:0], sum_2[40:0]);

  assign sum_4   = sum_3 ^ carry_3 ^ carry_2;
  assign carry_4 = majority(sum_3[40:0], carry_3[40:0], carry_2[40:0]);

  assign sum_5   = sum_4 ^ carry_4 ^ shifted_carry;
  assign carry_5 = majority(sum_4[40:0], carry_4[40:0], shifted_carry[40:0]);

  // --------------------------------------------------------------------------
  // Accumulator
  // --------------------------------------------------------------------------

  logic acc_clk;

  dcd_clock_gate u_acc_gate (
    .clk       (core_clk),
    .enable    (run),
    .scan_en   (scan_en),
    .clk_gated (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_sum   <= sum_5;
    acc_carry <= carry_5;
  end

endmodule
