// ============================================================================
// pilot_est_compare.sv
// Carry-out tree for a fast comparison
// ============================================================================

module pilot_est_compare #(
  parameter int WIDTH = 20
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int SPAN   = 1 << LEVELS;

  // Binary tree of group generate and propagate, kept as built for depth.
  // Padding bits above the width propagate.
  (* keep *) logic [SPAN-1:0] generate_level  [LEVELS+1];
  (* keep *) logic [SPAN-1:0] propagate_level [LEVELS+1];

  always_comb begin
    generate_level[0]  = '0;
    propagate_level[0] = '1;
    generate_level[0][WIDTH-1:0]  = a & b;
    propagate_level[0][WIDTH-1:0] = a | b;
    generate_level[0][0]          = (a[0] & b[0]) | ((a[0] | b[0]) & carry_in);

    for (int level = 0; level < LEVELS; level++) begin
      generate_level[level+1]  = '0;
      propagate_level[level+1] = '0;
      for (int node = 0; node < (SPAN >> (level + 1)); node++) begin
        generate_level[level+1][node]  = generate_level[level][2*node+1]
                                       | (propagate_level[level][2*node+1] & generate_level[level][2*node]);
        propagate_level[level+1][node] = propagate_level[level][2*node+1] & propagate_level[level][2*node];
      end
    end
  end

  assign carry_out = generate_level[LEVELS][0];

endmodule
