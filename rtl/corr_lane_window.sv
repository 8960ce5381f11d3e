// ============================================================================
// corr_lane_window.sv
// Lane sample window, recording and read-ahead
// ============================================================================

module corr_lane_window (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_mem_enable,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [23:0] in_ch0,
  input  logic [23:0] in_ch1,
  input  logic        in_disc,
  input  logic [15:0] in_time,
  input  logic        chan,
  input  logic        chan_change,
  input  logic        chan_commit,
  input  logic        chan_return,
  output logic        tentative,
  output logic        restoring,
  input  logic [15:0] probe,
  output logic        probe_held,

  input  logic        read_start,
  input  logic [15:0] read_first,
  input  logic        read_enable,
  input  logic        pop,
  input  logic        slow_step,
  output logic        head_valid,
  output logic [23:0] head,
  output logic        read_pending,
  output logic        lapped,

  output logic        read_strobe,
  output logic [2:0]  read_time
);

  // --------------------------------------------------------------------------
  // Recording
  // --------------------------------------------------------------------------

  // Registers on SRAM inputs have no reset. The enable is cleared by
  // core_mem_enable one cycle ahead of the domain reset.
  logic        write_enable_q;
  logic [8:0]  write_address_q;
  logic [23:0] write_data_q;

  always_ff @(posedge core_clk) begin
    write_enable_q  <= in_valid & core_mem_enable;
    write_address_q <= in_time[8:0];
    write_data_q    <= chan ? in_ch1 : in_ch0;
  end

  // Newest recorded time and the run of samples behind it
  logic [15:0] newest_q;
  logic [9:0]  fill_q;
  logic [9:0]  fill_next;
  logic [9:0]  restored_fill;
  logic        in_step;

  function automatic logic [9:0] run_after_pair(logic [9:0] run, logic pair, logic broken);
    if (!pair) begin
      return run;
    end else if (broken) begin
      return 10'd1;
    end else if (!run[9]) begin
      return run + 10'd1;
    end
    return run;
  endfunction

  assign in_step   = (in_time == newest_q + 16'd1);
  assign fill_next = run_after_pair(fill_q, in_valid, in_disc || !in_step);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      newest_q <= '0;
      fill_q   <= '0;
    end else begin
      if (in_valid) begin
        newest_q <= in_time;
      end
      if (chan_change) begin
        fill_q <= '0;
      end else if (chan_return) begin
        fill_q <= restored_fill;
      end else begin
        fill_q <= fill_next;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Previous channel while a change is tentative
  // --------------------------------------------------------------------------

  // A change made at the claim stays tentative until the setup transfer.
  // Meanwhile the pairs of the previous channel are kept, newest first, so
  // that a return writes them back through port B and the previous run of
  // samples is whole again. Past KEEP pairs the oldest are lost.
  localparam int KEEP = 16;

  logic        tentative_q;
  logic [9:0]  kept_run_q;
  logic [9:0]  kept_run_next;
  logic [4:0]  kept_count_q;
  logic [4:0]  kept_count_next;
  logic        kept_lost_q;
  logic        kept_lost_next;
  logic [23:0] kept_q [KEEP];
  logic        capture;
  logic [4:0]  restore_left_q;
  logic [8:0]  restore_address_q;
  logic        kept_clk;

  assign capture         = tentative_q && in_valid;
  assign kept_run_next   = run_after_pair(kept_run_q, in_valid, in_disc || !in_step);
  assign kept_count_next = kept_count_q + 5'(capture && !kept_count_q[4]);
  assign kept_lost_next  = kept_lost_q || (capture && kept_count_q[4]);
  assign restored_fill   = (kept_lost_next && (kept_run_next > 10'(KEEP))) ? 10'(KEEP) : kept_run_next;
  assign tentative       = tentative_q;
  assign restoring       = (restore_left_q != '0);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tentative_q       <= 1'b0;
      kept_run_q        <= '0;
      kept_count_q      <= '0;
      kept_lost_q       <= 1'b0;
      restore_left_q    <= '0;
      restore_address_q <= '0;
    end else begin
      if (chan_commit) begin
        tentative_q <= 1'b0;
      end else if (chan_change) begin
        tentative_q <= 1'b1;
      end else if (chan_return) begin
        tentative_q <= 1'b0;
      end

      if (chan_change) begin
        kept_run_q   <= fill_next;
        kept_count_q <= '0;
        kept_lost_q  <= 1'b0;
      end else if (tentative_q) begin
        kept_run_q   <= kept_run_next;
        kept_count_q <= kept_count_next;
        kept_lost_q  <= kept_lost_next;
      end

      if (chan_change) begin
        restore_left_q <= '0;
      end else if (chan_return) begin
        restore_left_q    <= (10'(kept_count_next) < kept_run_next) ? kept_count_next : 5'(kept_run_next);
        restore_address_q <= in_valid ? in_time[8:0] : newest_q[8:0];
      end else if (restoring) begin
        restore_left_q    <= restore_left_q - 5'd1;
        restore_address_q <= restore_address_q - 9'd1;
      end
    end
  end

  dcd_clock_gate u_kept_gate (
    .clk       (core_clk),
    .enable    (capture || restoring),
    .scan_en   (scan_en),
    .clk_gated (kept_clk)
  );

  always_ff @(posedge kept_clk) begin
    for (int entry = 0; entry < KEEP; entry++) begin
      if (restoring) begin
        kept_q[entry] <= (entry < KEEP - 1) ? kept_q[entry+1] : kept_q[entry];
      end else if (entry == 0) begin
        kept_q[entry] <= chan ? in_ch0 : in_ch1;
      end else begin
        kept_q[entry] <= kept_q[entry-1];
      end
    end
  end

  // Probe of the first sample of a burst on offer
  logic [15:0] probe_distance;

  assign probe_distance = newest_q - probe;
  assign probe_held     = probe_distance[15]
                       || ((probe_distance[15:10] == '0) && (probe_distance[9:0] < fill_q));

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------

  logic [15:0] next_q;
  logic [15:0] distance;
  logic        future;
  logic        present;
  logic        collision;
  logic        flush;
  logic        issue;

  logic        read_enable_q;
  logic [8:0]  read_address_q;
  logic        stage1_valid_q;
  logic        stage2_valid_q;
  logic        data_valid_q;
  logic [1:0]  queue_count_q;
  logic [2:0]  items;
  logic [2:0]  limit;
  logic        room;

  // A sample is readable while it is at most fill - 1 behind the newest
  // one. The write of this cycle's pair lands on the same edge as a read
  // issued now, so a read of its word waits a cycle.
  assign distance  = newest_q - next_q;
  assign future    = distance[15];
  assign present   = !future && (distance[15:10] == '0) && (distance[9:0] < fill_q);
  assign collision = in_valid && (in_time[8:0] == next_q[8:0]);
  assign flush     = read_start || !read_enable;

  // Three samples are read ahead of the taps, two while the step is below
  // 0.75. A sample read further ahead than the taps can take would wait in
  // the queue and lengthen the predict-correct latency.
  assign items = 3'(stage1_valid_q) + 3'(stage2_valid_q) + 3'(data_valid_q) + 3'(queue_count_q);
  assign limit = slow_step ? 3'd2 : 3'd3;
  assign room  = (items < limit) || ((items == limit) && pop);
  assign issue = !flush && present && !collision && room && !restoring;

  // Port B reads for the burst and writes the kept pairs back
  logic        restore_enable_q;
  logic [23:0] restore_data_q;

  always_ff @(posedge core_clk) begin
    read_enable_q    <= issue & core_mem_enable;
    restore_enable_q <= restoring & core_mem_enable;
    read_address_q   <= restoring ? restore_address_q : next_q[8:0];
    restore_data_q   <= kept_q[0];
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      next_q         <= '0;
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
      data_valid_q   <= 1'b0;
      lapped         <= 1'b0;
    end else begin
      if (read_start) begin
        next_q <= read_first;
      end else if (issue) begin
        next_q <= next_q + 16'd1;
      end
      stage1_valid_q <= issue;
      stage2_valid_q <= stage1_valid_q && !flush;
      data_valid_q   <= stage2_valid_q && !flush;
      lapped         <= !flush && !future && !present;
    end
  end

  assign read_pending = stage1_valid_q || stage2_valid_q;

  // --------------------------------------------------------------------------
  // Window memory
  // --------------------------------------------------------------------------

  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] read_word;
  // verilator lint_on UNUSEDSIGNAL
  logic [23:0] data_q;

  dcd_sram_2p_512x32 u_sram (
    .a_clk  (core_clk),
    .a_men  (write_enable_q),
    .a_wen  (write_enable_q),
    .a_addr (write_address_q),
    .a_din  ({8'd0, write_data_q}),
    .b_clk  (core_clk),
    .b_men  (read_enable_q | restore_enable_q),
    .b_wen  (restore_enable_q),
    .b_ren  (read_enable_q),
    .b_addr (read_address_q),
    .b_din  ({8'd0, restore_data_q}),
    .b_dout (read_word)
  );

  // Read data goes straight into its register at the macro
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      data_q <= '0;
    end else begin
      data_q <= read_word[23:0];
    end
  end

  // --------------------------------------------------------------------------
  // Read-ahead queue
  // --------------------------------------------------------------------------

  logic [23:0] queue_q [3];
  logic        take_data;
  logic        push;
  logic        shift;

  assign head_valid = (queue_count_q != 2'd0) || data_valid_q;
  assign head       = (queue_count_q != 2'd0) ? queue_q[0] : data_q;
  assign take_data  = pop && (queue_count_q == 2'd0);
  assign push       = data_valid_q && !take_data && !flush;
  assign shift      = pop && (queue_count_q != 2'd0);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_count_q <= '0;
      for (int entry = 0; entry < 3; entry++) begin
        queue_q[entry] <= '0;
      end
    end else begin
      if (flush) begin
        queue_count_q <= '0;
      end else begin
        queue_count_q <= queue_count_q - 2'(shift) + 2'(push);
      end
      for (int entry = 0; entry < 3; entry++) begin
        if (push && (entry == int'(queue_count_q) - int'(shift))) begin
          queue_q[entry] <= data_q;
        end else if (shift && (entry < 2)) begin
          queue_q[entry] <= queue_q[entry+1];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read cycle of each sample, for the latency assertion
  // --------------------------------------------------------------------------

  logic [2:0] stage1_time_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage1_time_q <= '0;
      read_time     <= '0;
    end else begin
      stage1_time_q <= next_q[2:0];
      read_time     <= stage1_time_q;
    end
  end

  assign read_strobe = stage2_valid_q;

endmodule
