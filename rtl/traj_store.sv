// ============================================================================
// traj_store.sv
// Trajectory table, port arbiter and terminal holds
// ============================================================================

module traj_store #(
  parameter int LANES = 2
) (
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                core_mem_enable,
  input  logic                scan_en,

  input  logic [LANES-1:0]    wb_valid,
  output logic [LANES-1:0]    wb_ready,
  input  logic [LANES-1:0]    wb_write,
  input  logic [LANES-1:0]    wb_tag,
  input  logic [LANES*64-1:0] wb_doppler,
  output logic [LANES-1:0]    wb_done,
  output logic [LANES-1:0]    wb_cancelled,

  input  logic                ev_rd_valid,
  output logic                ev_rd_ready,
  input  logic                ev_rd_ahead,
  output logic                ev_ahead_ready,
  input  logic [8:0]          ev_rd_term,
  input  logic [1:0]          ev_rd_lane,
  output logic                ev_rd_rvalid,
  output logic [63:0]         ev_rd_delay,
  output logic [63:0]         ev_rd_doppler,
  output logic                ev_rd_tag,
  input  logic                ev_move,
  input  logic [1:0]          ev_move_lane,
  input  logic                ev_move_from,
  output logic                ev_move_tag,

  input  logic                cfg_traj_valid,
  output logic                cfg_traj_ready,
  input  logic                cfg_traj_write,
  input  logic [8:0]          cfg_traj_term,
  input  logic [127:0]        cfg_traj_wdata,
  output logic                cfg_traj_rvalid,
  output logic [127:0]        cfg_traj_rdata
);

  // Hold table, two entries a lane indexed by the tag
  logic [1:0] hold_valid_q  [LANES];
  logic [1:0] hold_cancel_q [LANES];
  logic [8:0] hold_term_q   [LANES][2];

  // --------------------------------------------------------------------------
  // Write-back requests
  // --------------------------------------------------------------------------

  logic [LANES-1:0] wb_grant;
  logic             wb_any;
  logic [8:0]       wb_term;
  logic             wb_cancel;
  logic             wb_store;
  logic [63:0]      wb_word;

  always_comb begin
    wb_grant  = '0;
    wb_any    = 1'b0;
    wb_term   = '0;
    wb_cancel = 1'b0;
    wb_store  = 1'b0;
    wb_word   = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (wb_valid[lane] && !wb_any) begin
        wb_grant[lane] = 1'b1;
        wb_term        = hold_term_q[lane][wb_tag[lane]];
        wb_cancel      = hold_cancel_q[lane][wb_tag[lane]];
        wb_store       = wb_write[lane] && !hold_cancel_q[lane][wb_tag[lane]];
        wb_word        = wb_doppler[lane*64 +: 64];
      end
      wb_any = wb_any || wb_valid[lane];
    end
  end

  // --------------------------------------------------------------------------
  // Evaluator reads
  // --------------------------------------------------------------------------

  // Held terminal and free entry
  logic read_held;
  logic read_free;
  logic read_tag;

  always_comb begin
    read_held = 1'b0;
    read_free = 1'b0;
    read_tag  = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 0; entry < 2; entry++) begin
        if (hold_valid_q[lane][entry] && (hold_term_q[lane][entry] == ev_rd_term)) begin
          read_held = 1'b1;
        end
      end
      if (ev_rd_lane == 2'(lane)) begin
        read_free = !(&hold_valid_q[lane]);
        read_tag  = hold_valid_q[lane][0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port arbiter
  // --------------------------------------------------------------------------

  logic ev_grant;
  logic ahead_grant;
  logic ev_access;
  logic cfg_grant;
  logic cfg_store;

  // A read of a held terminal may first be taken as a look-ahead, which
  // returns the entry but sets no hold. The delay word it returns is final,
  // since a write-back changes only the Doppler word, so the evaluator can
  // check the lanes before it waits for the hold.
  assign ev_grant    = ev_rd_valid && !wb_any && !read_held && read_free;
  assign ahead_grant = ev_rd_valid && ev_rd_ahead && !wb_any && read_held;
  assign ev_access   = ev_grant || ahead_grant;
  assign cfg_grant   = cfg_traj_valid && !wb_any && !ev_access;
  assign cfg_store   = cfg_grant && cfg_traj_write;

  assign wb_ready       = wb_grant;
  assign ev_rd_ready    = ev_grant;
  assign ev_ahead_ready = ahead_grant;
  assign cfg_traj_ready = cfg_grant;

  logic       read;
  logic       delay_access;
  logic       doppler_store;
  logic       doppler_access;
  logic [8:0] access_term;

  assign read           = ev_access || (cfg_grant && !cfg_traj_write);
  assign delay_access   = ev_access || cfg_grant;
  assign doppler_store  = wb_store || cfg_store;
  assign doppler_access = doppler_store || ev_access || cfg_grant;

  always_comb begin
    if (wb_any) begin
      access_term = wb_term;
    end else if (ev_rd_valid && (read_held ? ev_rd_ahead : read_free)) begin
      access_term = ev_rd_term;
    end else begin
      access_term = cfg_traj_term;
    end
  end

  // Hold move
  // The evaluator moves the hold of the slot on offer from the claimed lane
  // to the lane that takes the burst, into that lane's first free entry. The
  // taking lane holds at most one burst, so an entry is free.
  logic       move_cancel;
  logic [8:0] move_term;

  always_comb begin
    ev_move_tag = 1'b0;
    move_cancel = 1'b0;
    move_term   = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (ev_move_lane == 2'(lane)) begin
        ev_move_tag = hold_valid_q[lane][0];
      end
      if (ev_rd_lane == 2'(lane)) begin
        move_cancel = hold_cancel_q[lane][ev_move_from];
        move_term   = hold_term_q[lane][ev_move_from];
      end
    end
    if (cfg_store && (move_term == cfg_traj_term)) begin
      move_cancel = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Hold table
  // --------------------------------------------------------------------------

  // One grant a cycle, so a hold is never set, released and cancelled at once.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        hold_valid_q[lane]   <= '0;
        hold_cancel_q[lane]  <= '0;
        hold_term_q[lane][0] <= '0;
        hold_term_q[lane][1] <= '0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int entry = 0; entry < 2; entry++) begin
          if (ev_grant && (ev_rd_lane == 2'(lane)) && (read_tag == 1'(entry))) begin
            hold_valid_q[lane][entry]  <= 1'b1;
            hold_cancel_q[lane][entry] <= 1'b0;
            hold_term_q[lane][entry]   <= ev_rd_term;
          end else if (ev_move && (ev_move_lane == 2'(lane)) && (ev_move_tag == 1'(entry))) begin
            hold_valid_q[lane][entry]  <= 1'b1;
            hold_cancel_q[lane][entry] <= move_cancel;
            hold_term_q[lane][entry]   <= move_term;
          end else if (ev_move && (ev_rd_lane == 2'(lane)) && (ev_move_from == 1'(entry))) begin
            hold_valid_q[lane][entry] <= 1'b0;
          end else if (wb_grant[lane] && (wb_tag[lane] == 1'(entry))) begin
            hold_valid_q[lane][entry] <= 1'b0;
          end else if (cfg_store && hold_valid_q[lane][entry]
                       && (hold_term_q[lane][entry] == cfg_traj_term)) begin
            hold_cancel_q[lane][entry] <= 1'b1;
          end
        end
      end
    end
  end

  // Write-back outcome
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wb_done      <= '0;
      wb_cancelled <= '0;
    end else begin
      wb_done      <= wb_grant;
      wb_cancelled <= wb_grant & {LANES{wb_cancel}};
    end
  end

  // --------------------------------------------------------------------------
  // SRAM input registers
  // --------------------------------------------------------------------------

  // Each macro gets its own input registers, because the two macros stand
  // at opposite ends of the south edge.
  logic       delay_men_q;
  logic       delay_wen_q;
  logic       delay_ren_q;
  logic [8:0] delay_addr_q;
  logic       doppler_men_q;
  logic       doppler_wen_q;
  logic       doppler_ren_q;
  logic [8:0] doppler_addr_q;

  always_ff @(posedge core_clk) begin
    delay_men_q   <= delay_access && core_mem_enable;
    delay_wen_q   <= cfg_store && core_mem_enable;
    delay_ren_q   <= read && core_mem_enable;
    doppler_men_q <= doppler_access && core_mem_enable;
    doppler_wen_q <= doppler_store && core_mem_enable;
    doppler_ren_q <= read && core_mem_enable;
    if (delay_access) begin
      delay_addr_q <= access_term;
    end
    if (doppler_access) begin
      doppler_addr_q <= access_term;
    end
  end

  logic        delay_din_clk;
  logic        doppler_din_clk;
  logic [63:0] delay_din_q;
  logic [63:0] doppler_din_q;

  dcd_clock_gate u_delay_din_gate (
    .clk       (core_clk),
    .enable    (cfg_traj_valid && cfg_traj_write),
    .scan_en   (scan_en),
    .clk_gated (delay_din_clk)
  );

  dcd_clock_gate u_doppler_din_gate (
    .clk       (core_clk),
    .enable    (wb_any || (cfg_traj_valid && cfg_traj_write)),
    .scan_en   (scan_en),
    .clk_gated (doppler_din_clk)
  );

  always_ff @(posedge delay_din_clk) begin
    delay_din_q <= cfg_traj_wdata[127:64];
  end

  always_ff @(posedge doppler_din_clk) begin
    doppler_din_q <= wb_any ? wb_word : cfg_traj_wdata[63:0];
  end

  // --------------------------------------------------------------------------
  // Trajectory memories
  // --------------------------------------------------------------------------

  logic [63:0] delay_dout;
  logic [63:0] doppler_dout;

  dcd_sram_1p_512x64 u_delay_mem (
    .clk  (core_clk),
    .men  (delay_men_q),
    .wen  (delay_wen_q),
    .ren  (delay_ren_q),
    .addr (delay_addr_q),
    .din  (delay_din_q),
    .dout (delay_dout)
  );

  dcd_sram_1p_512x64 u_doppler_mem (
    .clk  (core_clk),
    .men  (doppler_men_q),
    .wen  (doppler_wen_q),
    .ren  (doppler_ren_q),
    .addr (doppler_addr_q),
    .din  (doppler_din_q),
    .dout (doppler_dout)
  );

  // --------------------------------------------------------------------------
  // Read returns
  // --------------------------------------------------------------------------

  // Pins, access, captured words
  logic [2:0] track_valid_q;
  logic [2:0] track_evaluator_q;
  logic [2:0] track_tag_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      track_valid_q     <= '0;
      track_evaluator_q <= '0;
      track_tag_q       <= '0;
    end else begin
      track_valid_q     <= {track_valid_q[1:0], read};
      track_evaluator_q <= {track_evaluator_q[1:0], ev_access};
      track_tag_q       <= {track_tag_q[1:0], read_tag};
    end
  end

  // Captured straight from each macro, since the access leaves no time for
  // a hold multiplexer.
  logic        delay_capture_clk;
  logic        doppler_capture_clk;
  logic [63:0] delay_read_q;
  logic [63:0] doppler_read_q;

  dcd_clock_gate u_delay_capture_gate (
    .clk       (core_clk),
    .enable    (track_valid_q[1]),
    .scan_en   (scan_en),
    .clk_gated (delay_capture_clk)
  );

  dcd_clock_gate u_doppler_capture_gate (
    .clk       (core_clk),
    .enable    (track_valid_q[1]),
    .scan_en   (scan_en),
    .clk_gated (doppler_capture_clk)
  );

  always_ff @(posedge delay_capture_clk) begin
    delay_read_q <= delay_dout;
  end

  always_ff @(posedge doppler_capture_clk) begin
    doppler_read_q <= doppler_dout;
  end

  assign ev_rd_rvalid    = track_valid_q[2] && track_evaluator_q[2];
  assign ev_rd_tag       = track_tag_q[2];
  assign ev_rd_delay     = delay_read_q;
  assign ev_rd_doppler   = doppler_read_q;
  assign cfg_traj_rvalid = track_valid_q[2] && !track_evaluator_q[2];
  assign cfg_traj_rdata  = {delay_read_q, doppler_read_q};

endmodule
