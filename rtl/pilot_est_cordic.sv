// ============================================================================
// pilot_est_cordic.sv
// Vectoring CORDIC, two iterations a cycle
// ============================================================================

module pilot_est_cordic (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        load,
  input  logic [16:0] vector_i,
  input  logic [16:0] vector_q,
  input  logic [19:0] angle_start,
  output logic        done,
  output logic [17:0] magnitude,
  output logic [19:0] angle_sum,
  output logic [19:0] angle_carry
);

  // --------------------------------------------------------------------------
  // Iteration control
  // --------------------------------------------------------------------------

  logic       busy;
  logic [2:0] cycle;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy  <= 1'b0;
      done  <= 1'b0;
      cycle <= '0;
    end else begin
      done <= busy && (cycle == 3'd6);
      if (load) begin
        busy  <= 1'b1;
        cycle <= '0;
      end else if (busy) begin
        busy  <= (cycle != 3'd6);
        cycle <= cycle + 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Two iterations
  // --------------------------------------------------------------------------

  logic [17:0] x;
  logic [17:0] y;
  logic [19:0] z_sum;
  logic [19:0] z_carry;
  logic [17:0] x_1;
  logic [17:0] y_1;
  logic [19:0] z_sum_1;
  logic [19:0] z_carry_1;
  logic [17:0] x_2;
  logic [17:0] y_2;
  logic [19:0] z_sum_2;
  logic [19:0] z_carry_2;

  pilot_est_cordic_stage #(
    .STAGE (0)
  ) u_stage_0 (
    .cycle       (cycle),
    .x_in        (x),
    .y_in        (y),
    .z_sum_in    (z_sum),
    .z_carry_in  (z_carry),
    .x_out       (x_1),
    .y_out       (y_1),
    .z_sum_out   (z_sum_1),
    .z_carry_out (z_carry_1)
  );

  pilot_est_cordic_stage #(
    .STAGE (1)
  ) u_stage_1 (
    .cycle       (cycle),
    .x_in        (x_1),
    .y_in        (y_1),
    .z_sum_in    (z_sum_1),
    .z_carry_in  (z_carry_1),
    .x_out       (x_2),
    .y_out       (y_2),
    .z_sum_out   (z_sum_2),
    .z_carry_out (z_carry_2)
  );

  // --------------------------------------------------------------------------
  // State registers
  // --------------------------------------------------------------------------

  // A vector in the left half-plane is turned by half a turn first. The
  // turn complements instead of negating, which moves the vector by less
  // than one step and needs no adder.
  logic fold;
  logic state_clk;

  assign fold = vector_i[16];

  dcd_clock_gate u_state_gate (
    .clk       (core_clk),
    .enable    (load | busy),
    .scan_en   (scan_en),
    .clk_gated (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (load) begin
      x       <= {1'b0, vector_i ^ {17{fold}}};
      y       <= {vector_q[16] ^ fold, vector_q ^ {17{fold}}};
      z_sum   <= {angle_start[19] ^ fold, angle_start[18:0]};
      z_carry <= '0;
    end else begin
      x       <= x_2;
      y       <= y_2;
      z_sum   <= z_sum_2;
      z_carry <= z_carry_2;
    end
  end

  assign magnitude   = x;
  assign angle_sum   = z_sum;
  assign angle_carry = z_carry;

endmodule
