// ============================================================================
// pilot_est_adder.sv
// Sklansky prefix adder with carry in and out
// ============================================================================

module pilot_est_adder #(
  parameter int WIDTH = 20
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH);

  // The prefix levels are kept apart so that technology mapping does not
  // fold them back into a ripple chain, which misses the cycle.
  (* keep *) logic [WIDTH-1:0] generate_level  [LEVELS+1];
  (* keep *) logic [WIDTH-1:0] propagate_level [LEVELS+1];
  logic [WIDTH-1:0] half_sum;

  assign half_sum = a ^ b;

  always_comb begin
    generate_level[0]     = a & b;
    propagate_level[0]    = half_sum;
    generate_level[0][0]  = (a[0] & b[0]) | (half_sum[0] & carry_in);

    for (int level = 0; level < LEVELS; level++) begin
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        if (((bit_index >> level) & 1) == 1) begin
          generate_level[level+1][bit_index]  = generate_level[level][bit_index]
                                              | (propagate_level[level][bit_index]
                                                 & generate_level[level][((bit_index >> level) << level) - 1]);
          propagate_level[level+1][bit_index] = propagate_level[level][bit_index]
                                              & propagate_level[level][((bit_index >> level) << level) - 1];
        end else begin
          generate_level[level+1][bit_index]  = generate_level[level][bit_index];
          propagate_level[level+1][bit_index] = propagate_level[level][bit_index];
        end
      end
    end
  end

  assign sum       = half_sum ^ {generate_level[LEVELS][WIDTH-2:0], carry_in};
  assign carry_out = generate_level[LEVELS][WIDTH-1];

endmodule
