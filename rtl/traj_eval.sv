// ============================================================================
// traj_eval.sv
// Lane starting values from the trajectory table
// ============================================================================

module traj_eval #(
  parameter int LANES = 2
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic [31:0]      delay_scale,
  input  logic             seq_valid,
  output logic             seq_ready,
  input  logic [1:0]       seq_lane,
  input  logic [8:0]       seq_term,
  input  logic [31:0]      seq_ts,
  input  logic [15:0]      seq_length,
  input  logic             seq_chan,
  input  logic [31:0]      seq_carrier_freq,
  input  logic [15:0]      seq_frame,
  input  logic [19:0]      seq_start,
  output logic             ev_rd_valid,
  input  logic             ev_rd_ready,
  output logic             ev_rd_ahead,
  input  logic             ev_ahead_ready,
  output logic [8:0]       ev_rd_term,
  output logic [1:0]       ev_rd_lane,
  input  logic             ev_rd_rvalid,
  input  logic [63:0]      ev_rd_delay,
  input  logic [63:0]      ev_rd_doppler,
  input  logic             ev_rd_tag,
  output logic             ev_move,
  output logic [1:0]       ev_move_lane,
  input  logic             ev_move_tag,
  input  logic [LANES-1:0] lane_fits,
  input  logic [LANES-1:0] lane_in_time,
  input  logic [LANES-1:0] lane_changed,
  input  logic [LANES-1:0] lane_can_take,
  output logic [LANES-1:0] su_claim,
  output logic [LANES-1:0] su_drop,
  output logic [LANES-1:0] su_valid,
  input  logic [LANES-1:0] su_ready,
  output logic [8:0]       su_term,
  output logic             su_tag,
  output logic             su_chan,
  output logic [31:0]      su_ts,
  output logic [15:0]      su_length,
  output logic [15:0]      su_frame,
  output logic [19:0]      su_start,
  output logic [31:0]      su_pos,
  output logic [31:0]      su_step,
  output logic [31:0]      su_daccel,
  output logic [31:0]      su_freq,
  output logic [31:0]      su_frate,
  output logic [63:0]      su_doppler
);

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    READ,
    WAIT,
    COMPUTE,
    OFFER,
    MOVE
  } state_t;

  state_t     state;
  logic [3:0] step;
  logic [1:0] lane;
  logic       take;
  logic       capture;
  logic       handed;
  logic       retarget;
  logic [1:0] target;
  logic       ahead_q;
  logic       looked_q;

  assign take    = seq_valid & (state == IDLE);
  assign capture = ev_rd_rvalid & (state == WAIT);
  assign handed  = |(su_valid & su_ready);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= IDLE;
      step  <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (seq_valid) begin
            state <= READ;
          end
        end
        READ: begin
          if (ev_rd_ready || ev_ahead_ready) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (ev_rd_rvalid) begin
            state <= COMPUTE;
          end
        end
        COMPUTE: begin
          if (ahead_q && (step == 4'd9)) begin
            state <= READ;
          end else if (step == 4'd15) begin
            state <= OFFER;
          end
        end
        OFFER: begin
          if (handed) begin
            state <= IDLE;
          end else if (retarget) begin
            state <= MOVE;
          end
        end
        default: begin
          state <= OFFER;
        end
      endcase

      if (state == COMPUTE) begin
        step <= step + 4'd1;
      end else begin
        step <= '0;
      end
    end
  end

  // Look-ahead pass
  // A held terminal is first read without its hold and computed up to the
  // lane check of step 9, so that a claimed lane which will not take the
  // burst returns to its channel before the wait. The read is then made
  // again and waits for the hold.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ahead_q  <= 1'b0;
      looked_q <= 1'b0;
    end else if (take) begin
      ahead_q  <= 1'b0;
      looked_q <= 1'b0;
    end else if ((state == READ) && ev_ahead_ready) begin
      ahead_q  <= 1'b1;
      looked_q <= 1'b1;
    end else if ((state == READ) && ev_rd_ready) begin
      ahead_q  <= 1'b0;
    end
  end

  assign seq_ready   = (state == IDLE);
  assign ev_rd_valid = (state == READ);
  assign ev_rd_ahead = ~looked_q;
  assign ev_rd_term  = su_term;
  assign ev_rd_lane  = lane;

  // Lane check
  // A lane fits the burst when it records the slot's channel and holds, or
  // will record, the burst's first sample. A claimed lane that changed
  // channel after that sample passes the slot, with its hold, to the lowest
  // lane that fits once that lane can take it. So does a claimed lane that
  // changed channel for the slot while a lane that kept the slot's channel
  // fits and can start the burst in time, because the change would lose
  // what the claimed lane held of its previous channel. With no lane
  // fitting, the claimed lane takes the burst and cuts it.
  logic [LANES-1:0] fit_free;
  logic             kept_fits;
  logic             offer_open;
  logic             drop;
  logic             dropped_q;

  assign fit_free   = lane_fits & lane_can_take;
  assign kept_fits  = |(lane_fits & lane_in_time & ~lane_changed);
  assign offer_open = lane_fits[lane] | ~|lane_fits;
  assign retarget   = (state == OFFER) & ~lane_fits[lane] & |fit_free;

  // The fits of su_pos are known from step 9. A claimed lane to be passed
  // over is dropped then, in the look-ahead pass of a held terminal, so that
  // it returns to its previous channel before the slot waits, and at a move
  // in any case. Once returned it no longer fits.
  assign drop = (state == MOVE)
              | ((state == COMPUTE) & (step == 4'd9)
                 & ((~lane_fits[lane] & |lane_fits) | (lane_changed[lane] & kept_fits)));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dropped_q <= 1'b0;
    end else if (take) begin
      dropped_q <= 1'b0;
    end else if (drop) begin
      dropped_q <= 1'b1;
    end
  end

  always_comb begin
    target = '0;
    for (int index = LANES - 1; index >= 0; index--) begin
      if (fit_free[index]) begin
        target = 2'(index);
      end
    end
  end

  // The slot's lane is claimed from the take to the setup transfer or its
  // drop, so an idle lane of the other channel records the new channel
  // before a table read that waits for a terminal's hold.
  for (genvar index = 0; index < LANES; index++) begin : g_offer
    assign su_claim[index] = (state != IDLE) & (lane == 2'(index)) & ~dropped_q;
    assign su_drop[index]  = drop & (lane == 2'(index));
    assign su_valid[index] = (state == OFFER) & (lane == 2'(index)) & offer_open;
  end

  logic [1:0] move_lane_q;

  always_ff @(posedge core_clk) begin
    if (retarget) begin
      move_lane_q <= target;
    end
  end

  assign ev_move      = (state == MOVE);
  assign ev_move_lane = move_lane_q;

  // --------------------------------------------------------------------------
  // Slot fields
  // --------------------------------------------------------------------------

  logic [31:0] carrier;
  logic        slot_clk;

  dcd_clock_gate u_slot_gate (
    .clk       (core_clk),
    .enable    (take),
    .scan_en   (scan_en),
    .clk_gated (slot_clk)
  );

  always_ff @(posedge core_clk) begin
    if (take) begin
      lane <= seq_lane;
    end else if (state == MOVE) begin
      lane <= move_lane_q;
    end
  end

  always_ff @(posedge slot_clk) begin
    su_term   <= seq_term;
    su_ts     <= seq_ts;
    su_length <= seq_length;
    su_chan   <= seq_chan;
    su_frame  <= seq_frame;
    su_start  <= seq_start;
    carrier   <= seq_carrier_freq;
  end

  // --------------------------------------------------------------------------
  // Table words
  // --------------------------------------------------------------------------

  // su_step = 2^24 + (D_rate >>> 8) needs no adder, because its top byte is
  // 1 or 0. Its low 24 bits also serve as D_rate[31:8] for the multiplier.
  logic [7:0]  rate_low;
  logic [31:0] delay_rate;
  logic        table_clk;

  dcd_clock_gate u_table_gate (
    .clk       (core_clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .clk_gated (table_clk)
  );

  always_ff @(posedge core_clk) begin
    if (capture) begin
      su_tag <= ev_rd_tag;
    end else if (state == MOVE) begin
      su_tag <= ev_move_tag;
    end
  end

  always_ff @(posedge table_clk) begin
    su_step    <= {7'b0, ~ev_rd_delay[31], ev_rd_delay[31:8]};
    rate_low   <= ev_rd_delay[7:0];
    su_doppler <= ev_rd_doppler;
  end

  assign delay_rate = {su_step[23:0], rate_low};
  assign su_frate   = su_doppler[31:0];

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------

  // Products by step:
  //   0 to 4:   D_rate * Ts
  //   5 to 9:   F_rate * Ts
  //   10 to 14: F_rate * DELAY_SCALE
  // Within a product the first four steps add eight multiplier bits each and
  // the last four resolve the byte that leaves the accumulator. The high word
  // is formed in the first step of the next product, or step 15.
  logic [1:0]  product_index;
  logic [2:0]  product_step;
  logic [31:0] multiplier;
  logic [32:0] multiplicand;
  logic [8:0]  digits;
  logic        accumulate;
  logic [41:0] acc_sum;
  logic [41:0] acc_carry;

  always_comb begin
    if (step < 4'd5) begin
      product_index = 2'd0;
      product_step  = 3'(step);
    end else if (step < 4'd10) begin
      product_index = 2'd1;
      product_step  = 3'(step - 4'd5);
    end else if (step < 4'd15) begin
      product_index = 2'd2;
      product_step  = 3'(step - 4'd10);
    end else begin
      product_index = 2'd3;
      product_step  = 3'd0;
    end
  end

  assign multiplier   = (product_index == 2'd0) ? delay_rate : su_frate;
  assign multiplicand = (product_index == 2'd2) ? {delay_scale[31], delay_scale} : {1'b0, su_ts};
  assign accumulate   = (state == COMPUTE) & (product_step < 3'd4) & (product_index != 2'd3);

  always_comb begin
    case (product_step)
      3'd0:    digits = {multiplier[7:0], 1'b0};
      3'd1:    digits = multiplier[15:7];
      3'd2:    digits = multiplier[23:15];
      default: digits = multiplier[31:23];
    endcase
  end

  traj_eval_mult u_mult (
    .core_clk     (core_clk),
    .scan_en      (scan_en),
    .run          (accumulate),
    .first        (product_step == 3'd0),
    .digits       (digits),
    .multiplicand (multiplicand),
    .acc_sum      (acc_sum),
    .acc_carry    (acc_carry)
  );

  // Low bytes leaving the accumulator
  logic [8:0] low_byte;
  logic       low_carry;
  logic [7:0] byte_2;
  logic [7:0] byte_3;

  assign low_byte = {1'b0, acc_sum[7:0]} + {1'b0, acc_carry[7:0]} + {8'd0, low_carry};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      low_carry <= 1'b0;
    end else if (state == COMPUTE) begin
      low_carry <= (product_step != 3'd0) & low_byte[8];
    end
  end

  always_ff @(posedge core_clk) begin
    if ((state == COMPUTE) && (product_step == 3'd3)) begin
      byte_2 <= low_byte[7:0];
    end
    if ((state == COMPUTE) && (product_step == 3'd4)) begin
      byte_3 <= low_byte[7:0];
    end
  end

  // High word from the shifted accumulator and the carry of the low word,
  // less the row biases (2^33 for each of sixteen digits).
  localparam logic [31:0] BIAS_REMOVAL = 32'h5555_5556;

  logic [31:0] high_sum;
  logic [31:0] high_carry;
  logic [31:0] high_word;

  assign high_sum   = acc_sum[39:8] ^ acc_carry[39:8] ^ BIAS_REMOVAL;
  assign high_carry = {(acc_sum[38:8] & acc_carry[38:8])
                     | (acc_sum[38:8] & BIAS_REMOVAL[30:0])
                     | (acc_carry[38:8] & BIAS_REMOVAL[30:0]), low_carry};
  assign high_word  = high_sum + high_carry;

  // --------------------------------------------------------------------------
  // Starting values
  // --------------------------------------------------------------------------

  // A 16-bit adder forms the sums around the products, low half first:
  //   steps 0, 1:   su_freq = F + carrier
  //   step 2:       su_pos  = D + (Ts << 16), upper half only
  //   steps 6, 7:   su_pos  += product bits [47:16]
  //   steps 11, 12: su_freq += product bits [51:20]
  // The selects are registered one step ahead.
  localparam int FREQ_LOW  = 0;
  localparam int FREQ_HIGH = 1;
  localparam int POS_TIME  = 2;
  localparam int POS_LOW   = 3;
  localparam int POS_HIGH  = 4;
  localparam int SUM_LOW   = 5;
  localparam int SUM_HIGH  = 6;

  logic [6:0]  add_select;
  logic [15:0] add_a;
  logic [15:0] add_b;
  logic        add_carry_in;
  logic [16:0] add_result;
  logic        add_carry;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      add_select <= '0;
      add_carry  <= 1'b0;
    end else begin
      add_select[FREQ_LOW]  <= capture;
      add_select[FREQ_HIGH] <= (state == COMPUTE) & (step == 4'd0);
      add_select[POS_TIME]  <= (state == COMPUTE) & (step == 4'd1);
      add_select[POS_LOW]   <= (state == COMPUTE) & (step == 4'd5);
      add_select[POS_HIGH]  <= (state == COMPUTE) & (step == 4'd6);
      add_select[SUM_LOW]   <= (state == COMPUTE) & (step == 4'd10);
      add_select[SUM_HIGH]  <= (state == COMPUTE) & (step == 4'd11);
      add_carry             <= add_result[16];
    end
  end

  always_comb begin
    add_a        = su_freq[31:16];
    add_b        = su_daccel[19:4];
    add_carry_in = add_carry;
    case (1'b1)
      add_select[FREQ_LOW]: begin
        add_a        = su_doppler[47:32];
        add_b        = carrier[15:0];
        add_carry_in = 1'b0;
      end
      add_select[FREQ_HIGH]: begin
        add_a        = su_doppler[63:48];
        add_b        = carrier[31:16];
      end
      add_select[POS_TIME]: begin
        add_a        = su_pos[31:16];
        add_b        = su_ts[15:0];
        add_carry_in = 1'b0;
      end
      add_select[POS_LOW]: begin
        add_a        = su_pos[15:0];
        add_b        = {byte_3, byte_2};
        add_carry_in = 1'b0;
      end
      add_select[POS_HIGH]: begin
        add_a        = su_pos[31:16];
        add_b        = su_daccel[15:0];
      end
      add_select[SUM_LOW]: begin
        add_a        = su_freq[15:0];
        add_b        = {su_daccel[3:0], byte_3, byte_2[7:4]};
        add_carry_in = 1'b0;
      end
      default: begin
      end
    endcase
  end

  assign add_result = {1'b0, add_a} + {1'b0, add_b} + {16'd0, add_carry_in};

  logic [15:0] pos_low;
  logic [15:0] pos_high;
  logic [15:0] freq_low;
  logic [15:0] freq_high;
  logic pos_low_clk;
  logic pos_high_clk;
  logic freq_low_clk;
  logic freq_high_clk;
  logic daccel_clk;

  dcd_clock_gate u_pos_low_gate (
    .clk       (core_clk),
    .enable    (capture | add_select[POS_LOW]),
    .scan_en   (scan_en),
    .clk_gated (pos_low_clk)
  );

  dcd_clock_gate u_pos_high_gate (
    .clk       (core_clk),
    .enable    (capture | add_select[POS_TIME] | add_select[POS_HIGH]),
    .scan_en   (scan_en),
    .clk_gated (pos_high_clk)
  );

  dcd_clock_gate u_freq_low_gate (
    .clk       (core_clk),
    .enable    (add_select[FREQ_LOW] | add_select[SUM_LOW]),
    .scan_en   (scan_en),
    .clk_gated (freq_low_clk)
  );

  dcd_clock_gate u_freq_high_gate (
    .clk       (core_clk),
    .enable    (add_select[FREQ_HIGH] | add_select[SUM_HIGH]),
    .scan_en   (scan_en),
    .clk_gated (freq_high_clk)
  );

  dcd_clock_gate u_daccel_gate (
    .clk       (core_clk),
    .enable    ((state == COMPUTE) & ((step == 4'd5) | (step == 4'd10) | (step == 4'd15))),
    .scan_en   (scan_en),
    .clk_gated (daccel_clk)
  );

  always_ff @(posedge pos_low_clk) begin
    if (capture) begin
      pos_low <= ev_rd_delay[47:32];
    end else begin
      pos_low <= add_result[15:0];
    end
  end

  always_ff @(posedge pos_high_clk) begin
    if (capture) begin
      pos_high <= ev_rd_delay[63:48];
    end else begin
      pos_high <= add_result[15:0];
    end
  end

  always_ff @(posedge freq_low_clk) begin
    freq_low <= add_result[15:0];
  end

  always_ff @(posedge freq_high_clk) begin
    freq_high <= add_result[15:0];
  end

  assign su_pos  = {pos_high, pos_low};
  assign su_freq = {freq_high, freq_low};

  // Holds the high word of each product in turn, the last being su_daccel
  always_ff @(posedge daccel_clk) begin
    su_daccel <= high_word;
  end

endmodule
