// ============================================================================
// pilot_est.sv
// Pilot estimator and trajectory write-back request
// ============================================================================

module pilot_est (
  input  logic        core_clk,
  input  logic        core_rst_n,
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
  input  logic        ctx_load,
  input  logic [8:0]  ctx_term,
  input  logic        ctx_tag,
  input  logic [31:0] ctx_ts,
  input  logic [15:0] ctx_frame,
  input  logic [19:0] ctx_start,
  input  logic [63:0] ctx_doppler,
  input  logic        smp_valid,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  input  logic [15:0] smp_index,
  input  logic        burst_abort,
  output logic        est_holding,
  output logic        wb_valid,
  output logic        wb_write,
  output logic        wb_tag,
  output logic [63:0] wb_doppler,
  input  logic        wb_ready,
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

  localparam logic [3:0] STATUS_WRITTEN   = 4'd0;
  localparam logic [3:0] STATUS_EMPTY     = 4'd1;
  localparam logic [3:0] STATUS_CANCELLED = 4'd2;
  localparam logic [3:0] STATUS_BROKEN    = 4'd3;
  localparam logic [3:0] STATUS_CLAMPED   = 4'd8;

  // --------------------------------------------------------------------------
  // Effective pilot layout
  // --------------------------------------------------------------------------

  logic [15:0] spacing;
  logic [2:0]  last_block;

  assign spacing = (pilot_spacing[15:4] == 12'd0) ? 16'd16 : pilot_spacing;

  always_comb begin
    if (pilot_count < 4'd2) begin
      last_block = 3'd1;
    end else if (pilot_count > 4'd8) begin
      last_block = 3'd7;
    end else begin
      last_block = 3'(pilot_count - 4'd1);
    end
  end

  // --------------------------------------------------------------------------
  // Burst context
  // --------------------------------------------------------------------------

  logic [8:0]  burst_term;
  logic        burst_tag;
  logic [15:0] burst_frame;
  logic [19:0] burst_start;
  logic [63:0] burst_doppler;
  logic [31:0] burst_ts;
  logic        burst_clk;

  dcd_clock_gate u_burst_gate (
    .clk       (core_clk),
    .enable    (ctx_load),
    .scan_en   (scan_en),
    .clk_gated (burst_clk)
  );

  always_ff @(posedge burst_clk) begin
    burst_term    <= ctx_term;
    burst_tag     <= ctx_tag;
    burst_frame   <= ctx_frame;
    burst_start   <= ctx_start;
    burst_doppler <= ctx_doppler;
    burst_ts      <= ctx_ts;
  end

  // --------------------------------------------------------------------------
  // Pilot block tracking
  // --------------------------------------------------------------------------

  // A sample that comes with ctx_load is the new burst's sample 0, so the
  // block search sees the reset values in that cycle.
  logic        collecting;
  logic        pending;
  logic        in_block;
  logic [3:0]  symbol;
  logic [2:0]  block;
  logic [15:0] next_start;
  logic [16:0] mid_offset;

  logic        live;
  logic        live_in_block;
  logic [15:0] live_next_start;
  logic        sample;
  logic        block_start;
  logic        block_sample;
  logic        block_end;
  logic        last_end;

  assign live            = ctx_load | collecting;
  assign live_in_block   = ~ctx_load & in_block;
  assign live_next_start = ctx_load ? pilot_offset : next_start;
  assign sample          = smp_valid & live & ~burst_abort;
  assign block_start     = sample & ~live_in_block & (smp_index == live_next_start);
  assign block_sample    = sample & live_in_block;
  assign block_end       = block_sample & (symbol == 4'd15);
  assign last_end        = block_end & (block == last_block);

  logic       in_block_next;
  logic [3:0] symbol_next;

  always_comb begin
    if (block_start) begin
      in_block_next = 1'b1;
    end else if (block_end | ctx_load | burst_abort) begin
      in_block_next = 1'b0;
    end else begin
      in_block_next = in_block;
    end
  end

  always_comb begin
    if (block_start) begin
      symbol_next = 4'd1;
    end else if (block_sample) begin
      symbol_next = symbol + 4'd1;
    end else begin
      symbol_next = symbol;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      collecting <= 1'b0;
      in_block   <= 1'b0;
      symbol     <= '0;
      block      <= '0;
    end else begin
      if (ctx_load) begin
        collecting <= ~burst_abort;
      end else if (burst_abort | last_end) begin
        collecting <= 1'b0;
      end

      in_block <= in_block_next;
      symbol   <= symbol_next;

      if (ctx_load) begin
        block <= '0;
      end else if (block_end) begin
        block <= block + 3'd1;
      end
    end
  end

  // Next block start and the offset of Tm from Ts
  logic position_clk;
  logic mid_clk;

  dcd_clock_gate u_position_gate (
    .clk       (core_clk),
    .enable    (ctx_load | block_start),
    .scan_en   (scan_en),
    .clk_gated (position_clk)
  );

  dcd_clock_gate u_mid_gate (
    .clk       (core_clk),
    .enable    (block_start),
    .scan_en   (scan_en),
    .clk_gated (mid_clk)
  );

  always_ff @(posedge position_clk) begin
    if (block_start) begin
      next_start <= live_next_start + spacing;
    end else begin
      next_start <= pilot_offset;
    end
  end

  always_ff @(posedge mid_clk) begin
    mid_offset <= {1'b0, live_next_start} + {1'b1, ~(spacing >> 1)} + 17'd9;
  end

  // --------------------------------------------------------------------------
  // Correlator
  // --------------------------------------------------------------------------

  // Pilot j is i^m with m = PILOT_PATTERN[2j+1:2j], so y * conj(p) only swaps
  // and negates. A negation adds the complement and a carry in. The symbol for
  // the next sample is looked up a cycle ahead, and outside a block the sums
  // restart at every sample, so the index compare stays off this path. The
  // look-ahead cannot know of a context load, which cuts a block short, so
  // the new burst's sample 0 takes symbol 0 directly.
  logic [1:0]  pilot;
  logic [1:0]  pilot_symbol;
  logic [15:0] term_i;
  logic [15:0] term_q;
  logic        negate_i;
  logic        negate_q;
  logic [20:0] acc_i;
  logic [20:0] acc_q;
  logic [20:0] acc_base_i;
  logic [20:0] acc_base_q;
  logic [20:0] acc_next_i;
  logic [20:0] acc_next_q;
  logic        acc_clk;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pilot <= '0;
    end else if (in_block_next) begin
      pilot <= pilot_pattern[2*symbol_next +: 2];
    end else begin
      pilot <= pilot_pattern[1:0];
    end
  end

  assign pilot_symbol = ctx_load ? pilot_pattern[1:0] : pilot;
  assign term_i       = pilot_symbol[0] ? smp_q : smp_i;
  assign term_q       = pilot_symbol[0] ? smp_i : smp_q;
  assign negate_i     = pilot_symbol[1];
  assign negate_q     = pilot_symbol[1] ^ pilot_symbol[0];
  assign acc_base_i   = live_in_block ? acc_i : 21'd0;
  assign acc_base_q   = live_in_block ? acc_q : 21'd0;
  assign acc_next_i   = acc_base_i + ({{5{term_i[15]}}, term_i} ^ {21{negate_i}}) + {20'd0, negate_i};
  assign acc_next_q   = acc_base_q + ({{5{term_q[15]}}, term_q} ^ {21{negate_q}}) + {20'd0, negate_q};

  dcd_clock_gate u_acc_gate (
    .clk       (core_clk),
    .enable    (sample),
    .scan_en   (scan_en),
    .clk_gated (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_i <= acc_next_i;
    acc_q <= acc_next_q;
  end

  // --------------------------------------------------------------------------
  // CORDIC and per-block results
  // --------------------------------------------------------------------------

  logic [19:0] negated_angle;
  logic [19:0] angle_one;
  logic        magnitude_ok;
  logic        cordic_done;
  logic [17:0] magnitude;
  logic [19:0] angle_sum;
  logic [19:0] angle_carry;
  logic        cordic_last;
  logic        cordic_one;
  logic        cordic_stale;
  logic        block_update;
  logic        magnitude_pass;

  pilot_est_cordic u_cordic (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .load        (block_end),
    .vector_i    (acc_next_i[20:4]),
    .vector_q    (acc_next_q[20:4]),
    .angle_start (negated_angle),
    .done        (cordic_done),
    .magnitude   (magnitude),
    .angle_sum   (angle_sum),
    .angle_carry (angle_carry)
  );

  assign magnitude_pass = (mag_threshold[31:18] == 14'd0) & (magnitude >= mag_threshold[17:0]);

  // A context load during a block's CORDIC makes its result stale, because
  // the per-block state then belongs to the next burst.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cordic_last  <= 1'b0;
      cordic_one   <= 1'b0;
      cordic_stale <= 1'b0;
      block_update <= 1'b0;
      magnitude_ok <= 1'b1;
    end else begin
      if (block_end) begin
        cordic_last <= (block == last_block);
        cordic_one  <= (block == 3'd1);
      end

      if (ctx_load) begin
        cordic_stale <= 1'b1;
      end else if (block_end) begin
        cordic_stale <= 1'b0;
      end

      block_update <= cordic_done & ~cordic_last & ~cordic_stale & ~ctx_load;

      if (ctx_load) begin
        magnitude_ok <= 1'b1;
      end else if (cordic_done & ~cordic_last & ~cordic_stale) begin
        magnitude_ok <= magnitude_ok & magnitude_pass;
      end
    end
  end

  // Resolved angle of every block
  logic [19:0] angle;
  logic        angle_clk;

  dcd_clock_gate u_angle_gate (
    .clk       (core_clk),
    .enable    (cordic_done),
    .scan_en   (scan_en),
    .clk_gated (angle_clk)
  );

  always_ff @(posedge angle_clk) begin
    angle <= angle_sum + angle_carry;
  end

  // Running reference, minus the absolute angle of the previous block
  logic reference_clk;
  logic angle_one_clk;

  dcd_clock_gate u_reference_gate (
    .clk       (core_clk),
    .enable    (ctx_load | block_update),
    .scan_en   (scan_en),
    .clk_gated (reference_clk)
  );

  dcd_clock_gate u_angle_one_gate (
    .clk       (core_clk),
    .enable    (block_update & cordic_one & ~ctx_load),
    .scan_en   (scan_en),
    .clk_gated (angle_one_clk)
  );

  always_ff @(posedge reference_clk) begin
    if (ctx_load) begin
      negated_angle <= '0;
    end else begin
      negated_angle <= negated_angle - angle;
    end
  end

  always_ff @(posedge angle_one_clk) begin
    angle_one <= angle;
  end

  // --------------------------------------------------------------------------
  // Estimate sequence after the last block
  // --------------------------------------------------------------------------

  // last_stage marks the last block's CORDIC result, eight cycles after the
  // last pilot sample, and stage[k] follows it by k+1 cycles.
  logic       last_stage;
  logic [5:0] stage;

  assign last_stage = cordic_done & cordic_last;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[4:0], last_stage};
    end
  end

  // Rate angle, the last differential angle less that of block 1
  logic [19:0] rate_angle;
  logic [19:0] rate_angle_sum;
  logic [19:0] rate_angle_carry;
  logic [19:0] rate_angle_total;

  assign rate_angle_sum   = angle_sum ^ angle_carry ^ ~angle_one;
  assign rate_angle_carry = {(angle_sum[18:0] & angle_carry[18:0])
                           | (angle_sum[18:0] & ~angle_one[18:0])
                           | (angle_carry[18:0] & ~angle_one[18:0]), 1'b1};

  pilot_est_adder #(
    .WIDTH (20)
  ) u_rate_angle_adder (
    .a         (rate_angle_sum),
    .b         (rate_angle_carry),
    .carry_in  (1'b0),
    .sum       (rate_angle_total),
    .carry_out ()
  );

  assign rate_angle = (last_block == 3'd1) ? 20'd0 : rate_angle_total;

  logic [9:0]  rate_angle_held;
  logic        rate_angle_clk;

  dcd_clock_gate u_rate_angle_gate (
    .clk       (core_clk),
    .enable    (last_stage),
    .scan_en   (scan_en),
    .clk_gated (rate_angle_clk)
  );

  always_ff @(posedge rate_angle_clk) begin
    rate_angle_held <= rate_angle[9:0];
  end

  // Shared multiplier for the rate, the frequency and the rate times Tm
  logic [19:0] rate;
  logic [31:0] frequency;
  logic [31:0] est_tm;
  logic        mult_run;
  logic        mult_first;
  logic [10:0] mult_digits;
  logic [31:0] mult_operand;
  logic [51:0] product_sum;
  logic [51:0] product_carry;

  assign mult_run   = last_stage | (|stage[4:0]);
  assign mult_first = last_stage | stage[1] | stage[3];

  always_comb begin
    case (1'b1)
      stage[0]: mult_digits = {rate_angle_held[9:0], 1'b0};
      stage[1]: mult_digits = angle[19:9];
      stage[2]: mult_digits = {angle[9:0], 1'b0};
      stage[3]: mult_digits = rate[19:9];
      stage[4]: mult_digits = {rate[9:0], 1'b0};
      default:  mult_digits = rate_angle[19:9];
    endcase
  end

  always_comb begin
    if (stage[1] | stage[2]) begin
      mult_operand = recip_f;
    end else if (stage[3] | stage[4]) begin
      mult_operand = est_tm;
    end else begin
      mult_operand = recip_r;
    end
  end

  pilot_est_mult u_mult (
    .core_clk      (core_clk),
    .scan_en       (scan_en),
    .run           (mult_run),
    .first         (mult_first),
    .digits        (mult_digits),
    .multiplicand  (mult_operand),
    .product_sum   (product_sum),
    .product_carry (product_carry)
  );

  logic [51:0] product;

  pilot_est_adder #(
    .WIDTH (52)
  ) u_product_adder (
    .a         (product_sum),
    .b         (product_carry),
    .carry_in  (1'b0),
    .sum       (product),
    .carry_out ()
  );

  // --------------------------------------------------------------------------
  // Clamps
  // --------------------------------------------------------------------------

  // Rate, product >>> 4 limited to +-CLAMP_R[18:0]. As for the frequency
  // below, the value and its range are registered first and limited in the
  // next cycle, while the multiplier forms the frequency product.
  logic [18:0] rate_limit;
  logic [19:0] rate_limit_negated;
  logic        rate_over_high;
  logic        rate_over_low;
  logic        rate_in_range;
  logic [20:0] rate_margin;
  logic        rate_high;
  logic        rate_low;
  logic [19:0] rate_next;
  logic        rate_clamped;

  assign rate_limit         = clamp_r[18:0];
  assign rate_limit_negated = -{1'b0, rate_limit};
  assign rate_in_range      = ~rate_over_high & ~rate_over_low;
  assign rate_margin        = {1'b0, rate} + {2'b0, rate_limit};

  assign rate_high    = rate_over_high | (rate_in_range & ~rate[19] & (rate[18:0] > rate_limit));
  assign rate_low     = rate_over_low | (rate_in_range & rate[19] & ~rate_margin[20]);
  assign rate_clamped = rate_high | rate_low;

  always_comb begin
    if (stage[1]) begin
      rate_next = product[23:4];
    end else if (rate_high) begin
      rate_next = {1'b0, rate_limit};
    end else if (rate_low) begin
      rate_next = rate_limit_negated;
    end else begin
      rate_next = rate;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rate_over_high <= 1'b0;
      rate_over_low  <= 1'b0;
    end else if (stage[1]) begin
      rate_over_high <= ~product[51] & (|product[50:23]);
      rate_over_low  <= product[51] & ~(&product[50:23]);
    end
  end

  // Frequency, product >>> 16 limited to +-CLAMP_F[30:0]
  logic [30:0] frequency_limit;
  logic [31:0] frequency_limit_negated;
  logic        frequency_over_high;
  logic        frequency_over_low;
  logic        frequency_in_range;
  logic [32:0] frequency_margin;
  logic        frequency_high;
  logic        frequency_low;
  logic [31:0] frequency_next;
  logic        frequency_clamped;

  assign frequency_limit         = clamp_f[30:0];
  assign frequency_limit_negated = -{1'b0, frequency_limit};
  assign frequency_in_range      = ~frequency_over_high & ~frequency_over_low;
  assign frequency_margin        = {1'b0, frequency} + {2'b0, frequency_limit};

  assign frequency_high    = frequency_over_high
                           | (frequency_in_range & ~frequency[31] & (frequency[30:0] > frequency_limit));
  assign frequency_low     = frequency_over_low
                           | (frequency_in_range & frequency[31] & ~frequency_margin[32]);
  assign frequency_clamped = frequency_high | frequency_low;

  always_comb begin
    if (stage[3]) begin
      frequency_next = product[47:16];
    end else if (frequency_high) begin
      frequency_next = {1'b0, frequency_limit};
    end else if (frequency_low) begin
      frequency_next = frequency_limit_negated;
    end else begin
      frequency_next = frequency;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frequency_over_high <= 1'b0;
      frequency_over_low  <= 1'b0;
    end else if (stage[3]) begin
      frequency_over_high <= ~product[51] & (|product[50:47]);
      frequency_over_low  <= product[51] & ~(&product[50:47]);
    end
  end

  logic rate_clk;
  logic frequency_clk;

  dcd_clock_gate u_rate_gate (
    .clk       (core_clk),
    .enable    (stage[1] | stage[2]),
    .scan_en   (scan_en),
    .clk_gated (rate_clk)
  );

  dcd_clock_gate u_frequency_gate (
    .clk       (core_clk),
    .enable    (stage[3] | stage[4]),
    .scan_en   (scan_en),
    .clk_gated (frequency_clk)
  );

  always_ff @(posedge rate_clk) begin
    rate <= rate_next;
  end

  always_ff @(posedge frequency_clk) begin
    frequency <= frequency_next;
  end

  // --------------------------------------------------------------------------
  // Corrected Doppler word F + df - ((dr * Tm) >>> 20)
  // --------------------------------------------------------------------------

  logic [31:0] est_f;
  logic [31:0] est_frate;
  logic [31:0] corrected_sum;
  logic [31:0] corrected_carry;
  logic [31:0] corrected_f;

  assign corrected_sum   = est_f ^ frequency ^ ~product[51:20];
  assign corrected_carry = {(est_f[30:0] & frequency[30:0])
                          | (est_f[30:0] & ~product[50:20])
                          | (frequency[30:0] & ~product[50:20]), 1'b1};

  pilot_est_adder #(
    .WIDTH (32)
  ) u_corrected_adder (
    .a         (corrected_sum),
    .b         (corrected_carry),
    .carry_in  (1'b0),
    .sum       (corrected_f),
    .carry_out ()
  );

  // --------------------------------------------------------------------------
  // Estimate context
  // --------------------------------------------------------------------------

  // The estimate keeps its own copy of the burst context, because the next
  // burst's context can be loaded before the write-back.
  logic       est_busy;
  logic       est_request;
  logic       est_wait;
  logic       est_broken;
  logic       est_ok;
  logic       est_clamped;
  logic       est_latest;
  logic [8:0] est_term;
  logic       est_tag;
  logic [15:0] est_frame;
  logic [19:0] est_start;

  logic load_last;
  logic load_broken;
  logic load_context;
  logic grant;
  logic finish;
  logic abort_estimate;

  assign load_last      = last_end;
  assign load_broken    = ~est_busy & (pending | (ctx_load & collecting));
  assign load_context   = load_last | load_broken;
  assign grant          = est_request & wb_ready;
  assign finish         = wb_done & (est_wait | grant);
  assign abort_estimate = burst_abort & ~live & est_busy & est_latest & ~est_request & ~est_wait;

  logic context_clk;
  logic est_f_clk;
  logic est_frate_clk;

  dcd_clock_gate u_context_gate (
    .clk       (core_clk),
    .enable    (load_context),
    .scan_en   (scan_en),
    .clk_gated (context_clk)
  );

  dcd_clock_gate u_est_f_gate (
    .clk       (core_clk),
    .enable    (load_context | stage[5]),
    .scan_en   (scan_en),
    .clk_gated (est_f_clk)
  );

  dcd_clock_gate u_est_frate_gate (
    .clk       (core_clk),
    .enable    (load_context | stage[3]),
    .scan_en   (scan_en),
    .clk_gated (est_frate_clk)
  );

  always_ff @(posedge context_clk) begin
    est_term  <= burst_term;
    est_tag   <= burst_tag;
    est_frame <= burst_frame;
    est_start <= burst_start;
    est_tm    <= burst_ts + {{15{mid_offset[16]}}, mid_offset};
  end

  always_ff @(posedge est_f_clk) begin
    if (load_context) begin
      est_f <= burst_doppler[63:32];
    end else begin
      est_f <= corrected_f;
    end
  end

  always_ff @(posedge est_frate_clk) begin
    if (load_context) begin
      est_frate <= burst_doppler[31:0];
    end else begin
      est_frate <= est_frate + {{12{rate[19]}}, rate};
    end
  end

  // --------------------------------------------------------------------------
  // Request and report sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending     <= 1'b0;
      est_busy    <= 1'b0;
      est_request <= 1'b0;
      est_wait    <= 1'b0;
      est_broken  <= 1'b0;
      est_ok      <= 1'b0;
      est_clamped <= 1'b0;
      est_latest  <= 1'b0;
      rep_valid   <= 1'b0;
      rep_status  <= STATUS_WRITTEN;
    end else begin
      pending <= (pending & ~load_broken) | (burst_abort & live);

      if (load_context) begin
        est_busy <= 1'b1;
      end else if (finish) begin
        est_busy <= 1'b0;
      end

      if (load_broken | stage[5]) begin
        est_request <= 1'b1;
      end else if (wb_ready) begin
        est_request <= 1'b0;
      end

      if (finish) begin
        est_wait <= 1'b0;
      end else if (grant) begin
        est_wait <= 1'b1;
      end

      if (load_context) begin
        est_broken <= load_broken;
      end else if (abort_estimate) begin
        est_broken <= 1'b1;
      end

      if (load_context) begin
        est_ok <= magnitude_ok;
      end else if (last_stage) begin
        est_ok <= est_ok & magnitude_pass;
      end

      if (load_context) begin
        est_clamped <= 1'b0;
      end else if (stage[2]) begin
        est_clamped <= rate_clamped;
      end else if (stage[4]) begin
        est_clamped <= est_clamped | frequency_clamped;
      end

      if (load_context) begin
        est_latest <= load_last;
      end else if (ctx_load) begin
        est_latest <= 1'b0;
      end

      rep_valid <= finish;
      if (finish) begin
        if (est_broken) begin
          rep_status <= STATUS_BROKEN;
        end else if (~est_ok) begin
          rep_status <= STATUS_EMPTY;
        end else if (wb_cancelled) begin
          rep_status <= STATUS_CANCELLED;
        end else if (est_clamped) begin
          rep_status <= STATUS_CLAMPED;
        end else begin
          rep_status <= STATUS_WRITTEN;
        end
      end
    end
  end

  // A lane loads a context only while the estimator holds at most one, so
  // an estimate never meets a busy estimate context.
  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (!(ctx_load && est_holding));
      assert (!(load_last && est_busy));
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign est_holding = est_busy & (collecting | pending);

  assign wb_valid   = est_request;
  assign wb_write   = ~est_broken & est_ok;
  assign wb_tag     = est_tag;
  assign wb_doppler = {est_f, est_frate};

  assign rep_term  = est_term;
  assign rep_frame = est_frame;
  assign rep_start = est_start;
  assign rep_df    = est_broken ? 32'd0 : frequency;
  assign rep_dr    = est_broken ? 32'd0 : {{12{rate[19]}}, rate};

endmodule
