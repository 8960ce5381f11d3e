// ============================================================================
// report_tx.sv
// Report queues and outgoing packet assembly
// ============================================================================

module report_tx #(
  parameter int LANES = 2
) (
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               scan_en,

  input  logic [LANES-1:0]    rep_valid,
  input  logic [LANES*4-1:0]  rep_status,
  input  logic [LANES*9-1:0]  rep_term,
  input  logic [LANES*16-1:0] rep_frame,
  input  logic [LANES*20-1:0] rep_start,
  input  logic [LANES*32-1:0] rep_df,
  input  logic [LANES*32-1:0] rep_dr,

  input  logic               miss_valid,
  input  logic [8:0]         miss_term,
  input  logic [15:0]        miss_frame,
  input  logic [19:0]        miss_start,

  input  logic               bank_valid,
  input  logic               bank_value,
  input  logic [15:0]        bank_frame,

  input  logic               rsp_valid,
  output logic               rsp_ready,
  input  logic [31:0]        rsp_data,
  input  logic               rsp_last,

  output logic               tx_valid,
  input  logic               tx_ready,
  output logic [31:0]        tx_data,
  output logic               tx_last,

  output logic [1:0]         ev_written,
  output logic [1:0]         ev_empty,
  output logic [1:0]         ev_cancelled,
  output logic [1:0]         ev_broken,
  output logic [1:0]         ev_missed,
  output logic [1:0]         ev_report_drop
);

  // Sources in arbitration order: lanes, MISSED, BANK, responses
  localparam int SOURCES  = LANES + 3;
  localparam int SRC_MISS = LANES;
  localparam int SRC_BANK = LANES + 1;
  localparam int SRC_RSP  = LANES + 2;

  localparam logic [3:0] ST_WRITTEN         = 4'd0;
  localparam logic [3:0] ST_EMPTY           = 4'd1;
  localparam logic [3:0] ST_CANCELLED       = 4'd2;
  localparam logic [3:0] ST_BROKEN          = 4'd3;
  localparam logic [3:0] ST_MISSED          = 4'd4;
  localparam logic [3:0] ST_WRITTEN_CLAMPED = 4'd8;

  logic [LANES-1:0]   lane_full;
  logic [LANES-1:0]   lane_take;
  logic [31:0]        lane_word [LANES][4];

  logic               miss_full;
  logic               miss_take;
  logic [8:0]         miss_term_q;
  logic [11:0]        miss_frame_q;
  logic [19:0]        miss_start_q;
  logic               clk_miss;

  logic               bank_full;
  logic               bank_take;
  logic               bank_value_q;
  logic [15:0]        bank_frame_q;

  logic [SOURCES-1:0] request;
  logic               active;
  logic [2:0]         source;
  logic [2:0]         last_source;
  logic [2:0]         pick;
  logic [1:0]         word_index;
  logic               advance;
  logic               word_ready;
  logic [31:0]        word;
  logic               word_last;
  logic               packet_done;

  logic [2:0]         drops_now;
  logic [3:0]         drops_total;
  logic [3:0]         drops_left;
  logic [2:0]         drop_backlog;
  logic [1:0]         drops_reported;

  logic [LANES*4-1:0] frame_high_unused;
  logic [3:0]         miss_frame_high_unused;

  // --------------------------------------------------------------------------
  // One-entry queue for each lane
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        clk_entry;
    logic [3:0]  status;
    logic [8:0]  term;
    logic [11:0] frame;
    logic [19:0] start;
    logic [31:0] df;
    logic [31:0] dr;
    logic        no_residual;

    assign lane_take[lane] = rep_valid[lane] & ~lane_full[lane];

    dcd_clock_gate u_cg_entry (
      .clk       (core_clk),
      .enable    (lane_take[lane]),
      .scan_en   (scan_en),
      .clk_gated (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      status <= rep_status[4*lane +: 4];
      term   <= rep_term[9*lane +: 9];
      frame  <= rep_frame[16*lane +: 12];
      start  <= rep_start[20*lane +: 20];
      df     <= rep_df[32*lane +: 32];
      dr     <= rep_dr[32*lane +: 32];
    end

    assign frame_high_unused[4*lane +: 4] = rep_frame[16*lane + 12 +: 4];

    // BROKEN and MISSED carry no residual
    assign no_residual = (status == ST_BROKEN) | (status == ST_MISSED);

    assign lane_word[lane][0] = {4'h8, status, 4'(lane), 11'b0, term};
    assign lane_word[lane][1] = {frame, start};
    assign lane_word[lane][2] = no_residual ? 32'b0 : df;
    assign lane_word[lane][3] = no_residual ? 32'b0 : dr;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_full <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_take[lane]) begin
          lane_full[lane] <= 1'b1;
        end else if (packet_done & (source == 3'(lane))) begin
          lane_full[lane] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // MISSED and BANK_REPORT queues
  // --------------------------------------------------------------------------

  assign miss_take = miss_valid & ~miss_full;

  dcd_clock_gate u_cg_miss (
    .clk       (core_clk),
    .enable    (miss_take),
    .scan_en   (scan_en),
    .clk_gated (clk_miss)
  );

  always_ff @(posedge clk_miss) begin
    miss_term_q  <= miss_term;
    miss_frame_q <= miss_frame[11:0];
    miss_start_q <= miss_start;
  end

  assign miss_frame_high_unused = miss_frame[15:12];

  assign bank_take = bank_valid & ~bank_full;

  always_ff @(posedge core_clk) begin
    if (bank_take) begin
      bank_value_q <= bank_value;
      bank_frame_q <= bank_frame;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      miss_full <= 1'b0;
      bank_full <= 1'b0;
    end else begin
      if (miss_take) begin
        miss_full <= 1'b1;
      end else if (packet_done & (source == 3'(SRC_MISS))) begin
        miss_full <= 1'b0;
      end
      if (bank_take) begin
        bank_full <= 1'b1;
      end else if (packet_done & (source == 3'(SRC_BANK))) begin
        bank_full <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Source selection, round robin, one whole packet at a time
  // --------------------------------------------------------------------------

  assign request = {rsp_valid, bank_full, miss_full, lane_full};

  always_comb begin
    pick = last_source;
    for (int offset = SOURCES; offset >= 1; offset--) begin
      if (request[(32'(last_source) + offset) % SOURCES]) begin
        pick = 3'((32'(last_source) + offset) % SOURCES);
      end
    end
  end

  always_comb begin
    word      = rsp_data;
    word_last = rsp_last;
    if (source == 3'(SRC_MISS)) begin
      word_last = (word_index == 2'd3);
      case (word_index)
        2'd0:    word = {4'h8, ST_MISSED, 4'hF, 11'b0, miss_term_q};
        2'd1:    word = {miss_frame_q, miss_start_q};
        default: word = 32'b0;
      endcase
    end else if (source == 3'(SRC_BANK)) begin
      word_last = (word_index == 2'd1);
      word      = (word_index == 2'd0) ? {4'h9, 27'b0, bank_value_q} : {16'b0, bank_frame_q};
    end else if (source != 3'(SRC_RSP)) begin
      word_last = (word_index == 2'd3);
      for (int lane = 0; lane < LANES; lane++) begin
        if (source == 3'(lane)) begin
          word = lane_word[lane][word_index];
        end
      end
    end
  end

  assign advance     = ~tx_valid | tx_ready;
  assign word_ready  = active & ((source != 3'(SRC_RSP)) | rsp_valid);
  assign packet_done = advance & word_ready & word_last;
  assign rsp_ready   = advance & active & (source == 3'(SRC_RSP));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      active      <= 1'b0;
      source      <= '0;
      last_source <= 3'(SOURCES - 1);
      word_index  <= '0;
      tx_valid    <= 1'b0;
    end else begin
      if (!active) begin
        active     <= |request;
        source     <= pick;
        word_index <= '0;
      end else if (advance & word_ready) begin
        word_index <= word_index + 2'd1;
        if (word_last) begin
          active      <= 1'b0;
          last_source <= source;
        end
      end

      if (advance) begin
        tx_valid <= word_ready;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance & word_ready) begin
      tx_data <= word;
      tx_last <= word_last;
    end
  end

  // --------------------------------------------------------------------------
  // Event counts for the counters
  // --------------------------------------------------------------------------

  // Drops beyond three in one cycle are carried into later cycles.
  always_comb begin
    drops_now = {2'b0, miss_valid & miss_full} + {2'b0, bank_valid & bank_full};
    for (int lane = 0; lane < LANES; lane++) begin
      drops_now = drops_now + {2'b0, rep_valid[lane] & lane_full[lane]};
    end
    drops_total    = {1'b0, drop_backlog} + {1'b0, drops_now};
    drops_reported = (drops_total > 4'd3) ? 2'd3 : drops_total[1:0];
    drops_left     = drops_total - {2'b0, drops_reported};
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ev_written     <= '0;
      ev_empty       <= '0;
      ev_cancelled   <= '0;
      ev_broken      <= '0;
      ev_missed      <= '0;
      ev_report_drop <= '0;
      drop_backlog   <= '0;
    end else begin
      ev_written     <= count_status(ST_WRITTEN, ST_WRITTEN_CLAMPED);
      ev_empty       <= count_status(ST_EMPTY, ST_EMPTY);
      ev_cancelled   <= count_status(ST_CANCELLED, ST_CANCELLED);
      ev_broken      <= count_status(ST_BROKEN, ST_BROKEN);
      ev_missed      <= {1'b0, miss_valid};
      ev_report_drop <= drops_reported;
      drop_backlog   <= (drops_left > 4'd7) ? 3'd7 : drops_left[2:0];
    end
  end

  function automatic logic [1:0] count_status(input logic [3:0] code_a, input logic [3:0] code_b);
    logic [1:0] total;
    logic [3:0] code;
    total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      code  = rep_status[4*lane +: 4];
      total = total + {1'b0, rep_valid[lane] & ((code == code_a) | (code == code_b))};
    end
    return total;
  endfunction

endmodule
