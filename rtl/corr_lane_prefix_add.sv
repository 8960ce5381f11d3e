// ============================================================================
// corr_lane_prefix_add.sv
// 32-bit Sklansky prefix adder
// ============================================================================

module corr_lane_prefix_add (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // Generate and propagate after each prefix level
  logic [31:0] generate_bits [6];
  logic [31:0] propagate_bits [6];

  assign generate_bits[0]  = a & b;
  assign propagate_bits[0] = a ^ b;

  for (genvar level = 0; level < 5; level++) begin : g_level
    for (genvar index = 0; index < 32; index++) begin : g_bit
      if (((index >> level) & 1) == 1) begin : g_combine
        localparam int FROM = ((index >> level) << level) - 1;
        assign generate_bits[level+1][index]  = generate_bits[level][index]
                                              | (propagate_bits[level][index]
                                                 & generate_bits[level][FROM]);
        assign propagate_bits[level+1][index] = propagate_bits[level][index]
                                              & propagate_bits[level][FROM];
      end else begin : g_pass
        assign generate_bits[level+1][index]  = generate_bits[level][index];
        assign propagate_bits[level+1][index] = propagate_bits[level][index];
      end
    end
  end

  assign sum = propagate_bits[0] ^ {generate_bits[5][30:0], 1'b0};

endmodule
