// ============================================================================
// corr_lane.sv
// Delay and Doppler correction lane
// ============================================================================

module corr_lane #(
  parameter int LANE = 0
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_mem_enable,
  input  logic        scan_en,

  input  logic [15:0] pilot_offset,
  input  logic [15:0] pilot_spacing,
  input  logic [3:0]  pilot_count,
  input  logic [31:0] pilot_pattern,
  input  logic [31:0] recip_f,
  input  logic [31:0] recip_r,
  input  logic [31:0] mag_threshold,
  input  logic [31:0] clamp_f,
  input  logic [31:0] clamp_r,

  input  logic        in_valid,
  input  logic [23:0] in_ch0,
  input  logic [23:0] in_ch1,
  input  logic        in_disc,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] gw_time,
  // verilator lint_on UNUSEDSIGNAL

  input  logic        su_claim,
  input  logic        su_drop,
  input  logic        su_valid,
  output logic        su_ready,
  input  logic [8:0]  su_term,
  input  logic        su_tag,
  input  logic        su_chan,
  input  logic [31:0] su_ts,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] su_length,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [15:0] su_frame,
  input  logic [19:0] su_start,
  input  logic [31:0] su_pos,
  input  logic [31:0] su_step,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] su_daccel,
  input  logic [31:0] su_frate,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] su_freq,
  input  logic [63:0] su_doppler,

  output logic        lane_can_take,
  output logic        lane_idle,
  output logic        lane_busy,
  output logic        lane_chan,
  output logic        lane_fits,
  output logic        lane_in_time,
  output logic        lane_changed,
  output logic        lane_burst_start,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        out_first,
  output logic        out_last,
  output logic        out_error,
  output logic [8:0]  out_term,

  output logic        wb_valid,
  input  logic        wb_ready,
  output logic        wb_write,
  output logic        wb_tag,
  output logic [63:0] wb_doppler,
  input  logic        wb_done,
  input  logic        wb_cancelled,

  output logic        rep_valid,
  output logic [3:0]  rep_status,
  output logic [8:0]  rep_term,
  output logic [15:0] rep_frame,
  output logic [19:0] rep_start,
  output logic [31:0] rep_df,
  output logic [31:0] rep_dr
);

  localparam logic [3:0] STATUS_BROKEN = 4'd3;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_RUN,
    ENGINE_ABORT
  } engine_state_t;

  typedef enum logic [2:0] {
    SHADOW_EMPTY,
    SHADOW_SETUP,
    SHADOW_STARTED,
    SHADOW_RELEASE,
    SHADOW_REPORT
  } shadow_state_t;

  engine_state_t engine_state_q;
  shadow_state_t shadow_state_q;

  logic advance_q;
  logic disc_q;

  // --------------------------------------------------------------------------
  // Shadow set
  // --------------------------------------------------------------------------

  logic setup_take;
  logic shadow_clk;

  assign su_ready   = (shadow_state_q == SHADOW_EMPTY);
  assign setup_take = su_valid && su_ready;

  dcd_clock_gate u_cg_shadow (
    .clk       (core_clk),
    .enable    (setup_take),
    .scan_en   (scan_en),
    .clk_gated (shadow_clk)
  );

  logic [8:0]  shadow_term_q;
  logic        shadow_tag_q;
  logic [31:0] shadow_ts_q;
  logic [15:0] shadow_length_q;
  logic [15:0] shadow_frame_q;
  logic [19:0] shadow_start_q;
  logic [31:0] shadow_pos_q;
  logic [31:0] shadow_step_q;
  logic [15:0] shadow_daccel_q;
  logic [31:0] shadow_freq_q;
  logic [11:0] shadow_frate_q;
  logic [63:0] shadow_doppler_q;

  always_ff @(posedge shadow_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shadow_term_q    <= '0;
      shadow_tag_q     <= 1'b0;
      shadow_ts_q      <= '0;
      shadow_length_q  <= '0;
      shadow_frame_q   <= '0;
      shadow_start_q   <= '0;
      shadow_pos_q     <= '0;
      shadow_step_q    <= '0;
      shadow_daccel_q  <= '0;
      shadow_freq_q    <= '0;
      shadow_frate_q   <= '0;
      shadow_doppler_q <= '0;
    end else begin
      shadow_term_q    <= su_term;
      shadow_tag_q     <= su_tag;
      shadow_ts_q      <= su_ts;
      shadow_length_q  <= {su_length[15:1], 1'b0};
      shadow_frame_q   <= su_frame;
      shadow_start_q   <= su_start;
      shadow_pos_q     <= su_pos;
      shadow_step_q    <= su_step;
      shadow_daccel_q  <= su_daccel[31:16];
      shadow_freq_q    <= su_freq;
      shadow_frate_q   <= su_frate[31:20];
      shadow_doppler_q <= su_doppler;
    end
  end

  // --------------------------------------------------------------------------
  // Channel and terminal holds
  // --------------------------------------------------------------------------

  logic       chan_q;
  logic       chan_change;
  logic       chan_return;
  logic       chan_tentative;
  logic       chan_restoring;
  logic [1:0] holds_q;

  // An idle lane changes channel when it is claimed, ahead of the table read,
  // and returns to the previous one when the evaluator drops it for the slot.
  // A lane that takes a slot of the other channel without a claim changes at
  // the setup transfer.
  assign lane_idle   = (engine_state_q == ENGINE_IDLE) && (shadow_state_q == SHADOW_EMPTY)
                     && !chan_restoring;
  assign chan_change = (su_chan != chan_q)
                     && ((su_claim && lane_idle) || (setup_take && (engine_state_q == ENGINE_IDLE)));
  assign chan_return = su_drop && chan_tentative && !setup_take;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      chan_q  <= 1'(LANE % 2);
      holds_q <= '0;
      disc_q  <= 1'b0;
    end else begin
      if (chan_change) begin
        chan_q <= su_chan;
      end else if (chan_return) begin
        chan_q <= !chan_q;
      end
      holds_q <= holds_q + 2'(setup_take) - 2'(wb_done);
      disc_q  <= in_valid && in_disc;
    end
  end

  assign lane_chan     = chan_q;
  assign lane_can_take = su_ready && !holds_q[1];
  assign lane_busy     = (engine_state_q != ENGINE_IDLE) || (shadow_state_q != SHADOW_EMPTY)
                       || (holds_q != 2'd0);

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------

  logic        start_burst;
  logic        read_enable;
  logic        shift;
  logic        head_valid;
  logic [23:0] head;
  logic        read_pending;
  logic        lapped;
  logic        read_strobe;
  logic [2:0]  read_time;
  logic        slow_step_q;
  logic        probe_held;
  logic        fits_q;

  assign read_enable = (engine_state_q == ENGINE_RUN);

  corr_lane_window u_window (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_mem_enable (core_mem_enable),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_ch0          (in_ch0),
    .in_ch1          (in_ch1),
    .in_disc         (in_disc),
    .in_time         (gw_time[15:0]),
    .chan            (chan_q),
    .chan_change     (chan_change),
    .chan_commit     (setup_take),
    .chan_return     (chan_return),
    .tentative       (chan_tentative),
    .restoring       (chan_restoring),
    .probe           (su_pos[31:16] - 16'd1),
    .probe_held      (probe_held),
    .read_start      (start_burst),
    .read_first      (shadow_pos_q[31:16] - 16'd1),
    .read_enable     (read_enable),
    .pop             (shift),
    .slow_step       (slow_step_q),
    .head_valid      (head_valid),
    .head            (head),
    .read_pending    (read_pending),
    .lapped          (lapped),
    .read_strobe     (read_strobe),
    .read_time       (read_time)
  );

  // Fit of the burst on offer, for the evaluator's lane check
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fits_q <= 1'b0;
    end else begin
      fits_q <= (su_chan == chan_q) && probe_held;
    end
  end

  assign lane_fits = fits_q;

  // Start of the burst on offer
  // The last burst taken ends about its length after its first sample, at a
  // step of 1. The burst on offer can start in time when its first read
  // lies less than IN_TIME_LEAD pairs before that end, which leaves a
  // quarter of the window for the write-back before the take and the start.
  localparam logic signed [15:0] IN_TIME_LEAD = 16'sd384;

  logic [15:0] ahead_end;
  logic [15:0] ahead_lead;
  logic        in_time_q;

  assign ahead_end  = shadow_pos_q[31:16] + shadow_length_q;
  assign ahead_lead = ahead_end - (su_pos[31:16] - 16'd1);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_time_q <= 1'b0;
    end else begin
      in_time_q <= (holds_q == 2'd0) || ($signed(ahead_lead) < IN_TIME_LEAD);
    end
  end

  assign lane_in_time = in_time_q;
  assign lane_changed = chan_tentative;

  // --------------------------------------------------------------------------
  // Delay and phase accumulators
  // --------------------------------------------------------------------------

  logic        emit_sample;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] position;
  logic [31:0] position_next;
  logic [31:0] phase;
  logic [31:0] step_rate;
  // verilator lint_on UNUSEDSIGNAL
  logic [31:0] phase_next_unused;
  logic [31:0] phase_rate_unused;
  logic        started_q;
  logic        step_low;
  logic        step_high;
  logic        step_hold;

  // The step stays within 0.5 to 1.5. Once it leaves 0.5 + 2^-9 to
  // 1.5 - 2^-9, it keeps its value and the acceleration is dropped for the
  // rest of the burst. Before the first output the acceleration is dropped
  // at once, so that the first position update does not depend on timing.
  assign step_low  = step_rate[31]
                   || ((step_rate[30:24] == 7'd0) && (!step_rate[23] || (step_rate[22:15] == 8'd0)));
  assign step_high = !step_rate[31]
                   && ((step_rate[30:25] != 6'd0)
                       || (step_rate[24] && (step_rate[23] || (step_rate[22:15] == 8'hFF))));
  assign step_hold = (step_low || step_high) && (emit_sample || !started_q);

  corr_lane_accum #(
    .RATE_SHIFT  (8),
    .ACCEL_WIDTH (16)
  ) u_delay (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .load       (start_burst),
    .advance    (emit_sample),
    .rate_hold  (step_hold),
    .load_value (shadow_pos_q),
    .load_rate  (shadow_step_q),
    .load_accel (shadow_daccel_q),
    .value      (position),
    .value_next (position_next),
    .rate       (step_rate)
  );

  corr_lane_accum #(
    .RATE_SHIFT  (4),
    .ACCEL_WIDTH (12)
  ) u_phase (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .load       (start_burst),
    .advance    (emit_sample),
    .rate_hold  (1'b0),
    .load_value (32'd0),
    .load_rate  (shadow_freq_q),
    .load_accel (shadow_frate_q),
    .value      (phase),
    .value_next (phase_next_unused),
    .rate       (phase_rate_unused)
  );

  // --------------------------------------------------------------------------
  // Tap engine
  // --------------------------------------------------------------------------

  // delta counts the samples still to be shifted in before the taps hold
  // x[m-1] to x[m+2] of the next output. A burst starts with delta = 4 and
  // an empty tap set.
  logic [2:0]  delta_q;
  logic [15:0] remaining_q;
  logic        need_sample;
  logic        cut_lapped;
  logic        cut;
  logic        switch_in;
  logic        zero_length;
  logic        last_sample;
  logic        emit_abort;
  logic [1:0]  step_advance;
  logic [2:0]  delta_next;

  assign zero_length = (shadow_length_q == 16'd0);
  assign switch_in   = (engine_state_q == ENGINE_IDLE) && (shadow_state_q == SHADOW_SETUP)
                     && !disc_q;
  assign start_burst = switch_in && !zero_length;
  assign need_sample = (delta_q != 3'd0);
  assign cut_lapped  = need_sample && !head_valid && !read_pending && lapped;
  assign cut         = read_enable && (disc_q || cut_lapped);
  assign last_sample = (remaining_q == 16'd1);

  assign shift       = read_enable && !cut && advance_q && need_sample && head_valid;
  assign emit_sample = read_enable && !cut && advance_q
                     && ((delta_q == 3'd0) || ((delta_q == 3'd1) && head_valid));
  assign emit_abort  = advance_q
                     && ((cut && started_q) || (engine_state_q == ENGINE_ABORT));

  assign step_advance = position_next[17:16] - position[17:16];
  assign delta_next   = delta_q - 3'(shift) + (emit_sample ? 3'(step_advance) : 3'd0);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      engine_state_q <= ENGINE_IDLE;
      delta_q        <= '0;
      remaining_q    <= '0;
      started_q      <= 1'b0;
      slow_step_q    <= 1'b0;
    end else begin
      case (engine_state_q)
        ENGINE_IDLE: begin
          if (start_burst) begin
            engine_state_q <= ENGINE_RUN;
          end
        end
        ENGINE_RUN: begin
          if (cut && started_q && !advance_q) begin
            engine_state_q <= ENGINE_ABORT;
          end else if (cut) begin
            engine_state_q <= ENGINE_IDLE;
          end else if (emit_sample && last_sample) begin
            engine_state_q <= ENGINE_IDLE;
          end
        end
        ENGINE_ABORT: begin
          if (advance_q) begin
            engine_state_q <= ENGINE_IDLE;
          end
        end
        default: begin
          engine_state_q <= ENGINE_IDLE;
        end
      endcase

      // The read-ahead limit follows the step as the delay acceleration
      // moves it within the burst: two samples while the step is below 0.75.
      if (start_burst) begin
        slow_step_q <= (shadow_step_q[31:24] == 8'd0) && (shadow_step_q[23:22] != 2'b11);
      end else begin
        slow_step_q <= (step_rate[31:24] == 8'd0) && (step_rate[23:22] != 2'b11);
      end

      if (start_burst) begin
        delta_q     <= 3'd4;
        remaining_q <= shadow_length_q;
        started_q   <= 1'b0;
      end else begin
        delta_q <= delta_next;
        if (emit_sample) begin
          remaining_q <= remaining_q - 16'd1;
          started_q   <= 1'b1;
        end
      end
    end
  end

  // Taps, oldest first: x[m-1], x[m], x[m+1], x[m+2]
  logic [23:0] taps_q [4];
  logic [23:0] taps [4];

  assign taps[0] = shift ? taps_q[1] : taps_q[0];
  assign taps[1] = shift ? taps_q[2] : taps_q[1];
  assign taps[2] = shift ? taps_q[3] : taps_q[2];
  assign taps[3] = shift ? head      : taps_q[3];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int tap = 0; tap < 4; tap++) begin
        taps_q[tap] <= '0;
      end
    end else if (shift) begin
      for (int tap = 0; tap < 4; tap++) begin
        taps_q[tap] <= taps[tap];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pipeline: interpolator, rotator, estimator tap
  // --------------------------------------------------------------------------

  logic pipe_clk;

  dcd_clock_gate u_cg_pipe (
    .clk       (core_clk),
    .enable    (advance_q),
    .scan_en   (scan_en),
    .clk_gated (pipe_clk)
  );

  // Tokens carry valid, first, last, error
  logic [3:0] token;
  logic [3:0] token_q [5];
  logic [8:0] phase_index;
  logic [8:0] phase_index_q [3];

  assign token[3]    = emit_sample || emit_abort;
  assign token[2]    = emit_sample && !started_q;
  assign token[1]    = (emit_sample && last_sample) || emit_abort;
  assign token[0]    = emit_abort;
  assign phase_index = phase[31:23] + 9'(phase[22]);

  always_ff @(posedge pipe_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int stage = 0; stage < 5; stage++) begin
        token_q[stage] <= '0;
      end
      for (int stage = 0; stage < 3; stage++) begin
        phase_index_q[stage] <= '0;
      end
    end else begin
      token_q[0]       <= token;
      phase_index_q[0] <= phase_index;
      for (int stage = 1; stage < 5; stage++) begin
        token_q[stage] <= token_q[stage-1];
      end
      for (int stage = 1; stage < 3; stage++) begin
        phase_index_q[stage] <= phase_index_q[stage-1];
      end
    end
  end

  logic [14:0] interpolated_i;
  logic [14:0] interpolated_q;

  corr_lane_farrow u_farrow (
    .core_clk   (pipe_clk),
    .core_rst_n (core_rst_n),
    .tap_before (taps[0]),
    .tap_base   (taps[1]),
    .tap_after  (taps[2]),
    .tap_far    (taps[3]),
    .mu         (position[15:9]),
    .y_i        (interpolated_i),
    .y_q        (interpolated_q)
  );

  logic [15:0] rotated_i;
  logic [15:0] rotated_q;

  corr_lane_rotator u_rotator (
    .core_clk    (pipe_clk),
    .core_rst_n  (core_rst_n),
    .y_i         (interpolated_i),
    .y_q         (interpolated_q),
    .phase_index (phase_index_q[2]),
    .out_i       (rotated_i),
    .out_q       (rotated_q)
  );

  // Sample tap of the estimator
  logic token_valid;
  logic token_first;
  logic token_last;
  logic token_error;
  logic consume;
  logic first_result;

  assign token_valid  = token_q[4][3];
  assign token_first  = token_q[4][2];
  assign token_last   = token_q[4][1];
  assign token_error  = token_q[4][0];
  assign consume      = advance_q && token_valid;
  assign first_result = consume && token_first;

  logic [15:0] tap_i_q;
  logic [15:0] tap_q_q;
  logic        tap_first_q;
  logic        tap_error_q;
  logic [15:0] tap_index_q;
  logic        tap_fresh_q;

  always_ff @(posedge pipe_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tap_i_q     <= '0;
      tap_q_q     <= '0;
      tap_first_q <= 1'b0;
      tap_error_q <= 1'b0;
      tap_index_q <= '0;
    end else begin
      tap_i_q     <= rotated_i;
      tap_q_q     <= rotated_q;
      tap_first_q <= token_first;
      tap_error_q <= token_error;
      if (token_valid && token_first) begin
        tap_index_q <= '0;
      end else if (token_valid && !token_error) begin
        tap_index_q <= tap_index_q + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register, skid register and back-pressure
  // --------------------------------------------------------------------------

  // The pipeline advances on a registered flag that is cleared while the
  // skid register holds a sample, so out_ready reaches only this stage.
  logic [8:0]  burst_term_q;
  logic [8:0]  sample_term;
  logic        out_free;
  logic        skid_valid_q;
  logic [15:0] skid_i_q;
  logic [15:0] skid_q_q;
  logic        skid_first_q;
  logic        skid_last_q;
  logic        skid_error_q;
  logic [8:0]  skid_term_q;

  assign sample_term = token_first ? shadow_term_q : burst_term_q;
  assign out_free    = !out_valid || out_ready;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      advance_q    <= 1'b1;
      tap_fresh_q  <= 1'b0;
      skid_valid_q <= 1'b0;
      out_valid    <= 1'b0;
      burst_term_q <= '0;
    end else begin
      advance_q    <= skid_valid_q ? out_free : !(consume && !out_free);
      tap_fresh_q  <= consume;
      skid_valid_q <= skid_valid_q ? !out_free : (consume && !out_free);
      out_valid    <= out_free ? (skid_valid_q || consume) : 1'b1;
      if (first_result) begin
        burst_term_q <= shadow_term_q;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      skid_i_q     <= '0;
      skid_q_q     <= '0;
      skid_first_q <= 1'b0;
      skid_last_q  <= 1'b0;
      skid_error_q <= 1'b0;
      skid_term_q  <= '0;
    end else if (consume && !out_free) begin
      skid_i_q     <= rotated_i;
      skid_q_q     <= rotated_q;
      skid_first_q <= token_first;
      skid_last_q  <= token_last;
      skid_error_q <= token_error;
      skid_term_q  <= sample_term;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_i     <= '0;
      out_q     <= '0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
      out_error <= 1'b0;
      out_term  <= '0;
    end else if (out_free && skid_valid_q) begin
      out_i     <= skid_i_q;
      out_q     <= skid_q_q;
      out_first <= skid_first_q;
      out_last  <= skid_last_q;
      out_error <= skid_error_q;
      out_term  <= skid_term_q;
    end else if (out_free && consume) begin
      out_i     <= rotated_i;
      out_q     <= rotated_q;
      out_first <= token_first;
      out_last  <= token_last;
      out_error <= token_error;
      out_term  <= sample_term;
    end
  end

  // --------------------------------------------------------------------------
  // Shadow set states
  // --------------------------------------------------------------------------

  logic own_request;
  logic own_grant;
  logic own_done;
  logic own_report;
  logic own_pending_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shadow_state_q <= SHADOW_EMPTY;
    end else begin
      case (shadow_state_q)
        SHADOW_EMPTY: begin
          if (setup_take) begin
            shadow_state_q <= SHADOW_SETUP;
          end
        end
        SHADOW_SETUP: begin
          if (disc_q || (switch_in && zero_length)) begin
            shadow_state_q <= SHADOW_RELEASE;
          end else if (switch_in) begin
            shadow_state_q <= SHADOW_STARTED;
          end
        end
        SHADOW_STARTED: begin
          if (first_result) begin
            shadow_state_q <= SHADOW_EMPTY;
          end else if (cut && !started_q) begin
            shadow_state_q <= SHADOW_RELEASE;
          end
        end
        SHADOW_RELEASE: begin
          if (own_done) begin
            shadow_state_q <= SHADOW_REPORT;
          end
        end
        SHADOW_REPORT: begin
          if (own_report) begin
            shadow_state_q <= SHADOW_EMPTY;
          end
        end
        default: begin
          shadow_state_q <= SHADOW_EMPTY;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Pilot estimator
  // --------------------------------------------------------------------------

  logic        estimate_holding_unused;
  logic        est_wb_valid;
  logic        est_wb_ready;
  logic        est_wb_write;
  logic        est_wb_tag;
  logic [63:0] est_wb_doppler;
  logic        est_wb_done;
  logic        est_rep_valid;
  logic [3:0]  est_rep_status;
  logic [8:0]  est_rep_term;
  logic [15:0] est_rep_frame;
  logic [19:0] est_rep_start;
  logic [31:0] est_rep_df;
  logic [31:0] est_rep_dr;
  logic        ctx_load;

  assign ctx_load         = tap_fresh_q && tap_first_q && !tap_error_q;
  assign lane_burst_start = ctx_load;

  pilot_est u_pilot_est (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .pilot_offset  (pilot_offset),
    .pilot_spacing (pilot_spacing),
    .pilot_count   (pilot_count),
    .pilot_pattern (pilot_pattern),
    .recip_f       (recip_f),
    .recip_r       (recip_r),
    .mag_threshold (mag_threshold),
    .clamp_f       (clamp_f),
    .clamp_r       (clamp_r),
    .ctx_load      (ctx_load),
    .ctx_term      (shadow_term_q),
    .ctx_tag       (shadow_tag_q),
    .ctx_ts        (shadow_ts_q),
    .ctx_frame     (shadow_frame_q),
    .ctx_start     (shadow_start_q),
    .ctx_doppler   (shadow_doppler_q),
    .smp_valid     (tap_fresh_q && !tap_error_q),
    .smp_i         (tap_i_q),
    .smp_q         (tap_q_q),
    .smp_index     (tap_index_q),
    .burst_abort   (tap_fresh_q && tap_error_q),
    .est_holding   (estimate_holding_unused),
    .wb_valid      (est_wb_valid),
    .wb_write      (est_wb_write),
    .wb_tag        (est_wb_tag),
    .wb_doppler    (est_wb_doppler),
    .wb_ready      (est_wb_ready),
    .wb_done       (est_wb_done),
    .wb_cancelled  (wb_cancelled),
    .rep_valid     (est_rep_valid),
    .rep_status    (est_rep_status),
    .rep_term      (est_rep_term),
    .rep_frame     (est_rep_frame),
    .rep_start     (est_rep_start),
    .rep_df        (est_rep_df),
    .rep_dr        (est_rep_dr)
  );

  // --------------------------------------------------------------------------
  // Table requests and reports
  // --------------------------------------------------------------------------

  // One table request of the lane is outstanding at a time, so wb_done
  // goes to the requester granted last. The estimator's requests come
  // first.
  logic est_grant;
  logic est_pending_q;

  assign own_request = (shadow_state_q == SHADOW_RELEASE) && !own_pending_q && !est_wb_valid
                     && !est_pending_q;
  assign own_grant   = own_request && wb_ready;
  assign own_done    = wb_done && (own_pending_q || own_grant);
  assign est_wb_done = wb_done && !own_done;

  assign wb_valid     = own_request || (est_wb_valid && !own_pending_q);
  assign wb_write     = own_request ? 1'b0 : est_wb_write;
  assign wb_tag       = own_request ? shadow_tag_q : est_wb_tag;
  assign wb_doppler   = est_wb_doppler;
  assign est_wb_ready = wb_ready && !own_request && !own_pending_q;
  assign est_grant    = est_wb_valid && est_wb_ready;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      own_pending_q <= 1'b0;
      est_pending_q <= 1'b0;
    end else begin
      own_pending_q <= (own_pending_q || own_grant) && !own_done;
      est_pending_q <= (est_pending_q || est_grant) && !est_wb_done;
    end
  end

  assign own_report = (shadow_state_q == SHADOW_REPORT) && !est_rep_valid;

  assign rep_valid  = est_rep_valid || own_report;
  assign rep_status = own_report ? STATUS_BROKEN : est_rep_status;
  assign rep_term   = own_report ? shadow_term_q : est_rep_term;
  assign rep_frame  = own_report ? shadow_frame_q : est_rep_frame;
  assign rep_start  = own_report ? shadow_start_q : est_rep_start;
  assign rep_df     = own_report ? 32'd0 : est_rep_df;
  assign rep_dr     = own_report ? 32'd0 : est_rep_dr;

  // --------------------------------------------------------------------------
  // Predict-correct latency check
  // --------------------------------------------------------------------------

  // Counts cycles from the window read of the last pilot sample's newest tap
  // to the write-back, leaving out cycles held by decoder back-pressure or
  // spent waiting for the table grant. Only the assertion reads it.
  logic [15:0] check_cycle_q;
  logic [15:0] check_read_q [8];
  logic [15:0] check_sample_q;
  logic [15:0] check_last_pilot;
  logic [3:0]  check_count;
  logic [15:0] check_spacing;
  logic [2:0]  check_tap_time;
  logic        check_has_q [2];
  logic [15:0] check_stamp_q [2];
  logic        check_push_q;
  logic        check_pop_q;
  logic        check_write_q;
  logic        check_tail;
  logic        check_write;
  logic        check_made;
  logic [15:0] check_latency;

  // Pilot layout as the estimator takes it
  assign check_count      = (pilot_count < 4'd2) ? 4'd2 : (pilot_count > 4'd8) ? 4'd8 : pilot_count;
  assign check_spacing    = (pilot_spacing[15:4] == 12'd0) ? 16'd16 : pilot_spacing;
  assign check_last_pilot = pilot_offset + 16'(check_count - 4'd1) * check_spacing + 16'd15;
  assign check_tap_time   = position[18:16] + 3'd2;
  assign check_tail       = started_q ? !check_push_q : check_push_q;
  assign check_write      = est_grant ? est_wb_write : check_write_q;
  assign check_made       = est_wb_done && check_write && !wb_cancelled && check_has_q[check_pop_q];
  assign check_latency    = check_cycle_q - check_stamp_q[check_pop_q] + 16'd1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      check_cycle_q  <= '0;
      check_sample_q <= '0;
      check_push_q   <= 1'b0;
      check_pop_q    <= 1'b0;
      check_write_q  <= 1'b0;
      for (int entry = 0; entry < 8; entry++) begin
        check_read_q[entry] <= '0;
      end
      for (int entry = 0; entry < 2; entry++) begin
        check_has_q[entry]   <= 1'b0;
        check_stamp_q[entry] <= '0;
      end
    end else begin
      if (advance_q && !(wb_valid && !wb_ready)) begin
        check_cycle_q <= check_cycle_q + 16'd1;
      end
      if (read_strobe) begin
        check_read_q[read_time] <= check_cycle_q;
      end
      if (start_burst) begin
        check_sample_q <= '0;
      end else if (emit_sample) begin
        check_sample_q <= check_sample_q + 16'd1;
      end
      if (emit_sample && !started_q) begin
        check_push_q <= !check_push_q;
        check_has_q[check_tail] <= 1'b0;
      end
      if (emit_sample && (check_sample_q == check_last_pilot)) begin
        check_has_q[check_tail]   <= 1'b1;
        check_stamp_q[check_tail] <= check_read_q[check_tap_time];
      end
      if (est_grant) begin
        check_write_q <= est_wb_write;
      end
      if (est_wb_done) begin
        check_pop_q <= !check_pop_q;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (check_made) begin
      assert (check_latency <= 16'd26)
        else $error("corr_lane %0d: %0d cycles from the last pilot read to the write-back", LANE,
                    check_latency);
    end
  end

endmodule
