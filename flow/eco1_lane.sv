// ============================================================================
// eco1_lane.sv
// Netlist change of ECO 1 for one corr_lane, written from the RTL diff of
// eco/01-step-range.patch
// ============================================================================
//
// The patch holds the delay accumulator's rate (the step) once it leaves
// 0.5 + 2^-9 .. 1.5 - 2^-9 and clears the acceleration bits that reach the
// value sum. On the routed block this logic sits in front of the D pins of
// the lane's 32 rate registers (u_delay rate_q, named step_rate) and of
// accel_q[15:9]; every other register keeps its logic. flow/eco1.tcl maps
// the ports onto the block's nets:
//   step      the rate registers' outputs, bits 31 to 15
//   nload     not start_burst: the select of the acceleration registers'
//             load multiplexers
//   keep      not start_burst and not emit_sample: the select that keeps a
//             rate register
//   started   started_q
//   rate_q    the rate registers' outputs
//   rate_d    and accel_d: their D nets as released
//   rate_new  and accel_new: the new D nets
//
// With load = start_burst and advance = emit_sample, the RTL gives
//   rate_q:  load ? load_rate : (advance && !hold) ? rate_next : rate_q
//   accel_q: load ? load_accel : hold ? 0 : accel_q    (bits 15:9)
//   hold  =  out_of_range && (advance || !started_q)
// The released D nets give load ? load_rate : advance ? rate_next : rate_q
// and load ? load_accel : accel_q. Where not load and out of range, the
// rate keeps its value whether the lane advances or not, so the rate needs
// no advance; the acceleration does, as not load and advance is
// nload && !keep.

module eco1_lane (
  input  logic [31:15] step,
  input  logic         nload,
  input  logic         keep,
  input  logic         started,
  input  logic [31:0]  rate_q,
  input  logic [31:0]  rate_d,
  input  logic [15:9]  accel_d,
  output logic [31:0]  rate_new,
  output logic [15:9]  accel_new
);

  logic step_low;
  logic step_high;
  logic out_of_range;
  logic hold_rate;
  logic hold_accel;

  assign step_low     = step[31]
                      || ((step[30:24] == 7'd0) && (!step[23] || (step[22:15] == 8'd0)));
  assign step_high    = !step[31]
                      && ((step[30:25] != 6'd0)
                          || (step[24] && (step[23] || (step[22:15] == 8'hFF))));
  assign out_of_range = step_low || step_high;
  assign hold_rate    = out_of_range && nload;
  assign hold_accel   = out_of_range && nload && (!keep || !started);

  assign rate_new  = hold_rate ? rate_q : rate_d;
  assign accel_new = hold_accel ? 7'd0 : accel_d;

endmodule
