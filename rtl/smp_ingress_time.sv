// ============================================================================
// smp_ingress_time.sv
// Gateway time, frame count and sample outputs
// ============================================================================

module smp_ingress_time (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        word_valid,
  input  logic [25:0] word_ch0,
  input  logic [23:0] word_ch1,

  input  logic [19:0] frame_len,
  input  logic [31:0] time_next,
  input  logic [15:0] frame_next,
  input  logic        time_arm,

  output logic        in_valid,
  output logic [23:0] in_ch0,
  output logic [23:0] in_ch1,
  output logic        in_frame,
  output logic        in_disc,
  output logic [31:0] gw_time,
  output logic [19:0] gw_index,
  output logic [15:0] gw_frame,
  output logic        gw_valid
);

  logic        word_frame;
  logic        word_disc;
  logic        time_armed;
  logic        arm_now;
  logic        marker_seen;
  logic [31:0] frame_time;
  logic [31:0] time_new;
  logic [15:0] frame_new;
  logic        clk_word;

  assign word_frame = word_ch0[24];
  assign word_disc  = word_ch0[25];

  // --------------------------------------------------------------------------
  // TIME_NEXT arming
  // --------------------------------------------------------------------------

  // A write that lands in the cycle of a marker already applies to it.
  assign arm_now = time_armed | time_arm;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      time_armed <= 1'b0;
    end else begin
      time_armed <= arm_now & ~(word_valid & word_frame);
    end
  end

  // --------------------------------------------------------------------------
  // Next gateway time
  // --------------------------------------------------------------------------

  always_comb begin
    if (!word_frame) begin
      time_new  = gw_time + 32'd1;
      frame_new = gw_frame;
    end else if (arm_now) begin
      time_new  = time_next;
      frame_new = frame_next;
    end else if (!marker_seen) begin
      time_new  = '0;
      frame_new = '0;
    end else begin
      time_new  = frame_time + {12'b0, frame_len};
      frame_new = gw_frame + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Output registers, clocked only for a new pair
  // --------------------------------------------------------------------------

  dcd_clock_gate u_cg_word (
    .clk       (core_clk),
    .enable    (word_valid),
    .scan_en   (scan_en),
    .clk_gated (clk_word)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= word_valid;
    end
  end

  always_ff @(posedge clk_word or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gw_time     <= '0;
      gw_index    <= '0;
      gw_frame    <= '0;
      gw_valid    <= 1'b0;
      in_frame    <= 1'b0;
      in_disc     <= 1'b0;
      marker_seen <= 1'b0;
      frame_time  <= '0;
    end else begin
      gw_time  <= time_new;
      gw_index <= word_frame ? 20'd0 : gw_index + 20'd1;
      gw_frame <= frame_new;
      gw_valid <= word_frame | (gw_valid & ~word_disc);
      in_frame <= word_frame;
      in_disc  <= word_disc;
      if (word_frame) begin
        marker_seen <= 1'b1;
        frame_time  <= time_new;
      end
    end
  end

  always_ff @(posedge clk_word) begin
    in_ch0 <= word_ch0[23:0];
    in_ch1 <= word_ch1;
  end

endmodule
