// ============================================================================
// corr_lane_window.sv
// Lane sample window, recording and read-ahead
// ============================================================================

module corr_lane_window (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_mem_enable,

  input  logic        in_valid,
  input  logic [23:0] in_ch0,
  input  logic [23:0] in_ch1,
  input  logic        in_disc,
  input  logic [15:0] in_time,
  input  logic        chan,
  input  logic        chan_change,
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
  logic        in_step;

  assign in_step = (in_time == newest_q + 16'd1);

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
      end else if (in_valid) begin
        if (in_disc || !in_step) begin
          fill_q <= 10'd1;
        end else if (!fill_q[9]) begin
          fill_q <= fill_q + 10'd1;
        end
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
  assign issue = !flush && present && !collision && room;

  always_ff @(posedge core_clk) begin
    read_enable_q  <= issue & core_mem_enable;
    read_address_q <= next_q[8:0];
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
    .b_men  (read_enable_q),
    .b_ren  (read_enable_q),
    .b_addr (read_address_q),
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
