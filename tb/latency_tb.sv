// ============================================================================
// latency_tb.sv
// Read-ahead queue wait and predict-correct latency
// ============================================================================
`timescale 1ns/1ps

module latency_tb;

`define DCD_READY_INIT 1'b1
`include "dcd_slice_ports.svh"

  dcd_slice dut (.*);

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int SCENARIOS    = 13;
  localparam int HELD_CASES   = 2;
  localparam int VARIANTS     = 8;
  localparam int HELD_BURSTS  = 20;
  localparam int BURSTS       = (SCENARIOS - HELD_CASES) * VARIANTS + HELD_CASES * HELD_BURSTS;
  localparam int FIRST_START  = 1000;
  localparam int SPACING      = 500;
  localparam int LENGTH       = 256;
  localparam int FRAME_LEN    = FIRST_START + BURSTS * SPACING + 1000;
  localparam int PILOT_SPACE  = 64;
  localparam int PILOT_COUNT  = 4;
  localparam int PILOT_LENGTH = 16;
  localparam int LEAD         = 400;
  localparam int FIXED_SHARE  = 24;

  // Each scenario is a delay rate (step = 1 + D_rate / 2^32) and a Doppler
  // rate, which with DELAY_SCALE near 2^31 changes the step by F_rate / 2
  // * 2^-40 an output sample, so F_rate = -2^31 takes 2^-10 off the step
  // per sample. Every burst starts LEAD samples behind the newest recorded
  // pair, so its reads never wait for arriving pairs, and the variants move
  // the start by eighths of a sample so that the zero advances of a step
  // below 1 meet the last pilot sample at every phase. The variants of the
  // two crossing scenarios also move the delay rate by 2^22, one output of
  // the crossing, so that the step passes 0.75 between outputs 217 and 224,
  // around the last pilot output (223). The evaluator gives no step outside
  // 0.5 to 1.5, but the delay acceleration would carry it out within a
  // burst in the last three scenarios, where the lane holds it.
  int          pilot_offset = 16;
  int          last_pilot = 223;
  string       names [SCENARIOS];
  logic [31:0] delay_rates [SCENARIOS];
  logic [31:0] rate_spreads [SCENARIOS];
  logic [31:0] doppler_rates [SCENARIOS];
  bit          held [SCENARIOS];
  int          scenario_mask = (1 << SCENARIOS) - 1;

  initial begin
    names[0] = "step 1.00";
    names[1] = "step 0.76";
    names[2] = "step 0.75";
    names[3] = "step 0.55";
    names[4] = "step 0.76 falling to 0.56";
    names[5] = "step 0.62 rising to 0.82";
    names[6] = "step 0.97 falling across 0.75";
    names[7] = "step 0.53 rising across 0.75";
    names[8] = "step 1.00 held output";
    names[9] = "step 0.76 held output";
    names[10] = "step 0.52 falling below 0.5";
    names[11] = "step 0.52 at the steepest fall";
    names[12] = "step 1.45 at the steepest rise";
    delay_rates[0] = 32'sd0;
    delay_rates[1] = -32'sd1030792151;
    delay_rates[2] = -32'sd1073741824;
    delay_rates[3] = -32'sd1932735283;
    delay_rates[4] = -32'sd1030792151;
    delay_rates[5] = -32'sd1632087572;
    delay_rates[6] = -32'sd1073741824 + 32'sd217 * 32'sd4194304;
    delay_rates[7] = -32'sd1073741824 - 32'sd217 * 32'sd4194304;
    delay_rates[8] = 32'sd0;
    delay_rates[9] = -32'sd1030792151;
    delay_rates[10] = -32'sd2061584302;
    delay_rates[11] = -32'sd2061584302;
    delay_rates[12] = 32'sd1932735283;
    for (int i = 0; i < SCENARIOS; i++) begin
      rate_spreads[i] = 32'sd0;
      held[i] = 1'b0;
    end
    held[8] = 1'b1;
    held[9] = 1'b1;
    rate_spreads[6] = 32'sd4194304;
    rate_spreads[7] = -32'sd4194304;
    doppler_rates[0] = 32'sd0;
    doppler_rates[1] = 32'sd0;
    doppler_rates[2] = 32'sd0;
    doppler_rates[3] = 32'sd0;
    doppler_rates[4] = -32'sd1700000000;
    doppler_rates[5] = 32'sd1700000000;
    doppler_rates[6] = 32'sh8000_0000;
    doppler_rates[7] = 32'sh7FFF_FFFF;
    doppler_rates[8] = 32'sd0;
    doppler_rates[9] = 32'sd0;
    doppler_rates[10] = -32'sd690000000;
    doppler_rates[11] = 32'sh8000_0000;
    doppler_rates[12] = 32'sh7FFF_FFFF;
  end

  // Held output: burst k of a held scenario takes dec_ready low for
  // hold_lengths[k % 8] cycles from output hold_output(k) on, so that the
  // lane is held from well before the read of the last pilot output's
  // newest tap to just after it. The decoder port packs two outputs a
  // beat, so at step 1 a hold always ends an even or always an odd number
  // of cycles before that read, as the last pilot output is odd or even.
  // The held cases are therefore run with PILOT_OFFSET 16 and 17.
  int hold_lengths [8] = '{3, 5, 8, 4, 6, 9, 7, 10};
  int hold = 1;

  function automatic int hold_output(int variant);
    return last_pilot - 1 - 2 * variant;
  endfunction

  int latency_bound = 26;

  // Step range: the acceleration moves the step only while it lies in
  // [STEP_LOW, STEP_HIGH), and is dropped for the rest of the burst from the
  // first output at which it does not.
  localparam logic signed [31:0] STEP_LOW  = 32'sh0080_8000;
  localparam logic signed [31:0] STEP_HIGH = 32'sh017F_8000;

  function automatic bit step_inside(logic [31:0] step);
    return $signed(step) >= STEP_LOW && $signed(step) < STEP_HIGH;
  endfunction

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.1f ns: %s", $realtime, text);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    #1.0;
    forever begin
      clk_core = 1'b1;
      #4.166;
      clk_core = 1'b0;
      #4.167;
    end
  end

  initial begin
    #2.3;
    forever begin
      clk_smp = 1'b1;
      #5.0;
      clk_smp = 1'b0;
      #5.0;
    end
  end

  initial begin
    #3.7;
    forever begin
      clk_ctl = 1'b1;
      #10.0;
      clk_ctl = 1'b0;
      #10.0;
    end
  end

  // ==========================================================================
  // Control stream
  // ==========================================================================
  logic [33:0] ctl_queue [$];
  bit          ctl_taken = 1'b0;

  always @(posedge clk_ctl)
    ctl_taken <= ctl_in_valid && ctl_in_ready;

  always @(negedge clk_ctl) begin
    if (ctl_taken || !ctl_in_valid) begin
      if (ctl_queue.size() > 0) begin
        {ctl_in_first, ctl_in_last, ctl_in_data} = ctl_queue.pop_front();
        ctl_in_valid = 1'b1;
      end else begin
        ctl_in_valid = 1'b0;
      end
    end
  end

  task automatic packet(int length, logic [31:0] word0, logic [31:0] word1 = 0, logic [31:0] word2 = 0,
                        logic [31:0] word3 = 0, logic [31:0] word4 = 0);
    logic [31:0] words [5];
    words[0] = word0;
    words[1] = word1;
    words[2] = word2;
    words[3] = word3;
    words[4] = word4;
    for (int i = 0; i < length; i++)
      ctl_queue.push_back({i == 0, i == length - 1, words[i]});
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] value);
    packet(2, {4'h1, 20'h0, address}, value);
  endtask

  // Reports: status of every residual report
  int          written = 0;
  logic [31:0] out_header;

  always @(posedge clk_ctl) begin
    if (ctl_out_valid && ctl_out_ready) begin
      if (ctl_out_first)
        out_header = ctl_out_data;
      if (ctl_out_last && out_header[31:28] == 4'h8) begin
        if (out_header[27:24] == 4'd0 || out_header[27:24] == 4'd8)
          written++;
        else
          fail($sformatf("report status %0d for terminal %0d", out_header[27:24], out_header[8:0]));
      end
    end
  end

  // ==========================================================================
  // Decoder port
  // ==========================================================================
  int hold_left = 0;

  always @(negedge clk_core) begin
    dec_ready = (hold_left == 0);
    if (hold_left > 0)
      hold_left--;
  end

  // ==========================================================================
  // Queue wait and latency of each lane
  // ==========================================================================
  // Each lane is watched in two counts: clock cycles, and the cycles that
  // the lane's own latency counter counts (held and grant-wait cycles left
  // out). The latency runs from the cycle in which the newest tap of the
  // last pilot output is read from the window to the cycle of the table
  // write, both included. A write-back is contended when the lane is held
  // or waits for the table grant in any cycle from the one before that
  // read to the write. Uncontended write-backs are measured in clock
  // cycles, so that the effect of a hold earlier in the burst is counted,
  // and contended ones in the lane's count. The queue wait of a sample runs
  // from the cycle after its window read to the cycle in which the taps
  // take it, and the lag of an output from the cycle after the read of its
  // newest tap to the cycle in which it leaves the taps, so the lag adds
  // the zero advances that reuse the same taps.
  int worst_wait = 0;
  int worst_lag = 0;
  int worst_latency = 0;
  int checks = 0;
  int held_cycles = 0;
  int granted_late = 0;
  int burst_scenario [BURSTS + 1];
  int burst_variant [BURSTS + 1];
  int scenario_wait [SCENARIOS];
  int scenario_lag [SCENARIOS];
  int scenario_latency [SCENARIOS];
  int scenario_held [SCENARIOS];
  int scenario_held_bursts [SCENARIOS];
  int scenario_after_hold [SCENARIOS];
  int scenario_contended [SCENARIOS];
  int scenario_worst_contended [SCENARIOS];

  function automatic real step_value(logic [31:0] rate);
    return real'($signed(rate)) / 16777216.0;
  endfunction

  for (genvar lane = 0; lane < 2; lane++) begin : g_watch
    int  read_counts [$];
    int  read_clocks [$];
    int  clock = 0;
    int  newest_count = 0;
    int  newest_clock = 0;
    int  pilot_count = 0;
    int  pilot_clock = 0;
    int  pilot_lag = 0;
    int  emitted = 0;
    int  burst_wait = 0;
    int  burst_held = 0;
    int  last_held = 0;
    int  last_contention = -1000;
    int  terminal = 0;
    real start_step = 0.0;
    real pilot_step = 0.0;
    real lowest_step = 0.0;
    logic [31:0] expect_pos = '0;
    logic [31:0] expect_step = '0;
    logic [31:0] expect_accel = '0;

    always @(posedge clk_core) begin : watch
      int    now;
      int    queue_wait;
      int    scenario;
      int    variant;
      int    latency;
      int    counted;
      bit    uncontended;
      real   step;
      string label;
      clock++;
      now = dut.g_lane[lane].u_corr_lane.check_cycle_q;

      // Window reads and tap shifts
      if (dut.g_lane[lane].u_corr_lane.u_window.flush) begin
        read_counts.delete();
        read_clocks.delete();
      end else begin
        if (dut.g_lane[lane].u_corr_lane.shift) begin
          if (read_counts.size() == 0) begin
            fail($sformatf("lane %0d: tap shift with no sample read", lane));
          end else begin
            newest_count = read_counts.pop_front();
            newest_clock = read_clocks.pop_front();
            queue_wait = now - newest_count - 1;
            if (queue_wait > burst_wait)
              burst_wait = queue_wait;
          end
        end
        if (dut.g_lane[lane].u_corr_lane.u_window.stage2_valid_q) begin
          read_counts.push_back(now);
          read_clocks.push_back(clock);
        end
      end

      if (dut.g_lane[lane].u_corr_lane.start_burst) begin
        burst_wait = 0;
        burst_held = 0;
        emitted = 0;
        terminal = dut.g_lane[lane].u_corr_lane.shadow_term_q;
        start_step = step_value(dut.g_lane[lane].u_corr_lane.shadow_step_q);
        lowest_step = start_step;
        expect_pos = dut.g_lane[lane].u_corr_lane.shadow_pos_q;
        expect_step = dut.g_lane[lane].u_corr_lane.shadow_step_q;
        expect_accel = step_inside(expect_step) ? {dut.g_lane[lane].u_corr_lane.shadow_daccel_q, 16'h0} : '0;
      end
      scenario = burst_scenario[terminal];
      variant = burst_variant[terminal];

      // Outputs: the step of output n is the delay rate while it is made
      if (dut.g_lane[lane].u_corr_lane.emit_sample) begin
        step = step_value(dut.g_lane[lane].u_corr_lane.step_rate);
        if (dut.g_lane[lane].u_corr_lane.position != expect_pos ||
            dut.g_lane[lane].u_corr_lane.step_rate != expect_step)
          fail($sformatf("lane %0d terminal %0d output %0d: position %08h step %08h, expected %08h %08h", lane,
                         terminal, emitted, dut.g_lane[lane].u_corr_lane.position,
                         dut.g_lane[lane].u_corr_lane.step_rate, expect_pos, expect_step));
        if (step < 0.5 || step >= 1.5)
          fail($sformatf("lane %0d terminal %0d output %0d: step %0.4f outside 0.5 to 1.5", lane, terminal,
                         emitted, step));
        expect_pos = expect_pos + 32'($signed(expect_step) >>> 8) + 32'($signed(expect_accel) >>> 25);
        if (step_inside(expect_step))
          expect_step = expect_step + 32'($signed(expect_accel) >>> 16);
        else
          expect_accel = '0;
        if (emitted <= last_pilot && step < lowest_step)
          lowest_step = step;
        if (emitted == last_pilot) begin
          pilot_count = newest_count;
          pilot_clock = newest_clock;
          pilot_lag = now - newest_count - 1;
          pilot_step = step;
        end
        if (held[scenario] && hold != 0 && emitted == hold_output(variant))
          hold_left = hold_lengths[variant % 8];
        emitted++;
      end

      // Contention
      if (!dut.g_lane[lane].u_corr_lane.advance_q) begin
        held_cycles++;
        scenario_held[scenario]++;
        if (burst_held == 0)
          scenario_held_bursts[scenario]++;
        burst_held++;
        last_held = clock;
        last_contention = clock;
      end
      if (dut.g_lane[lane].u_corr_lane.wb_valid && !dut.g_lane[lane].u_corr_lane.wb_ready) begin
        granted_late++;
        last_contention = clock;
      end

      // Write-back: the lane's check and the table write share the cycle
      if (dut.g_lane[lane].u_corr_lane.check_made) begin
        checks++;
        if (!dut.u_traj_store.doppler_wen_q || dut.u_traj_store.doppler_addr_q != 9'(terminal))
          fail($sformatf("lane %0d terminal %0d: write-back with no table write of its terminal", lane,
                         terminal));
        latency = clock - pilot_clock + 1;
        counted = now - pilot_count + 1;
        uncontended = (last_contention < pilot_clock - 1);
        if (counted != dut.g_lane[lane].u_corr_lane.check_latency)
          fail($sformatf("lane %0d terminal %0d: %0d counted cycles, the lane's counter has %0d", lane, terminal,
                         counted, dut.g_lane[lane].u_corr_lane.check_latency));
        if (held[scenario])
          label = $sformatf("%s, %0d from output %0d", names[scenario], hold_lengths[variant % 8],
                            hold_output(variant));
        else
          label = $sformatf("%s, start +%0d/8", names[scenario], variant % 8);
        $display("lane %0d terminal %3d (%s): step %0.3f at start, %0.3f at the last pilot, lowest %0.3f",
                 lane, terminal, label, start_step, pilot_step, lowest_step);
        if (burst_held > 0 && last_held < pilot_clock)
          $display("    %0d cycles held, the last %0d cycles before the read of the last pilot tap", burst_held,
                   pilot_clock - last_held);
        else if (burst_held > 0)
          $display("    %0d cycles held, the last %0d cycles after the read of the last pilot tap", burst_held,
                   last_held - pilot_clock);

        if (uncontended) begin
          $display("    latency %0d, last pilot lag %0d, longest queue wait %0d", latency, pilot_lag, burst_wait);
          if (latency != counted)
            fail($sformatf("lane %0d terminal %0d: %0d cycles, %0d counted with no contention", lane, terminal,
                           latency, counted));
          if (latency != FIXED_SHARE + pilot_lag)
            fail($sformatf("lane %0d: latency %0d is not %0d plus the lag of %0d", lane, latency, FIXED_SHARE,
                           pilot_lag));
          if (latency > latency_bound)
            fail($sformatf("lane %0d terminal %0d (%s): latency %0d above the bound of %0d", lane, terminal,
                           names[scenario], latency, latency_bound));
          if (burst_held > 0)
            scenario_after_hold[scenario]++;
          if (burst_wait > worst_wait)
            worst_wait = burst_wait;
          if (pilot_lag > worst_lag)
            worst_lag = pilot_lag;
          if (latency > worst_latency)
            worst_latency = latency;
          if (burst_wait > scenario_wait[scenario])
            scenario_wait[scenario] = burst_wait;
          if (pilot_lag > scenario_lag[scenario])
            scenario_lag[scenario] = pilot_lag;
          if (latency > scenario_latency[scenario])
            scenario_latency[scenario] = latency;
        end else begin
          $display("    contended: %0d cycles, %0d with held cycles left out", latency, counted);
          scenario_contended[scenario]++;
          if (counted > scenario_worst_contended[scenario])
            scenario_worst_contended[scenario] = counted;
          if (counted > latency_bound)
            fail($sformatf("lane %0d terminal %0d (%s): contended latency %0d above the bound of %0d", lane,
                           terminal, names[scenario], counted, latency_bound));
        end
        if (!held[scenario] && burst_held > 0)
          fail($sformatf("lane %0d terminal %0d (%s): the burst was held for %0d cycles", lane, terminal,
                         names[scenario], burst_held));
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    longint      product;
    logic [31:0] delay_rate;
    logic [31:0] delay;
    int          start;
    int          terminal;
    int          planned;
    int          count;
    bit          held_run;

    void'($value$plusargs("latency_bound=%d", latency_bound));
    void'($value$plusargs("scenarios=%h", scenario_mask));
    void'($value$plusargs("hold=%d", hold));
    void'($value$plusargs("pilot_offset=%d", pilot_offset));
    last_pilot = pilot_offset + (PILOT_COUNT - 1) * PILOT_SPACE + PILOT_LENGTH - 1;
    for (int i = 0; i < SCENARIOS; i++) begin
      scenario_lag[i] = 0;
      scenario_wait[i] = 0;
      scenario_latency[i] = 0;
      scenario_held[i] = 0;
      scenario_held_bursts[i] = 0;
      scenario_after_hold[i] = 0;
      scenario_contended[i] = 0;
      scenario_worst_contended[i] = 0;
    end
    for (int i = 0; i <= BURSTS; i++) begin
      burst_scenario[i] = 0;
      burst_variant[i] = 0;
    end
    $display("latency: bursts of %0d samples, pilots at %0d + k * %0d, last pilot sample %0d, bound %0d cycles",
             LENGTH, pilot_offset, PILOT_SPACE, last_pilot, latency_bound);

    // Power-on reset of every domain
    #200.0;
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    rst_ctl_n = 1'b1;
    repeat (8) @(posedge clk_ctl);

    // Registers
    reg_write(8'h04, FRAME_LEN);
    reg_write(8'h10, pilot_offset);
    reg_write(8'h11, PILOT_SPACE);
    reg_write(8'h12, PILOT_COUNT);
    reg_write(8'h13, 32'h0);
    reg_write(8'h14, 32'h1 << 26);
    reg_write(8'h15, 32'h1 << 10);
    reg_write(8'h16, 32'h0);
    reg_write(8'h17, 32'h7FFF_FFFF);
    reg_write(8'h18, 32'h0007_FFFF);
    reg_write(8'h19, 32'h7FFF_FFFF);
    reg_write(8'h1A, 32'h0000_FF00);

    // One terminal a burst, with the delay that puts the burst's first
    // read LEAD samples behind its slot start, and the plan in bank 1
    planned = 0;
    for (int scenario = 0; scenario < SCENARIOS; scenario++) begin
      if (!scenario_mask[scenario])
        continue;
      count = held[scenario] ? HELD_BURSTS : VARIANTS;
      for (int variant = 0; variant < count; variant++) begin
        terminal = planned + 1;
        burst_scenario[terminal] = scenario;
        burst_variant[terminal] = variant;
        start = FIRST_START + planned * SPACING;
        delay_rate = delay_rates[scenario] + variant * rate_spreads[scenario];
        product = $signed(delay_rate) * longint'(start);
        delay = 32'(-(LEAD << 16) + (variant % 8) * 8192) - 32'(product >>> 16);
        packet(5, {4'h5, 19'h0, 9'(terminal)}, delay, delay_rate, 32'h0, doppler_rates[scenario]);
        packet(3, {4'h3, 19'h0, 9'(256 + 2 * planned)}, {3'b0, 4'd0, 9'(terminal), 16'(LENGTH)}, 32'(start));
        planned++;
      end
    end
    packet(3, {4'h3, 19'h0, 9'(256 + 2 * planned)}, 32'h8000_0000, 32'h0);
    reg_write(8'h03, 32'h1);
    reg_write(8'h01, 32'h1);
    while (ctl_queue.size() > 0 || ctl_in_valid)
      @(posedge clk_ctl);
    repeat (20) @(posedge clk_ctl);

    // Samples at full rate from a frame marker: a constant on channel 0
    for (int i = 0; i < FIRST_START + planned * SPACING + 600; i++) begin
      @(negedge clk_smp);
      smp_valid = 1'b1;
      smp_frame = (i == 0);
      smp_data = {12'd0, 12'd0, 12'd0, 12'd900};
    end
    @(negedge clk_smp);
    smp_valid = 1'b0;
    repeat (400) @(posedge clk_core);

    // Results
    held_run = 1'b0;
    for (int i = 0; i < SCENARIOS; i++) begin
      if (!scenario_mask[i])
        continue;
      held_run |= held[i];
      if (!held[i]) begin
        $display("latency: %s: longest queue wait %0d, last pilot lag %0d, latency %0d", names[i],
                 scenario_wait[i], scenario_lag[i], scenario_latency[i]);
        continue;
      end
      $display("latency: %s, last pilot output %0d: %0d cycles held in %0d bursts", names[i], last_pilot,
               scenario_held[i], scenario_held_bursts[i]);
      $display({"latency: %s, last pilot output %0d: %0d uncontended after a held cycle, longest queue wait %0d,",
                " last pilot lag %0d, latency %0d"}, names[i], last_pilot, scenario_after_hold[i],
               scenario_wait[i], scenario_lag[i], scenario_latency[i]);
      $display("latency: %s, last pilot output %0d: %0d contended, longest latency %0d with held cycles left out",
               names[i], last_pilot, scenario_contended[i], scenario_worst_contended[i]);
      if (scenario_held[i] == 0)
        fail($sformatf("%s: the held-output case held no cycle", names[i]));
      else if (scenario_after_hold[i] == 0)
        fail($sformatf("%s: no uncontended write-back followed a held cycle", names[i]));
    end
    $display("latency: %0d write-backs checked, %0d reported written; longest queue wait %0d, lag %0d, latency %0d",
             checks, written, worst_wait, worst_lag, worst_latency);
    $display("latency: %0d cycles held by back-pressure, %0d cycles waiting for the table grant", held_cycles,
             granted_late);
    if (checks != planned)
      fail($sformatf("%0d write-backs checked, %0d expected", checks, planned));
    if (written != planned)
      fail($sformatf("%0d bursts reported written, %0d expected", written, planned));
    if (granted_late != 0)
      fail("a write-back waited for the table grant");
    if (!held_run && held_cycles != 0)
      fail("the run was not free of contention");
    if (errors == 0)
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #3_000_000.0;
    $display("LATENCY FAIL: watchdog");
    $finish;
  end

endmodule
