// ============================================================================
// cfg_regs_field.sv
// Clock-gated configuration register
// ============================================================================

module cfg_regs_field #(
  parameter int               WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET = '0
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] q
);

  logic clk_field;

  dcd_clock_gate u_cg (
    .clk       (core_clk),
    .enable    (write),
    .scan_en   (scan_en),
    .clk_gated (clk_field)
  );

  always_ff @(posedge clk_field or negedge core_rst_n) begin
    if (!core_rst_n) begin
      q <= RESET;
    end else begin
      q <= value;
    end
  end

endmodule
