// ============================================================================
// slot_seq.sv
// Slot sequencer on gateway time
// ============================================================================

module slot_seq #(
  parameter int LANES = 2
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             core_mem_enable,
  input  logic             scan_en,

  input  logic             ctrl_run,
  input  logic [19:0]      frame_len,
  input  logic [15:0]      carrier_chan,
  input  logic [511:0]     carrier_freq,

  input  logic             in_valid,
  input  logic             in_frame,
  input  logic [31:0]      gw_time,
  input  logic [15:0]      gw_frame,
  input  logic             gw_valid,

  input  logic             plan_req_valid,
  output logic             plan_req_ready,
  input  logic             plan_req_write,
  input  logic [8:0]       plan_req_addr,
  input  logic [63:0]      plan_req_data,
  output logic             plan_rsp_valid,
  output logic [63:0]      plan_rsp_data,
  output logic             plan_rsp_reject,
  input  logic             plan_commit,

  output logic             active_bank,
  output logic             commit_pending,
  output logic             seq_running,

  output logic             seq_valid,
  input  logic             seq_ready,
  output logic [1:0]       seq_lane,
  output logic [8:0]       seq_term,
  output logic [31:0]      seq_ts,
  output logic [15:0]      seq_length,
  output logic             seq_chan,
  output logic [31:0]      seq_carrier_freq,
  output logic [15:0]      seq_frame,
  output logic [19:0]      seq_start,

  input  logic [LANES-1:0] lane_can_take,
  input  logic [LANES-1:0] lane_idle,
  input  logic [LANES-1:0] lane_chan,

  output logic             miss_valid,
  output logic [8:0]       miss_term,
  output logic [15:0]      miss_frame,
  output logic [19:0]      miss_start,

  output logic             bank_valid,
  output logic             bank_value,
  output logic [15:0]      bank_frame
);

  typedef struct packed {
    logic [15:0] frame;
    logic [19:0] start;
    logic [3:0]  carrier;
    logic [14:0] length;
    logic [8:0]  term;
    logic [31:0] ts;
  } slot_t;

  // Setup window and miss point. The window opens eight samples early
  // because the decisions lag gateway time by up to two samples.
  localparam logic [31:0] SETUP_LEAD = 32'd264;
  localparam logic [31:0] MISS_AFTER = 32'd256;

  // Gateway time wraps, so a difference below half its range is taken as
  // not negative.
  localparam logic [31:0] HALF_RANGE = 32'h8000_0000;

  logic        running_q;
  logic        active_bank_q;
  logic        commit_pending_q;
  logic        fetch_busy_q;
  logic        at_end_q;
  logic [6:0]  entry_pointer_q;
  logic [31:0] frame_start_q;
  logic [15:0] frame_count_q;
  logic [11:0] frame_high_next_q;
  logic        gap_q;
  logic        resume_armed_q;
  logic [31:0] resume_time_q;
  logic        seq_valid_q;
  logic        bank_valid_q;

  // --------------------------------------------------------------------------
  // Run control
  // --------------------------------------------------------------------------

  logic marker;
  logic start;
  logic stop;

  assign marker = in_valid && in_frame;
  assign start  = !running_q && ctrl_run && marker && gw_valid && !fetch_busy_q;
  assign stop   = running_q && !ctrl_run;

  // --------------------------------------------------------------------------
  // Plan memory port
  // --------------------------------------------------------------------------

  logic        fetch_request;
  logic        fetch_grant;
  logic        fetch_return;
  logic [63:0] fetch_data;
  logic        buffer_full;

  assign fetch_request = running_q && ctrl_run && !fetch_busy_q && !at_end_q && !buffer_full;

  slot_seq_port u_port (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_mem_enable (core_mem_enable),
    .scan_en         (scan_en),
    .plan_req_valid  (plan_req_valid),
    .plan_req_ready  (plan_req_ready),
    .plan_req_write  (plan_req_write),
    .plan_req_addr   (plan_req_addr),
    .plan_req_data   (plan_req_data),
    .plan_rsp_valid  (plan_rsp_valid),
    .plan_rsp_data   (plan_rsp_data),
    .plan_rsp_reject (plan_rsp_reject),
    .active_bank     (active_bank_q),
    .commit_pending  (commit_pending_q),
    .fetch_request   (fetch_request),
    .fetch_entry     ({active_bank_q, entry_pointer_q}),
    .fetch_grant     (fetch_grant),
    .fetch_return    (fetch_return),
    .fetch_data      (fetch_data)
  );

  // --------------------------------------------------------------------------
  // Entry decode
  // --------------------------------------------------------------------------

  logic  [31:0] word0;
  logic  [31:0] word1;
  logic         end_entry;
  logic         push;
  logic  [20:0] start_sum;
  logic  [11:0] start_high;
  slot_t        decoded;

  assign word0 = fetch_data[31:0];
  assign word1 = fetch_data[63:32];

  // The last entry of a bank ends the frame whatever it holds.
  assign end_entry = word0[31] || (entry_pointer_q == 7'd127);
  assign push      = fetch_return && running_q && !end_entry;

  // Slot start time as a 20-bit add with the upper part selected by its
  // carry, to keep a 32-bit carry chain out of the decode cycle.
  assign start_sum  = {1'b0, frame_start_q[19:0]} + {1'b0, word1[19:0]};
  assign start_high = start_sum[20] ? frame_high_next_q : frame_start_q[31:20];

  assign decoded.frame   = frame_count_q;
  assign decoded.start   = word1[19:0];
  assign decoded.carrier = word0[28:25];
  assign decoded.length  = word0[15:1];
  assign decoded.term    = word0[24:16];
  assign decoded.ts      = {start_high, start_sum[19:0]};

  // --------------------------------------------------------------------------
  // Frame and bank
  // --------------------------------------------------------------------------

  // The fetch crosses an end-of-frame entry only once that frame has
  // started, so it never runs more than one frame ahead. The registers
  // below keep 32-bit adds off the control paths.
  logic [31:0] frame_elapsed;
  logic        frame_started_q;
  logic [31:0] next_frame_start_q;
  logic        frame_cross;
  logic        swap;

  assign frame_elapsed = gw_time - frame_start_q;
  assign frame_cross   = running_q && ctrl_run && at_end_q && frame_started_q;
  // A commit made while stopped swaps at once, so a STATUS read that follows
  // the PLAN_COMMIT write already sees the new bank.
  assign swap          = running_q ? (commit_pending_q && frame_cross) : (plan_commit || commit_pending_q);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_started_q    <= 1'b0;
      next_frame_start_q <= '0;
      frame_high_next_q  <= '0;
    end else begin
      frame_started_q    <= (frame_elapsed < HALF_RANGE);
      next_frame_start_q <= frame_start_q + {12'd0, frame_len};
      frame_high_next_q  <= frame_start_q[31:20] + 12'd1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      running_q        <= 1'b0;
      active_bank_q    <= 1'b0;
      commit_pending_q <= 1'b0;
      fetch_busy_q     <= 1'b0;
      at_end_q         <= 1'b0;
      entry_pointer_q  <= '0;
      frame_start_q    <= '0;
      frame_count_q    <= '0;
      bank_valid_q     <= 1'b0;
    end else begin
      commit_pending_q <= running_q && (plan_commit || (commit_pending_q && !swap));
      active_bank_q    <= active_bank_q ^ swap;
      bank_valid_q     <= frame_cross && commit_pending_q;

      // Fetch pointer and frame
      if (fetch_grant) begin
        fetch_busy_q <= 1'b1;
      end else if (fetch_return) begin
        fetch_busy_q <= 1'b0;
      end

      if (start) begin
        running_q       <= 1'b1;
        at_end_q        <= 1'b0;
        entry_pointer_q <= '0;
        frame_start_q   <= gw_time;
        frame_count_q   <= gw_frame;
      end else if (stop) begin
        running_q <= 1'b0;
        at_end_q  <= 1'b0;
      end else if (frame_cross) begin
        at_end_q        <= 1'b0;
        entry_pointer_q <= '0;
        frame_start_q   <= next_frame_start_q;
        frame_count_q   <= frame_count_q + 16'd1;
      end else if (fetch_return && running_q) begin
        if (end_entry) begin
          at_end_q <= 1'b1;
        end else begin
          entry_pointer_q <= entry_pointer_q + 7'd1;
        end
      end
    end
  end

  assign active_bank    = active_bank_q;
  assign commit_pending = commit_pending_q;
  assign seq_running    = running_q;

  // Bank and frame count have already advanced when the pulse is seen.
  assign bank_valid = bank_valid_q;
  assign bank_value = active_bank_q;
  assign bank_frame = frame_count_q;

  // --------------------------------------------------------------------------
  // Look-ahead buffer
  // --------------------------------------------------------------------------

  logic         head_valid;
  logic [95:0]  head_data;
  slot_t        head;
  logic         pop;

  slot_seq_buffer #(
    .WIDTH ($bits(slot_t))
  ) u_buffer (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .load       (fetch_return),
    .push       (push),
    .push_data  (decoded),
    .pop        (pop),
    .flush      (stop),
    .head_valid (head_valid),
    .head_data  (head_data),
    .full       (buffer_full)
  );

  assign head = slot_t'(head_data);

  // --------------------------------------------------------------------------
  // Head timing
  // --------------------------------------------------------------------------

  // A new head is judged over two cycles, fields first and time comparisons
  // second, so no 32-bit compare sits in front of the buffer pointers.
  logic [1:0]  head_age_q;
  logic        late_q;
  logic        in_window_q;
  logic        before_resume_q;
  logic        judged;
  logic        rearm;

  logic [31:0] slot_ts_q;
  logic        slot_chan_q;
  logic [31:0] head_elapsed;
  logic [31:0] head_after_resume;
  logic        late;

  assign head_elapsed      = gw_time - slot_ts_q;
  assign head_after_resume = slot_ts_q - resume_time_q;
  assign late              = (head_elapsed < HALF_RANGE) && (head_elapsed >= MISS_AFTER);

  assign judged = (head_age_q == 2'd2);
  assign rearm  = running_q && gw_valid && gap_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head_age_q <= '0;
    end else if (!head_valid || seq_valid_q || pop || stop || rearm) begin
      head_age_q <= '0;
    end else if (!judged) begin
      head_age_q <= head_age_q + 2'd1;
    end
  end

  // Time comparisons
  always_ff @(posedge core_clk) begin
    late_q          <= late;
    in_window_q     <= !late && ((head_elapsed < HALF_RANGE) || (head_elapsed >= (32'd0 - SETUP_LEAD)));
    before_resume_q <= (head_after_resume >= HALF_RANGE);
  end

  // Gateway time after a discontinuity is not trusted until the next marker,
  // and every slot that starts before that marker is missed.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gap_q          <= 1'b0;
      resume_armed_q <= 1'b0;
      resume_time_q  <= '0;
    end else if (!running_q) begin
      gap_q          <= 1'b0;
      resume_armed_q <= 1'b0;
    end else if (!gw_valid) begin
      gap_q          <= 1'b1;
      resume_armed_q <= 1'b0;
    end else if (gap_q) begin
      gap_q          <= 1'b0;
      resume_armed_q <= 1'b1;
      resume_time_q  <= gw_time;
    end else if (resume_armed_q && judged && !before_resume_q) begin
      resume_armed_q <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Lane choice
  // --------------------------------------------------------------------------

  logic [LANES-1:0] lane_match;
  logic [LANES-1:0] lane_spare;
  logic             lane_found;
  logic [1:0]       lane_pick;

  always_comb begin
    lane_match = lane_can_take & ~(lane_chan ^ {LANES{slot_chan_q}});
    lane_spare = lane_can_take & lane_idle;
    lane_found = 1'b0;
    lane_pick  = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_spare[lane]) begin
        lane_found = 1'b1;
        lane_pick  = 2'(lane);
      end
    end
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_match[lane]) begin
        lane_found = 1'b1;
        lane_pick  = 2'(lane);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Issue and miss
  // --------------------------------------------------------------------------

  logic skip;
  logic active;
  logic miss;
  logic issue;

  assign skip   = late_q || (resume_armed_q && before_resume_q);
  assign active = running_q && ctrl_run && judged && !seq_valid_q;
  assign miss   = active && skip;
  assign issue  = active && !skip && in_window_q && gw_valid && !gap_q && lane_found && seq_ready;
  assign pop    = miss || issue;

  logic miss_valid_q;

  // Request and miss flags
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      seq_valid_q  <= 1'b0;
      miss_valid_q <= 1'b0;
    end else begin
      miss_valid_q <= miss;
      if (issue) begin
        seq_valid_q <= 1'b1;
      end else if (seq_ready) begin
        seq_valid_q <= 1'b0;
      end
    end
  end

  // The slot registers follow the head while no request is held, and serve
  // the head timing, the request and the miss report alike.
  logic        slot_clk;
  logic [1:0]  slot_lane_q;
  logic [8:0]  slot_term_q;
  logic [14:0] slot_length_q;
  logic [3:0]  slot_carrier_q;
  logic [15:0] slot_frame_q;
  logic [19:0] slot_start_q;

  dcd_clock_gate u_slot_gate (
    .clk       (core_clk),
    .enable    (!seq_valid_q && head_valid),
    .scan_en   (scan_en),
    .clk_gated (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_lane_q    <= lane_pick;
    slot_term_q    <= head.term;
    slot_ts_q      <= head.ts;
    slot_length_q  <= head.length;
    slot_chan_q    <= carrier_chan[head.carrier];
    slot_carrier_q <= head.carrier;
    slot_frame_q   <= head.frame;
    slot_start_q   <= head.start;
  end

  assign seq_valid        = seq_valid_q;
  assign seq_lane         = slot_lane_q;
  assign seq_term         = slot_term_q;
  assign seq_ts           = slot_ts_q;
  assign seq_length       = {slot_length_q, 1'b0};
  assign seq_chan         = slot_chan_q;
  assign seq_carrier_freq = carrier_freq[slot_carrier_q*32 +: 32];
  assign seq_frame        = slot_frame_q;
  assign seq_start        = slot_start_q;

  assign miss_valid = miss_valid_q;
  assign miss_term  = slot_term_q;
  assign miss_frame = slot_frame_q;
  assign miss_start = slot_start_q;

endmodule
