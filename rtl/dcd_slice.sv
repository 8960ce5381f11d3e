// ============================================================================
// dcd_slice.sv
// Burst Doppler-rate compensating demodulator slice
// ============================================================================

module dcd_slice #(
  parameter int LANES = 2
) (
  input  logic        clk_core,
  input  logic        clk_smp,
  input  logic        clk_ctl,
  input  logic        clk_scan,
  input  logic        rst_core_n,
  input  logic        rst_smp_n,
  input  logic        rst_ctl_n,

  input  logic        smp_valid,
  input  logic        smp_frame,
  input  logic [47:0] smp_data,

  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [63:0] dec_data,
  output logic        dec_first,
  output logic        dec_last,
  output logic        dec_error,
  output logic [8:0]  dec_term,

  input  logic        ctl_in_valid,
  output logic        ctl_in_ready,
  input  logic [31:0] ctl_in_data,
  input  logic        ctl_in_first,
  input  logic        ctl_in_last,
  output logic        ctl_out_valid,
  input  logic        ctl_out_ready,
  output logic [31:0] ctl_out_data,
  output logic        ctl_out_first,
  output logic        ctl_out_last,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Clock roots and resets
  // --------------------------------------------------------------------------

  logic core_clk;
  logic smp_clk;
  logic ctl_clk;

  dcd_clock_mux u_clk_mux_core (
    .clk_func  (clk_core),
    .clk_test  (clk_scan),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  dcd_clock_mux u_clk_mux_smp (
    .clk_func  (clk_smp),
    .clk_test  (clk_scan),
    .test_mode (test_mode),
    .clk_out   (smp_clk)
  );

  dcd_clock_mux u_clk_mux_ctl (
    .clk_func  (clk_ctl),
    .clk_test  (clk_scan),
    .test_mode (test_mode),
    .clk_out   (ctl_clk)
  );

  logic core_rst_n;
  logic core_mem_enable;
  logic smp_rst_n;
  logic smp_mem_enable;
  logic ctl_rst_n;
  logic ctl_mem_enable_unused;

  dcd_reset_sync u_rst_sync_core (
    .clk        (core_clk),
    .rst_in_n   (rst_core_n),
    .test_mode  (test_mode),
    .mem_enable (core_mem_enable),
    .rst_n      (core_rst_n)
  );

  dcd_reset_sync u_rst_sync_smp (
    .clk        (smp_clk),
    .rst_in_n   (rst_smp_n),
    .test_mode  (test_mode),
    .mem_enable (smp_mem_enable),
    .rst_n      (smp_rst_n)
  );

  dcd_reset_sync u_rst_sync_ctl (
    .clk        (ctl_clk),
    .rst_in_n   (rst_ctl_n),
    .test_mode  (test_mode),
    .mem_enable (ctl_mem_enable_unused),
    .rst_n      (ctl_rst_n)
  );

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Configuration bus
  // --------------------------------------------------------------------------

  logic         ctrl_run;
  logic [19:0]  frame_len;
  logic [31:0]  time_next;
  logic [15:0]  frame_next;
  logic         time_arm;
  logic [15:0]  pilot_offset;
  logic [15:0]  pilot_spacing;
  logic [3:0]   pilot_count;
  logic [31:0]  pilot_pattern;
  logic [31:0]  recip_f;
  logic [31:0]  recip_r;
  logic [31:0]  mag_threshold;
  logic [31:0]  clamp_f;
  logic [31:0]  clamp_r;
  logic [31:0]  delay_scale;
  logic [15:0]  carrier_chan;
  logic [511:0] carrier_freq;

  // --------------------------------------------------------------------------
  // Sample ingress and gateway time
  // --------------------------------------------------------------------------

  logic        in_valid;
  logic [23:0] in_ch0;
  logic [23:0] in_ch1;
  logic        in_frame;
  logic        in_disc;
  logic [31:0] gw_time;
  logic [19:0] gw_index;
  logic [15:0] gw_frame;
  logic        gw_valid;
  logic [15:0] ovf_count;

  smp_ingress u_smp_ingress (
    .smp_clk         (smp_clk),
    .smp_rst_n       (smp_rst_n),
    .smp_mem_enable  (smp_mem_enable),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_mem_enable (core_mem_enable),
    .scan_en         (scan_en),
    .smp_valid       (smp_valid),
    .smp_frame       (smp_frame),
    .smp_data        (smp_data),
    .frame_len       (frame_len),
    .time_next       (time_next),
    .frame_next      (frame_next),
    .time_arm        (time_arm),
    .in_valid        (in_valid),
    .in_ch0          (in_ch0),
    .in_ch1          (in_ch1),
    .in_frame        (in_frame),
    .in_disc         (in_disc),
    .gw_time         (gw_time),
    .gw_index        (gw_index),
    .gw_frame        (gw_frame),
    .gw_valid        (gw_valid),
    .ovf_count       (ovf_count)
  );

  // --------------------------------------------------------------------------
  // Control stream crossing
  // --------------------------------------------------------------------------

  logic        rx_valid;
  logic        rx_ready;
  logic [31:0] rx_data;
  logic        rx_first;
  logic        rx_last;
  logic        rx_flush;
  logic        tx_valid;
  logic        tx_ready;
  logic [31:0] tx_data;
  logic        tx_last;

  ctl_link u_ctl_link (
    .ctl_clk         (ctl_clk),
    .ctl_rst_n       (ctl_rst_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_rst_in_n   (rst_core_n),
    .scan_en         (scan_en),
    .ctl_in_valid    (ctl_in_valid),
    .ctl_in_ready    (ctl_in_ready),
    .ctl_in_data     (ctl_in_data),
    .ctl_in_first    (ctl_in_first),
    .ctl_in_last     (ctl_in_last),
    .ctl_out_valid   (ctl_out_valid),
    .ctl_out_ready   (ctl_out_ready),
    .ctl_out_data    (ctl_out_data),
    .ctl_out_first   (ctl_out_first),
    .ctl_out_last    (ctl_out_last),
    .rx_valid        (rx_valid),
    .rx_ready        (rx_ready),
    .rx_data         (rx_data),
    .rx_first        (rx_first),
    .rx_last         (rx_last),
    .rx_flush        (rx_flush),
    .tx_valid        (tx_valid),
    .tx_ready        (tx_ready),
    .tx_data         (tx_data),
    .tx_last         (tx_last)
  );

  // --------------------------------------------------------------------------
  // Registers and packet decode
  // --------------------------------------------------------------------------

  logic         rsp_valid;
  logic         rsp_ready;
  logic [31:0]  rsp_data;
  logic         rsp_last;

  logic         plan_req_valid;
  logic         plan_req_ready;
  logic         plan_req_write;
  logic [8:0]   plan_req_addr;
  logic [63:0]  plan_req_data;
  logic         plan_rsp_valid;
  logic [63:0]  plan_rsp_data;
  logic         plan_rsp_reject;
  logic         plan_commit;

  logic         cfg_traj_valid;
  logic         cfg_traj_ready;
  logic         cfg_traj_write;
  logic [8:0]   cfg_traj_term;
  logic [127:0] cfg_traj_wdata;
  logic         cfg_traj_rvalid;
  logic [127:0] cfg_traj_rdata;

  logic             active_bank;
  logic             commit_pending;
  logic             seq_running;
  logic [LANES-1:0] lane_busy;
  logic [LANES-1:0] lane_chan;
  logic [LANES-1:0] lane_idle;
  logic [LANES-1:0] lane_can_take;
  logic [LANES-1:0] lane_fits;
  logic [LANES-1:0] lane_in_time;
  logic [LANES-1:0] lane_changed;
  logic [LANES-1:0] lane_burst_start;

  logic [1:0] ev_written;
  logic [1:0] ev_empty;
  logic [1:0] ev_cancelled;
  logic [1:0] ev_broken;
  logic [1:0] ev_missed;
  logic [1:0] ev_report_drop;

  cfg_regs #(
    .LANES (LANES)
  ) u_cfg_regs (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .rx_valid         (rx_valid),
    .rx_ready         (rx_ready),
    .rx_data          (rx_data),
    .rx_first         (rx_first),
    .rx_last          (rx_last),
    .rx_flush         (rx_flush),
    .rsp_valid        (rsp_valid),
    .rsp_ready        (rsp_ready),
    .rsp_data         (rsp_data),
    .rsp_last         (rsp_last),
    .ctrl_run         (ctrl_run),
    .frame_len        (frame_len),
    .time_next        (time_next),
    .frame_next       (frame_next),
    .time_arm         (time_arm),
    .pilot_offset     (pilot_offset),
    .pilot_spacing    (pilot_spacing),
    .pilot_count      (pilot_count),
    .pilot_pattern    (pilot_pattern),
    .recip_f          (recip_f),
    .recip_r          (recip_r),
    .mag_threshold    (mag_threshold),
    .clamp_f          (clamp_f),
    .clamp_r          (clamp_r),
    .delay_scale      (delay_scale),
    .carrier_chan     (carrier_chan),
    .carrier_freq     (carrier_freq),
    .plan_req_valid   (plan_req_valid),
    .plan_req_ready   (plan_req_ready),
    .plan_req_write   (plan_req_write),
    .plan_req_addr    (plan_req_addr),
    .plan_req_data    (plan_req_data),
    .plan_rsp_valid   (plan_rsp_valid),
    .plan_rsp_data    (plan_rsp_data),
    .plan_rsp_reject  (plan_rsp_reject),
    .plan_commit      (plan_commit),
    .cfg_traj_valid   (cfg_traj_valid),
    .cfg_traj_ready   (cfg_traj_ready),
    .cfg_traj_write   (cfg_traj_write),
    .cfg_traj_term    (cfg_traj_term),
    .cfg_traj_wdata   (cfg_traj_wdata),
    .cfg_traj_rvalid  (cfg_traj_rvalid),
    .cfg_traj_rdata   (cfg_traj_rdata),
    .ovf_count        (ovf_count),
    .gw_time          (gw_time),
    .gw_frame         (gw_frame),
    .gw_valid         (gw_valid),
    .active_bank      (active_bank),
    .commit_pending   (commit_pending),
    .seq_running      (seq_running),
    .lane_busy        (lane_busy),
    .lane_chan        (lane_chan),
    .lane_burst_start (lane_burst_start),
    .ev_written       (ev_written),
    .ev_empty         (ev_empty),
    .ev_cancelled     (ev_cancelled),
    .ev_broken        (ev_broken),
    .ev_missed        (ev_missed),
    .ev_report_drop   (ev_report_drop)
  );

  // --------------------------------------------------------------------------
  // Slot sequencer
  // --------------------------------------------------------------------------

  logic        seq_valid;
  logic        seq_ready;
  logic [1:0]  seq_lane;
  logic [8:0]  seq_term;
  logic [31:0] seq_ts;
  logic [15:0] seq_length;
  logic        seq_chan;
  logic [31:0] seq_carrier_freq;
  logic [15:0] seq_frame;
  logic [19:0] seq_start;

  logic        miss_valid;
  logic [8:0]  miss_term;
  logic [15:0] miss_frame;
  logic [19:0] miss_start;
  logic        bank_valid;
  logic        bank_value;
  logic [15:0] bank_frame;

  slot_seq #(
    .LANES (LANES)
  ) u_slot_seq (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .core_mem_enable  (core_mem_enable),
    .scan_en          (scan_en),
    .ctrl_run         (ctrl_run),
    .frame_len        (frame_len),
    .carrier_chan     (carrier_chan),
    .carrier_freq     (carrier_freq),
    .in_valid         (in_valid),
    .in_frame         (in_frame),
    .gw_time          (gw_time),
    .gw_frame         (gw_frame),
    .gw_valid         (gw_valid),
    .plan_req_valid   (plan_req_valid),
    .plan_req_ready   (plan_req_ready),
    .plan_req_write   (plan_req_write),
    .plan_req_addr    (plan_req_addr),
    .plan_req_data    (plan_req_data),
    .plan_rsp_valid   (plan_rsp_valid),
    .plan_rsp_data    (plan_rsp_data),
    .plan_rsp_reject  (plan_rsp_reject),
    .plan_commit      (plan_commit),
    .active_bank      (active_bank),
    .commit_pending   (commit_pending),
    .seq_running      (seq_running),
    .seq_valid        (seq_valid),
    .seq_ready        (seq_ready),
    .seq_lane         (seq_lane),
    .seq_term         (seq_term),
    .seq_ts           (seq_ts),
    .seq_length       (seq_length),
    .seq_chan         (seq_chan),
    .seq_carrier_freq (seq_carrier_freq),
    .seq_frame        (seq_frame),
    .seq_start        (seq_start),
    .lane_can_take    (lane_can_take),
    .lane_idle        (lane_idle),
    .lane_chan        (lane_chan),
    .miss_valid       (miss_valid),
    .miss_term        (miss_term),
    .miss_frame       (miss_frame),
    .miss_start       (miss_start),
    .bank_valid       (bank_valid),
    .bank_value       (bank_value),
    .bank_frame       (bank_frame)
  );

  // --------------------------------------------------------------------------
  // Trajectory evaluation and storage
  // --------------------------------------------------------------------------

  logic        ev_rd_valid;
  logic        ev_rd_ready;
  logic        ev_rd_ahead;
  logic        ev_ahead_ready;
  logic [8:0]  ev_rd_term;
  logic [1:0]  ev_rd_lane;
  logic        ev_rd_rvalid;
  logic [63:0] ev_rd_delay;
  logic [63:0] ev_rd_doppler;
  logic        ev_rd_tag;
  logic        ev_move;
  logic [1:0]  ev_move_lane;
  logic        ev_move_tag;

  logic [LANES-1:0] su_claim;
  logic [LANES-1:0] su_drop;
  logic [LANES-1:0] su_valid;
  logic [LANES-1:0] su_ready;
  logic [8:0]       su_term;
  logic             su_tag;
  logic             su_chan;
  logic [31:0]      su_ts;
  logic [15:0]      su_length;
  logic [15:0]      su_frame;
  logic [19:0]      su_start;
  logic [31:0]      su_pos;
  logic [31:0]      su_step;
  logic [31:0]      su_daccel;
  logic [31:0]      su_freq;
  logic [31:0]      su_frate;
  logic [63:0]      su_doppler;

  traj_eval #(
    .LANES (LANES)
  ) u_traj_eval (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .delay_scale      (delay_scale),
    .seq_valid        (seq_valid),
    .seq_ready        (seq_ready),
    .seq_lane         (seq_lane),
    .seq_term         (seq_term),
    .seq_ts           (seq_ts),
    .seq_length       (seq_length),
    .seq_chan         (seq_chan),
    .seq_carrier_freq (seq_carrier_freq),
    .seq_frame        (seq_frame),
    .seq_start        (seq_start),
    .ev_rd_valid      (ev_rd_valid),
    .ev_rd_ready      (ev_rd_ready),
    .ev_rd_ahead      (ev_rd_ahead),
    .ev_ahead_ready   (ev_ahead_ready),
    .ev_rd_term       (ev_rd_term),
    .ev_rd_lane       (ev_rd_lane),
    .ev_rd_rvalid     (ev_rd_rvalid),
    .ev_rd_delay      (ev_rd_delay),
    .ev_rd_doppler    (ev_rd_doppler),
    .ev_rd_tag        (ev_rd_tag),
    .ev_move          (ev_move),
    .ev_move_lane     (ev_move_lane),
    .ev_move_tag      (ev_move_tag),
    .lane_fits        (lane_fits),
    .lane_in_time     (lane_in_time),
    .lane_changed     (lane_changed),
    .lane_can_take    (lane_can_take),
    .su_claim         (su_claim),
    .su_drop          (su_drop),
    .su_valid         (su_valid),
    .su_ready         (su_ready),
    .su_term          (su_term),
    .su_tag           (su_tag),
    .su_chan          (su_chan),
    .su_ts            (su_ts),
    .su_length        (su_length),
    .su_frame         (su_frame),
    .su_start         (su_start),
    .su_pos           (su_pos),
    .su_step          (su_step),
    .su_daccel        (su_daccel),
    .su_freq          (su_freq),
    .su_frate         (su_frate),
    .su_doppler       (su_doppler)
  );

  logic [LANES-1:0]    wb_valid;
  logic [LANES-1:0]    wb_ready;
  logic [LANES-1:0]    wb_write;
  logic [LANES-1:0]    wb_tag;
  logic [LANES*64-1:0] wb_doppler;
  logic [LANES-1:0]    wb_done;
  logic [LANES-1:0]    wb_cancelled;

  traj_store #(
    .LANES (LANES)
  ) u_traj_store (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_mem_enable (core_mem_enable),
    .scan_en         (scan_en),
    .wb_valid        (wb_valid),
    .wb_ready        (wb_ready),
    .wb_write        (wb_write),
    .wb_tag          (wb_tag),
    .wb_doppler      (wb_doppler),
    .wb_done         (wb_done),
    .wb_cancelled    (wb_cancelled),
    .ev_rd_valid     (ev_rd_valid),
    .ev_rd_ready     (ev_rd_ready),
    .ev_rd_ahead     (ev_rd_ahead),
    .ev_ahead_ready  (ev_ahead_ready),
    .ev_rd_term      (ev_rd_term),
    .ev_rd_lane      (ev_rd_lane),
    .ev_rd_rvalid    (ev_rd_rvalid),
    .ev_rd_delay     (ev_rd_delay),
    .ev_rd_doppler   (ev_rd_doppler),
    .ev_rd_tag       (ev_rd_tag),
    .ev_move         (ev_move),
    .ev_move_lane    (ev_move_lane),
    .ev_move_from    (su_tag),
    .ev_move_tag     (ev_move_tag),
    .cfg_traj_valid  (cfg_traj_valid),
    .cfg_traj_ready  (cfg_traj_ready),
    .cfg_traj_write  (cfg_traj_write),
    .cfg_traj_term   (cfg_traj_term),
    .cfg_traj_wdata  (cfg_traj_wdata),
    .cfg_traj_rvalid (cfg_traj_rvalid),
    .cfg_traj_rdata  (cfg_traj_rdata)
  );

  // --------------------------------------------------------------------------
  // Correction lanes
  // --------------------------------------------------------------------------

  logic [LANES-1:0]    ln_valid;
  logic [LANES-1:0]    ln_ready;
  logic [LANES*16-1:0] ln_i;
  logic [LANES*16-1:0] ln_q;
  logic [LANES-1:0]    ln_first;
  logic [LANES-1:0]    ln_last;
  logic [LANES-1:0]    ln_error;
  logic [LANES*9-1:0]  ln_term;

  logic [LANES-1:0]    rep_valid;
  logic [LANES*4-1:0]  rep_status;
  logic [LANES*9-1:0]  rep_term;
  logic [LANES*16-1:0] rep_frame;
  logic [LANES*20-1:0] rep_start;
  logic [LANES*32-1:0] rep_df;
  logic [LANES*32-1:0] rep_dr;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    corr_lane #(
      .LANE (lane)
    ) u_corr_lane (
      .core_clk         (core_clk),
      .core_rst_n       (core_rst_n),
      .core_mem_enable  (core_mem_enable),
      .scan_en          (scan_en),
      .pilot_offset     (pilot_offset),
      .pilot_spacing    (pilot_spacing),
      .pilot_count      (pilot_count),
      .pilot_pattern    (pilot_pattern),
      .recip_f          (recip_f),
      .recip_r          (recip_r),
      .mag_threshold    (mag_threshold),
      .clamp_f          (clamp_f),
      .clamp_r          (clamp_r),
      .in_valid         (in_valid),
      .in_ch0           (in_ch0),
      .in_ch1           (in_ch1),
      .in_disc          (in_disc),
      .gw_time          (gw_time),
      .su_claim         (su_claim[lane]),
      .su_drop          (su_drop[lane]),
      .su_valid         (su_valid[lane]),
      .su_ready         (su_ready[lane]),
      .su_term          (su_term),
      .su_tag           (su_tag),
      .su_chan          (su_chan),
      .su_ts            (su_ts),
      .su_length        (su_length),
      .su_frame         (su_frame),
      .su_start         (su_start),
      .su_pos           (su_pos),
      .su_step          (su_step),
      .su_daccel        (su_daccel),
      .su_freq          (su_freq),
      .su_frate         (su_frate),
      .su_doppler       (su_doppler),
      .lane_can_take    (lane_can_take[lane]),
      .lane_idle        (lane_idle[lane]),
      .lane_busy        (lane_busy[lane]),
      .lane_chan        (lane_chan[lane]),
      .lane_fits        (lane_fits[lane]),
      .lane_in_time     (lane_in_time[lane]),
      .lane_changed     (lane_changed[lane]),
      .lane_burst_start (lane_burst_start[lane]),
      .out_valid        (ln_valid[lane]),
      .out_ready        (ln_ready[lane]),
      .out_i            (ln_i[lane*16 +: 16]),
      .out_q            (ln_q[lane*16 +: 16]),
      .out_first        (ln_first[lane]),
      .out_last         (ln_last[lane]),
      .out_error        (ln_error[lane]),
      .out_term         (ln_term[lane*9 +: 9]),
      .wb_valid         (wb_valid[lane]),
      .wb_ready         (wb_ready[lane]),
      .wb_write         (wb_write[lane]),
      .wb_tag           (wb_tag[lane]),
      .wb_doppler       (wb_doppler[lane*64 +: 64]),
      .wb_done          (wb_done[lane]),
      .wb_cancelled     (wb_cancelled[lane]),
      .rep_valid        (rep_valid[lane]),
      .rep_status       (rep_status[lane*4 +: 4]),
      .rep_term         (rep_term[lane*9 +: 9]),
      .rep_frame        (rep_frame[lane*16 +: 16]),
      .rep_start        (rep_start[lane*20 +: 20]),
      .rep_df           (rep_df[lane*32 +: 32]),
      .rep_dr           (rep_dr[lane*32 +: 32])
    );
  end

  // --------------------------------------------------------------------------
  // Decoder output
  // --------------------------------------------------------------------------

  dec_out #(
    .LANES (LANES)
  ) u_dec_out (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .ln_valid   (ln_valid),
    .ln_ready   (ln_ready),
    .ln_i       (ln_i),
    .ln_q       (ln_q),
    .ln_first   (ln_first),
    .ln_last    (ln_last),
    .ln_error   (ln_error),
    .ln_term    (ln_term),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .dec_data   (dec_data),
    .dec_first  (dec_first),
    .dec_last   (dec_last),
    .dec_error  (dec_error),
    .dec_term   (dec_term)
  );

  // --------------------------------------------------------------------------
  // Reports and responses towards the control stream
  // --------------------------------------------------------------------------

  report_tx #(
    .LANES (LANES)
  ) u_report_tx (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .rep_valid      (rep_valid),
    .rep_status     (rep_status),
    .rep_term       (rep_term),
    .rep_frame      (rep_frame),
    .rep_start      (rep_start),
    .rep_df         (rep_df),
    .rep_dr         (rep_dr),
    .miss_valid     (miss_valid),
    .miss_term      (miss_term),
    .miss_frame     (miss_frame),
    .miss_start     (miss_start),
    .bank_valid     (bank_valid),
    .bank_value     (bank_value),
    .bank_frame     (bank_frame),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_data       (rsp_data),
    .rsp_last       (rsp_last),
    .tx_valid       (tx_valid),
    .tx_ready       (tx_ready),
    .tx_data        (tx_data),
    .tx_last        (tx_last),
    .ev_written     (ev_written),
    .ev_empty       (ev_empty),
    .ev_cancelled   (ev_cancelled),
    .ev_broken      (ev_broken),
    .ev_missed      (ev_missed),
    .ev_report_drop (ev_report_drop)
  );

endmodule
