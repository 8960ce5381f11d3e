// ============================================================================
// repairs_tb.sv
// Port-level tests of mended RTL faults
// ============================================================================
`timescale 1ns/1ps

module repairs_tb #(
  parameter int LANES = 2
);

`define DCD_READY_INIT 1'b1
`include "dcd_slice_ports.svh"

  dcd_slice #(
    .LANES (LANES)
  ) dut (.*);

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam real CORE_HIGH   = 4.166;
  localparam real CORE_LOW    = 4.167;
  localparam real CORE_PERIOD = CORE_HIGH + CORE_LOW;
  localparam real SMP_HALF    = 5.0;
  localparam real CTL_HALF    = 10.0;
  localparam real WAIT_LIMIT  = 200_000.0;

  localparam logic [7:0] CTRL            = 8'h01;
  localparam logic [7:0] PLAN_COMMIT     = 8'h03;
  localparam logic [7:0] FRAME_LEN       = 8'h04;
  localparam logic [7:0] PILOT_OFFSET    = 8'h10;
  localparam logic [7:0] PILOT_SPACING   = 8'h11;
  localparam logic [7:0] PILOT_COUNT     = 8'h12;
  localparam logic [7:0] PILOT_PATTERN   = 8'h13;
  localparam logic [7:0] RECIP_F         = 8'h14;
  localparam logic [7:0] RECIP_R         = 8'h15;
  localparam logic [7:0] MAG_THRESHOLD   = 8'h16;
  localparam logic [7:0] CLAMP_F         = 8'h17;
  localparam logic [7:0] CLAMP_R         = 8'h18;
  localparam logic [7:0] DELAY_SCALE     = 8'h19;
  localparam logic [7:0] CARRIER_CHAN    = 8'h1A;
  localparam logic [7:0] CNT_BURSTS      = 8'h33;
  localparam logic [7:0] CNT_WRITTEN     = 8'h34;
  localparam logic [7:0] CNT_CANCELLED   = 8'h35;
  localparam logic [7:0] CNT_BROKEN      = 8'h36;
  localparam logic [7:0] CNT_MISSED      = 8'h37;
  localparam logic [7:0] CNT_REPORT_DROP = 8'h39;

  localparam int WRITTEN         = 0;
  localparam int CANCELLED       = 2;
  localparam int BROKEN          = 3;
  localparam int WRITTEN_CLAMPED = 8;

  string test = "";
  string test_label = "";
  int    seed = 1;
  int    errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 25)
      $display("ERROR at %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic int draw(int low, int high);
    return low + int'({1'b0, $random(seed)} % (high - low + 1));
  endfunction

  function automatic real uniform();
    return real'($random(seed) & 32'h7FFF_FFFF) / 2147483648.0;
  endfunction

  function automatic string status_name(int status);
    case (status)
      0:       return "WRITTEN";
      1:       return "EMPTY";
      2:       return "CANCELLED";
      3:       return "BROKEN";
      4:       return "MISSED";
      8:       return "WRITTEN_CLAMPED";
      default: return $sformatf("status %0d", status);
    endcase
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    #1.0;
    forever begin
      clk_core = 1'b1;
      #(CORE_HIGH);
      clk_core = 1'b0;
      #(CORE_LOW);
    end
  end

  initial begin
    #2.3;
    forever begin
      clk_smp = 1'b1;
      #(SMP_HALF);
      clk_smp = 1'b0;
      #(SMP_HALF);
    end
  end

  initial begin
    #3.7;
    forever begin
      clk_ctl = 1'b1;
      #(CTL_HALF);
      clk_ctl = 1'b0;
      #(CTL_HALF);
    end
  end

  // ==========================================================================
  // Core reset as seen at the ports
  // ==========================================================================
  // The core domain enters reset on the third clk_core edge after
  // rst_core_n falls and leaves it on the third edge after it rises.
  bit  watch_resets = 1'b0;
  bit  core_in_reset = 1'b0;
  int  edges_after_fall = -1;
  int  edges_after_rise = -1;
  real fall_times [$];
  real entry_times [$];
  real exit_times [$];

  always @(negedge rst_core_n) begin
    if (watch_resets) begin
      fall_times.push_back($realtime);
      edges_after_fall = 0;
    end
  end

  always @(posedge rst_core_n) begin
    if (watch_resets)
      edges_after_rise = 0;
  end

  always @(posedge clk_core) begin
    if (edges_after_fall >= 0) begin
      edges_after_fall++;
      if (edges_after_fall == 3) begin
        core_in_reset = 1'b1;
        entry_times.push_back($realtime);
        edges_after_fall = -1;
      end
    end
    if (edges_after_rise >= 0) begin
      edges_after_rise++;
      if (edges_after_rise == 3) begin
        core_in_reset = 1'b0;
        exit_times.push_back($realtime);
        edges_after_rise = -1;
      end
    end
  end

  // ==========================================================================
  // Control stream
  // ==========================================================================
  logic [33:0] ctl_queue [$];
  bit          ctl_taken = 1'b0;
  int          ctl_taken_count = 0;
  bit          stream_reads = 1'b0;
  int          stream_count = 0;
  real         read_times [$];
  logic [7:0]  read_addresses [$];
  int          taken_in_reset = 0;

  always @(posedge clk_ctl) begin
    ctl_taken <= ctl_in_valid && ctl_in_ready;
    if (ctl_in_valid && ctl_in_ready) begin
      ctl_taken_count++;
      if (watch_resets && (core_in_reset || rst_core_n !== 1'b1)) begin
        taken_in_reset++;
        fail($sformatf("ctl_in took a word (%08h) %0.1f ns after rst_core_n fell, while %s", ctl_in_data,
                       $realtime - fall_times[fall_times.size() - 1],
                       core_in_reset ? "the core was in reset" : "rst_core_n was low"));
      end
      if (ctl_in_first && ctl_in_last && ctl_in_data[31:28] == 4'h2) begin
        read_times.push_back($realtime);
        read_addresses.push_back(ctl_in_data[7:0]);
      end
    end
  end

  always @(negedge clk_ctl) begin
    if (ctl_taken || !ctl_in_valid) begin
      if (ctl_queue.size() == 0 && stream_reads) begin
        ctl_queue.push_back({2'b11, 4'h2, 20'h0, 8'(stream_count % 64)});
        stream_count++;
      end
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

  task automatic plan_write(int address, logic [31:0] word0, logic [31:0] word1);
    packet(3, {4'h3, 19'h0, 9'(address)}, word0, word1);
  endtask

  task automatic traj_write(int terminal, logic [127:0] entry);
    packet(5, {4'h5, 19'h0, 9'(terminal)}, entry[31:0], entry[63:32], entry[95:64], entry[127:96]);
  endtask

  task automatic drain();
    while (ctl_queue.size() > 0 || ctl_in_valid)
      @(posedge clk_ctl);
  endtask

  // ==========================================================================
  // Beat dump and lane channels
  // ==========================================================================
  // Beats of dump_term, one a line
  int dump_term = -1;
  int dump_file = 0;
  int dump_burst = 0;
  int dump_beat = 0;
  int dump_reports = 0;
  bit dump_lane_changed = 1'b0;

  always @(posedge clk_core) begin
    if (dump_file != 0 && dump_term >= 0 && dec_valid && dec_ready && dec_term == 9'(dump_term)) begin
      if (dec_first) begin
        dump_burst++;
        dump_beat = 0;
      end
      dump_beat++;
      $fdisplay(dump_file, "%0d %0d %016h %b %b %b", dump_burst, dump_beat, dec_data, dec_first, dec_last,
                dec_error);
    end
  end

  // Lane k records channel k mod 2 after reset. The lanes are watched
  // directly, because a change that a drop undoes lasts about a dozen
  // samples, shorter than a STATUS read.
  logic [LANES-1:0] chan_left = '0;

  always @(posedge clk_core) begin
    for (int lane = 0; lane < LANES; lane++)
      if (dut.lane_chan[lane] === !1'(lane % 2))
        chan_left[lane] = 1'b1;
  end

  // ==========================================================================
  // Outgoing packets
  // ==========================================================================
  // Word k of a packet is held in bits [32k+31:32k].
  logic [159:0] response_words [$];
  int           response_lengths [$];
  logic [159:0] report_words [$];
  logic [159:0] out_words = '0;
  int           out_length = 0;
  bit           out_open = 1'b0;
  int           reports_seen = 0;

  always @(posedge clk_ctl) begin
    if (ctl_out_valid && ctl_out_ready) begin
      if (ctl_out_first) begin
        if (out_open)
          fail("outgoing packet without its last word");
        out_open = 1'b1;
        out_words = '0;
        out_length = 0;
      end else if (!out_open) begin
        fail("outgoing word outside a packet");
      end
      if (out_length < 5)
        out_words[32*out_length +: 32] = ctl_out_data;
      out_length++;
      if (ctl_out_last && out_open) begin
        out_open = 1'b0;
        case (out_words[31:28])
          4'h8: begin
            if (out_length != 4)
              fail($sformatf("residual report of %0d words", out_length));
            if (dump_term >= 0 && out_words[8:0] == 9'(dump_term)) begin
              dump_reports++;
              if (out_words[23:20] < LANES && chan_left[out_words[23:20]])
                dump_lane_changed = 1'b1;
            end
            report_words.push_back(out_words);
            reports_seen++;
          end
          4'h9: ;
          default: begin
            response_words.push_back(out_words);
            response_lengths.push_back(out_length);
          end
        endcase
      end
    end
  end

  task automatic wait_response(output logic [159:0] words, output int length);
    realtime limit = $realtime + 20_000.0;
    while (response_words.size() == 0) begin
      @(posedge clk_ctl);
      if ($realtime > limit) begin
        fail("no response");
        words = '0;
        length = 0;
        return;
      end
    end
    words = response_words.pop_front();
    length = response_lengths.pop_front();
  endtask

  task automatic wait_reports(int count);
    realtime limit = $realtime + WAIT_LIMIT;
    while (reports_seen < count && $realtime < limit)
      @(posedge clk_ctl);
    if (reports_seen < count)
      fail($sformatf("%0d reports, %0d expected", reports_seen, count));
  endtask

  // ==========================================================================
  // Decoder port
  // ==========================================================================
  int  burst_beats [512];
  bit  burst_open [512];
  int  burst_terms [$];
  int  burst_lengths [$];
  bit  burst_errors [$];

  // Back-pressure: dec_ready is 1 with probability ready_share, and a hold
  // of hold_cycles starts once the watched terminal's burst has
  // hold_beats_left beats to go.
  real ready_share = 1.0;
  int  hold_left = 0;
  int  hold_terminal = -1;
  int  hold_beats_left = 0;
  int  hold_cycles = 0;
  int  burst_beats_due = 0;

  initial begin
    for (int i = 0; i < 512; i++) begin
      burst_beats[i] = 0;
      burst_open[i] = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    if (dec_valid && dec_ready) begin
      if (dec_first) begin
        if (burst_open[dec_term])
          fail($sformatf("terminal %0d: dec_first inside a burst", dec_term));
        burst_open[dec_term] = 1'b1;
        burst_beats[dec_term] = 0;
        if (dec_term == hold_terminal) begin
          hold_beats_left = draw(1, 4);
          hold_cycles = draw(3, 25);
        end
      end else if (!burst_open[dec_term]) begin
        fail($sformatf("terminal %0d: beat outside a burst", dec_term));
      end
      if (dec_error && !dec_last)
        fail($sformatf("terminal %0d: dec_error without dec_last", dec_term));
      burst_beats[dec_term]++;
      if (dec_term == hold_terminal && burst_beats[dec_term] == burst_beats_due - hold_beats_left)
        hold_left = hold_cycles;
      if (dec_last) begin
        burst_open[dec_term] = 1'b0;
        burst_terms.push_back(dec_term);
        burst_lengths.push_back(burst_beats[dec_term]);
        burst_errors.push_back(dec_error);
      end
    end
  end

  always @(negedge clk_core) begin
    if (hold_left > 0) begin
      dec_ready = 1'b0;
      hold_left--;
    end else begin
      dec_ready = (ready_share >= 1.0) || (uniform() < ready_share);
    end
  end

  // Finds and removes the burst of a terminal, the oldest first
  task automatic take_burst(int terminal, output int length, output bit error, output bit found);
    found = 1'b0;
    length = 0;
    error = 1'b0;
    for (int i = 0; i < burst_terms.size(); i++) begin
      if (burst_terms[i] == terminal) begin
        length = burst_lengths[i];
        error = burst_errors[i];
        found = 1'b1;
        burst_terms.delete(i);
        burst_lengths.delete(i);
        burst_errors.delete(i);
        return;
      end
    end
  endtask

  task automatic wait_burst(int terminal);
    realtime limit = $realtime + WAIT_LIMIT;
    bit      found = 1'b0;
    while (!found && $realtime < limit) begin
      @(posedge clk_core);
      for (int i = 0; i < burst_terms.size(); i++)
        if (burst_terms[i] == terminal)
          found = 1'b1;
    end
  endtask

  task automatic check_burst(int terminal, int length, string label);
    int beats;
    bit error;
    bit found;
    take_burst(terminal, beats, error, found);
    if (!found)
      fail($sformatf("%s: no output burst of terminal %0d", label, terminal));
    else if (error)
      fail($sformatf("%s: output burst of terminal %0d cut after %0d beats", label, terminal, beats));
    else if (beats != length / 2)
      fail($sformatf("%s: output burst of terminal %0d has %0d beats, %0d expected", label, terminal, beats,
                     length / 2));
  endtask

  // ==========================================================================
  // Samples
  // ==========================================================================
  // Both channels carry pseudo-random samples that repeat every
  // sample_period pairs, with a frame marker every frame_length pairs.
  int smp_count = 0;
  int frame_length = 6000;
  int sample_period = 1 << 20;

  function automatic logic [11:0] sample_value(int index, int part);
    logic [31:0] hash;
    hash = 32'(index * 4 + part) * 32'h9E37_79B1;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h85EB_CA6B;
    hash = hash ^ (hash >> 13);
    return 12'($signed(hash[10:0]) - 12'sd1024);
  endfunction

  task automatic play(int pairs);
    int index;
    for (int i = 0; i < pairs; i++) begin
      @(negedge clk_smp);
      index = smp_count % sample_period;
      smp_valid = 1'b1;
      smp_frame = (smp_count % frame_length == 0);
      smp_data = {sample_value(index, 3), sample_value(index, 2), sample_value(index, 1), sample_value(index, 0)};
      smp_count++;
    end
    @(negedge clk_smp);
    smp_valid = 1'b0;
    smp_frame = 1'b0;
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================
  task automatic power_on();
    #200.0;
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    rst_ctl_n = 1'b1;
    wait_ready();
  endtask

  task automatic wait_ready();
    realtime limit = $realtime + 5_000.0;
    @(posedge clk_ctl);
    while (ctl_in_ready !== 1'b1) begin
      @(posedge clk_ctl);
      if ($realtime > limit) begin
        $display("%s FAIL: ctl_in_ready stays 0", test_label);
        $finish;
      end
    end
  endtask

  // One-channel layout and estimator settings, zero trajectories
  task automatic configure(int frame, int offset, int spacing, int count, logic [31:0] pattern,
                           logic [15:0] carrier_channels);
    reg_write(FRAME_LEN, frame);
    reg_write(PILOT_OFFSET, offset);
    reg_write(PILOT_SPACING, spacing);
    reg_write(PILOT_COUNT, count);
    reg_write(PILOT_PATTERN, pattern);
    reg_write(RECIP_F, 32'd65536);
    reg_write(RECIP_R, 32'd16);
    reg_write(MAG_THRESHOLD, 32'h0);
    reg_write(CLAMP_F, 32'h7FFF_FFFF);
    reg_write(CLAMP_R, 32'h0007_FFFF);
    reg_write(DELAY_SCALE, 32'h0);
    reg_write(CARRIER_CHAN, {16'h0, carrier_channels});
  endtask

  // Plan entry i of bank 1
  task automatic plan_slot(int entry, int terminal, int carrier, int start, int length);
    plan_write(256 + 2 * entry, {3'b0, 4'(carrier), 9'(terminal), 16'(length)}, 32'(start));
  endtask

  task automatic plan_end(int entry);
    plan_write(256 + 2 * entry, 32'h8000_0000, 32'h0);
  endtask

  task automatic start_plan();
    reg_write(PLAN_COMMIT, 32'h1);
    reg_write(CTRL, 32'h1);
    drain();
    repeat (20) @(posedge clk_ctl);
  endtask

  // ==========================================================================
  // ctl_ready: no control word taken while the core is in reset
  // ==========================================================================
  localparam real FLUSH_MARGIN = 1_000.0;
  localparam int  CORE_RISE_LIMIT = 10;
  localparam int  CTL_RISE_LIMIT  = 12;

  // clk_ctl edges from a reset's release to the first edge that takes a word
  task automatic ready_rise(output int cycles);
    cycles = 0;
    do begin
      @(posedge clk_ctl);
      cycles++;
    end while (ctl_in_ready !== 1'b1 && cycles < 100);
  endtask

  task automatic check_rises(string reset, int low, int high, int limit);
    $display("ctl_ready: ctl_in_ready rises %0d to %0d clk_ctl cycles after %s rises (bound %0d)",
             low, high, reset, limit);
    if (high > limit)
      fail($sformatf("ctl_in_ready rose %0d clk_ctl cycles after %s, above the bound of %0d", high, reset, limit));
  endtask

  task automatic test_ctl_ready();
    int          resets = 20;
    int          answered = 0;
    int          lost_before = 0;
    int          lost_in_reset = 0;
    int          owed = 0;
    real         earliest = 0.0;
    int          next;
    bit          allowed;
    bit          in_reset;
    logic [159:0] words;
    int          length;
    int          answer [$];
    real         fall_at;
    int          cycles;
    int          core_low = 1000;
    int          core_high = 0;
    int          ctl_low = 1000;
    int          ctl_high = 0;

    void'($value$plusargs("resets=%d", resets));
    $display("ctl_ready: %0d core resets at random phases, REG_READ offered in every clk_ctl cycle, seed %0d",
             resets, seed);
    power_on();
    watch_resets = 1'b1;
    stream_reads = 1'b1;

    for (int round = 0; round < resets; round++) begin
      #(2_000.0 + 1_000.0 * uniform());
      rst_core_n = 1'b0;
      #((4.2 + 3.8 * uniform()) * CORE_PERIOD);
      rst_core_n = 1'b1;
      ready_rise(cycles);
      if (cycles < core_low) core_low = cycles;
      if (cycles > core_high) core_high = cycles;
    end
    #3_000.0;
    stream_reads = 1'b0;
    drain();
    #3_000.0;

    // Responses leave in request order, so each one answers the oldest
    // unanswered read of its address.
    for (int i = 0; i < read_times.size(); i++)
      answer.push_back(0);
    next = 0;
    while (response_words.size() > 0) begin
      words = response_words.pop_front();
      length = response_lengths.pop_front();
      if (length != 2 || words[31:28] != 4'h2) begin
        fail($sformatf("response of %0d words with header %08h to a REG_READ", length, words[31:0]));
        continue;
      end
      while (next < read_addresses.size() && read_addresses[next] != words[7:0])
        next++;
      if (next == read_addresses.size()) begin
        fail($sformatf("REG_DATA for register %02h answers no read", words[7:0]));
        break;
      end
      if (words[7:0] == 8'h00 && words[63:32] != 32'h0DCD_0100 + LANES)
        fail($sformatf("ID read %08h", words[63:32]));
      answer[next] = 1;
      answered++;
      next++;
    end

    // A read taken shortly before a reset can be flushed with the
    // crossing. Every other read is owed its response.
    for (int i = 0; i < read_times.size(); i++) begin
      if (answer[i])
        continue;
      allowed = 1'b0;
      in_reset = 1'b0;
      for (int r = 0; r < fall_times.size(); r++) begin
        fall_at = fall_times[r];
        if (read_times[i] >= fall_at - FLUSH_MARGIN && read_times[i] < fall_at) begin
          allowed = 1'b1;
          if (fall_at - read_times[i] > earliest)
            earliest = fall_at - read_times[i];
        end
        if (r < exit_times.size() && read_times[i] >= fall_at && read_times[i] <= exit_times[r])
          in_reset = 1'b1;
      end
      if (in_reset) begin
        lost_in_reset++;
      end else if (allowed) begin
        lost_before++;
      end else begin
        owed++;
        fail($sformatf("REG_READ of register %02h taken at %0.1f ns was never answered", read_addresses[i],
                       read_times[i]));
      end
    end

    $display("ctl_ready: %0d reads taken, %0d answered, %0d lost in the flush of the %0d ns before a reset (earliest %0.1f ns before)",
             read_times.size(), answered, lost_before, int'(FLUSH_MARGIN), earliest);
    $display("ctl_ready: %0d words taken while the core was in reset, %0d of those reads unanswered; %0d owed reads lost",
             taken_in_reset, lost_in_reset, owed);
    if (fall_times.size() != resets || exit_times.size() != resets)
      fail($sformatf("%0d resets seen, %0d left, %0d made", fall_times.size(), exit_times.size(), resets));
    if (answered < 20 * resets)
      fail($sformatf("only %0d reads answered", answered));

    // Control resets without traffic
    watch_resets = 1'b0;
    for (int round = 0; round < resets; round++) begin
      #(500.0 + 100.0 * uniform());
      rst_ctl_n = 1'b0;
      #((4.2 + 3.8 * uniform()) * 2.0 * CTL_HALF);
      rst_ctl_n = 1'b1;
      ready_rise(cycles);
      if (cycles < ctl_low) ctl_low = cycles;
      if (cycles > ctl_high) ctl_high = cycles;
    end
    check_rises("rst_core_n", core_low, core_high, CORE_RISE_LIMIT);
    check_rises("rst_ctl_n", ctl_low, ctl_high, CTL_RISE_LIMIT);
  endtask

  // ==========================================================================
  // lane_pick: a slot claimed by an idle lane of the other channel is served
  // ==========================================================================
  localparam int TERM_X = 36;
  localparam int TERM_Y = 409;
  localparam int TERM_Z = 122;

  task automatic check_slot_reports(int count, string label);
    logic [159:0] words;
    int           status;
    wait_reports(count);
    while (report_words.size() > 0) begin
      words = report_words.pop_front();
      status = words[27:24];
      if (status != WRITTEN && status != WRITTEN_CLAMPED)
        fail($sformatf("%s: slot of terminal %0d at start %0d of frame %0d reported %s", label, words[8:0],
                       words[51:32], words[63:52], status_name(status)));
    end
  endtask

  task automatic test_lane_pick();
    string plan = "hop";
    int    frames = 6;
    int    slots;

    void'($value$plusargs("plan=%s", plan));
    void'($value$plusargs("frames=%d", frames));
    power_on();
    frame_length = 6000;
    traj_write(TERM_X, '0);
    traj_write(TERM_Y, '0);

    if (plan == "hop") begin
      // X and Y swap channels from slot to slot, back to back, with every
      // burst's last pilot block at its end
      $display("lane_pick: %0d lanes, terminals %0d and %0d in slots of 406 at 300, 706, 1112 and 1518, %0d frames",
               LANES, TERM_X, TERM_Y, frames + 1);
      configure(6000, 326, 32, 3, 32'h1B4E_93C6, 16'h0002);
      for (int h = 0; h < 4; h++) begin
        plan_slot(2 * h, TERM_X, h % 2, 300 + 406 * h, 406);
        plan_slot(2 * h + 1, TERM_Y, 1 - h % 2, 300 + 406 * h, 406);
      end
      plan_end(8);
      start_plan();
      ready_share = 0.85;
      hold_terminal = TERM_X;
      burst_beats_due = 203;
      play(6000 * frames + 2400);
      slots = 8 * (frames + 1);
      check_slot_reports(slots, "hop");
      repeat (200) @(posedge clk_core);
      for (int i = 0; i < slots / 2; i++) begin
        check_burst(TERM_X, 406, "hop");
        check_burst(TERM_Y, 406, "hop");
      end
    end else if (plan == "spread") begin
      // Y's slot waits in lane 1's shadow for Y's first sample, 400 samples
      // late, so lane 1 cannot take Z's slot before Z's first sample has
      // left its window. That sample arrives just after Z's set-up claims
      // idle lane 0, which must then record channel 1 from the claim.
      $display("lane_pick: %0d lanes, channel 1 slots at 300 (%0d, 400, delay 0), 700 (%0d, 64, delay 400) and 764 (%0d, 200, delay -252), %0d frames",
               LANES, TERM_X, TERM_Y, TERM_Z, frames + 1);
      traj_write(TERM_Y, {96'h0, 32'(400 * 65536)});
      traj_write(TERM_Z, {96'h0, 32'(-252 * 65536)});
      configure(6000, 16, 16, 2, 32'h1B4E_93C6, 16'h0002);
      plan_slot(0, TERM_X, 1, 300, 400);
      plan_slot(1, TERM_Y, 1, 700, 64);
      plan_slot(2, TERM_Z, 1, 764, 200);
      plan_end(3);
      start_plan();
      play(6000 * frames + 1600);
      slots = 3 * (frames + 1);
      check_slot_reports(slots, "spread");
      repeat (200) @(posedge clk_core);
      for (int i = 0; i <= frames; i++) begin
        check_burst(TERM_X, 400, "spread");
        check_burst(TERM_Y, 64, "spread");
        check_burst(TERM_Z, 200, "spread");
      end
    end else begin
      // Slot S of X on channel 1 is set up while lane 1 holds Q in its
      // shadow set, and its read waits for the write-back of X's slot P,
      // which ends at S's start. P, Q and S overlap on one channel, which
      // the plan rules do not allow a controller; the case is kept because
      // it meets the fault in every run, where the legal hop plan depends
      // on the seed.
      $display("lane_pick: %0d lanes, channel 1 slots P (%0d at 300), Q (%0d at 580), S (%0d at 600), 300 samples each",
               LANES, TERM_X, TERM_Y, TERM_X);
      configure(6000, 268, 16, 2, 32'h1B4E_93C6, 16'h0002);
      plan_slot(0, TERM_X, 1, 300, 300);
      plan_slot(1, TERM_Y, 1, 580, 300);
      plan_slot(2, TERM_X, 1, 600, 300);
      plan_end(3);
      start_plan();
      play(2400);
      slots = 3;
      check_slot_reports(slots, "overlap");
      repeat (200) @(posedge clk_core);
      check_burst(TERM_X, 300, "overlap P");
      check_burst(TERM_Y, 300, "overlap Q");
      check_burst(TERM_X, 300, "overlap S");
    end
    if (reports_seen != slots)
      fail($sformatf("%0d reports, %0d expected", reports_seen, slots));
    if (burst_terms.size() != 0)
      fail($sformatf("%0d output bursts more than slots", burst_terms.size()));
    $display("lane_pick: %0d slots, %0d reports", slots, reports_seen);
  endtask

  // ==========================================================================
  // plan_tear: a write cut by a core reset is written whole or not at all
  // ==========================================================================
  task automatic read_entry(bit plan, int address, output logic [127:0] entry);
    logic [159:0] words;
    int           length;
    if (plan)
      packet(1, {4'h4, 19'h0, 9'(address)});
    else
      packet(1, {4'h6, 19'h0, 9'(address)});
    wait_response(words, length);
    if (plan && (length != 3 || words[31:28] != 4'h4 || words[8:0] != 9'(address)))
      fail($sformatf("PLAN_READ of %0d answered by %0d words, header %08h", address, length, words[31:0]));
    if (!plan && (length != 5 || words[31:28] != 4'h6 || words[8:0] != 9'(address)))
      fail($sformatf("TRAJ_READ of %0d answered by %0d words, header %08h", address, length, words[31:0]));
    entry = words[159:32];
  endtask

  function automatic logic [127:0] random_entry(bit plan);
    logic [127:0] entry;
    for (int i = 0; i < 4; i++)
      entry[32*i +: 32] = $random(seed);
    if (plan)
      entry[127:64] = '0;
    return entry;
  endfunction

  task automatic test_plan_tear();
    int           plan_tries = 120;
    int           traj_tries = 40;
    int           tries;
    int           address;
    int           taken;
    int           kept_old = 0;
    int           took_new = 0;
    int           torn = 0;
    bit           plan;
    logic [127:0] old_entry;
    logic [127:0] new_entry;
    logic [127:0] seen;
    real          delay;
    real          low;
    string        name;

    void'($value$plusargs("tries=%d", plan_tries));
    tries = plan_tries + traj_tries;
    $display("plan_tear: %0d PLAN_WRITE and %0d TRAJ_WRITE packets, each cut by a core reset within 120 ns of its last word",
             plan_tries, traj_tries);
    power_on();

    for (int attempt = 0; attempt < tries; attempt++) begin
      plan = attempt < plan_tries;
      name = plan ? "PLAN_WRITE" : "TRAJ_WRITE";
      address = plan ? 256 + 2 * draw(0, 127) : draw(0, 511);

      // Known old entry, read back
      old_entry = random_entry(plan);
      if (plan) begin
        plan_write(address, old_entry[31:0], old_entry[63:32]);
      end else begin
        traj_write(address, old_entry);
      end
      read_entry(plan, address, seen);
      if (seen != old_entry) begin
        fail($sformatf("%s to %0d without a reset reads back %032h, %032h written", name, address, seen,
                       old_entry));
        continue;
      end

      // New entry, reset falling a stratified random time after its last word
      new_entry = random_entry(plan);
      if (plan) begin
        taken = ctl_taken_count + 3;
        plan_write(address, new_entry[31:0], new_entry[63:32]);
        delay = (real'(attempt) + uniform()) * 120.0 / real'(plan_tries);
      end else begin
        taken = ctl_taken_count + 5;
        traj_write(address, new_entry);
        delay = (real'(attempt - plan_tries) + uniform()) * 120.0 / real'(traj_tries);
      end
      wait (ctl_taken_count >= taken);
      #(delay);
      low = (4.0 + 4.0 * uniform()) * CORE_PERIOD + 0.5;
      rst_core_n = 1'b0;
      #(low);
      rst_core_n = 1'b1;
      wait_ready();

      read_entry(plan, address, seen);
      if (seen == old_entry) begin
        kept_old++;
      end else if (seen == new_entry) begin
        took_new++;
      end else begin
        torn++;
        if (plan)
          fail($sformatf("%s to %0d cut %0.1f ns after its last word reads %08h %08h, neither the old %08h %08h nor the new %08h %08h",
                         name, address, delay, seen[31:0], seen[63:32], old_entry[31:0], old_entry[63:32],
                         new_entry[31:0], new_entry[63:32]));
        else
          fail($sformatf("%s to %0d cut %0.1f ns after its last word reads %032h, neither the old %032h nor the new %032h",
                         name, address, delay, seen, old_entry, new_entry));
      end
    end
    $display("plan_tear: %0d tries, %0d kept the old entry, %0d took the new one, %0d torn", tries, kept_old,
             took_new, torn);
    if (kept_old == 0 || took_new == 0)
      fail("the resets did not fall on both sides of the write");
  endtask

  // ==========================================================================
  // pilot_symbol: a burst after a misfit burst correlates from symbol 0
  // ==========================================================================
  task automatic test_pilot_symbol();
    int           count = 4;
    int           last_block;
    int           cut_symbol;
    int           misfit_length;
    int           full_length;
    logic [31:0]  pattern;
    logic [159:0] words;
    logic [159:0] by_terminal [5];
    bit           seen [5];

    void'($value$plusargs("pilot_count=%d", count));
    pattern = $random(seed);
    last_block = 32 * (count - 1);
    full_length = last_block + 16;

    // M stops inside its last pilot block, before the first symbol that
    // differs from symbol 0.
    cut_symbol = 0;
    for (int j = 14; j >= 2; j -= 2)
      if (pattern[2*j +: 2] != pattern[1:0])
        cut_symbol = j;
    if (cut_symbol == 0) begin
      pattern[5:4] = ~pattern[1:0];
      cut_symbol = 2;
    end
    misfit_length = last_block + cut_symbol;
    $display("pilot_symbol: PILOT_OFFSET 0, PILOT_SPACING 32, PILOT_COUNT %0d, PILOT_PATTERN %08h", count,
             pattern);
    $display("pilot_symbol: M (1) ends after symbol %0d of its last block (%0d samples), W (3) has %0d; B (2) and B' (4) of 800 follow",
             cut_symbol - 1, misfit_length, full_length);

    power_on();
    frame_length = 6000;
    sample_period = 2000;
    configure(6000, 0, 32, count, pattern, 16'h0000);
    for (int terminal = 1; terminal <= 4; terminal++)
      traj_write(terminal, '0);
    plan_slot(0, 1, 0, 1000, misfit_length);
    plan_slot(1, 2, 0, 1400, 800);
    plan_slot(2, 3, 0, 3000, full_length);
    plan_slot(3, 4, 0, 3400, 800);
    plan_end(4);
    start_plan();
    play(4600);
    wait_reports(4);
    repeat (200) @(posedge clk_core);

    for (int i = 0; i < 5; i++)
      seen[i] = 1'b0;
    while (report_words.size() > 0) begin
      words = report_words.pop_front();
      if (words[8:0] < 1 || words[8:0] > 4 || seen[words[8:0]]) begin
        fail($sformatf("unexpected report for terminal %0d", words[8:0]));
        continue;
      end
      seen[words[8:0]] = 1'b1;
      by_terminal[words[8:0]] = words;
      $display("pilot_symbol: terminal %0d reported %s, df %0d, dr %0d", words[8:0], status_name(words[27:24]),
               $signed(words[95:64]), $signed(words[127:96]));
    end
    if (!(seen[1] && seen[2] && seen[3] && seen[4])) begin
      fail("a burst was not reported");
      return;
    end
    if (by_terminal[1][27:24] != BROKEN)
      fail($sformatf("misfit burst M reported %s, BROKEN expected", status_name(by_terminal[1][27:24])));
    for (int terminal = 2; terminal <= 4; terminal++)
      if (by_terminal[terminal][27:24] != WRITTEN && by_terminal[terminal][27:24] != WRITTEN_CLAMPED)
        fail($sformatf("terminal %0d reported %s", terminal, status_name(by_terminal[terminal][27:24])));
    if (by_terminal[2][127:64] != by_terminal[4][127:64])
      fail($sformatf("burst B with PILOT_COUNT %0d after the misfit burst: df %0d dr %0d; after a well-formed burst: df %0d dr %0d",
                     count, $signed(by_terminal[2][95:64]), $signed(by_terminal[2][127:96]),
                     $signed(by_terminal[4][95:64]), $signed(by_terminal[4][127:96])));
    check_burst(2, 800, "B");
    check_burst(3, full_length, "W");
    check_burst(4, 800, "B'");
  endtask

  // ==========================================================================
  // last_pilot: the latency assertion follows the effective pilot layout
  // ==========================================================================
  localparam int LAYOUTS      = 21;
  localparam int LAYOUT_SPACE = 1500;
  localparam int LAYOUT_FIRST = 1000;
  localparam int LAYOUT_BURST = 400;

  int checks_made = 0;
  int checks_late = 0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    always @(posedge clk_core) begin
      if (dut.g_lane[lane].u_corr_lane.check_made) begin
        checks_made++;
        if (dut.g_lane[lane].u_corr_lane.check_latency > 16'd26) begin
          checks_late++;
          fail($sformatf("corr_lane %0d: write-back checked at %0d cycles from the last pilot read", lane,
                         dut.g_lane[lane].u_corr_lane.check_latency));
        end
      end
    end
  end

  task automatic layout(int index, output int offset, output int spacing, output int count);
    if (index == 0) begin
      offset = 40;
      spacing = 64;
      count = 1;
    end else if (index <= 16) begin
      offset = 40;
      spacing = index - 1;
      count = 4;
    end else if (index == 17) begin
      offset = 100;
      spacing = 32;
      count = 0;
    end else if (index == 18) begin
      offset = 8;
      spacing = 64;
      count = 0;
    end else if (index == 19) begin
      offset = 20;
      spacing = 16;
      count = 12;
    end else begin
      offset = 40;
      spacing = 32;
      count = 4;
    end
  endtask

  task automatic test_last_pilot();
    int           offset;
    int           spacing;
    int           count;
    int           checks_before;
    logic [159:0] words;
    int           status;

    $display("last_pilot: %0d layouts, one burst of %0d samples each, one at a time", LAYOUTS, LAYOUT_BURST);
    power_on();
    frame_length = LAYOUT_FIRST + LAYOUTS * LAYOUT_SPACE + 1000;
    layout(0, offset, spacing, count);
    configure(frame_length, offset, spacing, count, 32'h6C1E_27B4, 16'h0000);
    for (int i = 0; i < LAYOUTS; i++) begin
      traj_write(i + 1, '0);
      plan_slot(i, i + 1, 0, LAYOUT_FIRST + i * LAYOUT_SPACE, LAYOUT_BURST);
    end
    plan_end(LAYOUTS);
    start_plan();

    fork
      play(frame_length - 500);
      begin
        for (int i = 0; i < LAYOUTS; i++) begin
          layout(i, offset, spacing, count);
          if (i > 0) begin
            reg_write(PILOT_OFFSET, offset);
            reg_write(PILOT_SPACING, spacing);
            reg_write(PILOT_COUNT, count);
            drain();
          end
          checks_before = checks_made;
          wait_reports(i + 1);
          if (report_words.size() == 0)
            break;
          words = report_words.pop_front();
          status = words[27:24];
          repeat (20) @(posedge clk_core);
          $display("last_pilot: PILOT_OFFSET %0d, PILOT_SPACING %0d, PILOT_COUNT %0d: %s, latency checks %0d", offset,
                   spacing, count, status_name(status), checks_made - checks_before);
          if (words[8:0] != 9'(i + 1) || words[51:32] != 20'(LAYOUT_FIRST + i * LAYOUT_SPACE))
            fail($sformatf("report for terminal %0d at %0d, %0d at %0d expected", words[8:0], words[51:32], i + 1,
                           LAYOUT_FIRST + i * LAYOUT_SPACE));
          if (status != WRITTEN && status != WRITTEN_CLAMPED)
            fail($sformatf("layout %0d/%0d/%0d: burst reported %s", offset, spacing, count, status_name(status)));
          if (checks_made - checks_before != 1)
            fail($sformatf("layout %0d/%0d/%0d: %0d latency checks of the write-back, 1 expected", offset, spacing,
                           count, checks_made - checks_before));
          wait_burst(i + 1);
          check_burst(i + 1, LAYOUT_BURST, $sformatf("layout %0d/%0d/%0d", offset, spacing, count));
        end
      end
    join
    $display("last_pilot: %0d write-backs checked, %0d above 26 cycles", checks_made, checks_late);
  endtask

  // ==========================================================================
  // early_samples: a burst whose first samples precede its set-up is served
  // ==========================================================================
  localparam int TERM_P = 17;
  localparam int TERM_Q = 230;
  localparam int TERM_R = 501;

  task automatic reg_read(logic [7:0] address, output logic [31:0] value);
    logic [159:0] words;
    int           length;
    packet(1, {4'h2, 20'h0, address});
    wait_response(words, length);
    if (length != 2 || words[31:28] != 4'h2 || words[7:0] != address)
      fail($sformatf("REG_READ of %02h answered by %0d words, header %08h", address, length, words[31:0]));
    value = words[63:32];
  endtask

  task automatic test_early_samples();
    int           frames = 2;
    int           first_seed = seed;
    int           offset;
    int           late_delay;
    logic [31:0]  pattern;
    string        names [3];
    int           terminals [3];
    int           starts [3];
    int           lengths [3];
    int           delays [3];
    int           carriers [3];
    int           reported [3];
    int           slot;
    int           status;
    logic [31:0]  value;
    logic [159:0] words;

    names[0] = "A";
    names[1] = "A2";
    names[2] = "B";
    terminals[0] = TERM_P;
    terminals[1] = TERM_Q;
    terminals[2] = TERM_R;
    starts[0] = 1000;
    starts[1] = 1900;
    starts[2] = 1964;
    lengths[0] = 900;
    lengths[1] = 64;
    lengths[2] = 400;

    // Delays in 2^-16 samples, R far enough ahead that B's first samples
    // arrive before its set-up window opens at 1700
    void'($value$plusargs("frames=%d", frames));
    offset = draw(0, 16);
    pattern = $random(seed);
    delays[0] = draw(0, 20 << 16);
    delays[1] = draw(0, 20 << 16);
    delays[2] = -draw(300 << 16, 460 << 16);
    if ($value$plusargs("delay_r=%d", late_delay))
      delays[2] = late_delay * 65536;
    for (int i = 0; i < 3; i++) begin
      carriers[i] = draw(8, 15);
      reported[i] = 0;
    end
    $display("early_samples: %0d lanes, channel 1 slots A (%0d at 1000, 900), A2 (%0d at 1900, 64), B (%0d at 1964, 400), %0d frames",
             LANES, TERM_P, TERM_Q, TERM_R, frames);
    $display("early_samples: delays %0.3f, %0.3f and %0.3f samples, carriers %0d, %0d and %0d, PILOT_OFFSET %0d, seed %0d",
             real'(delays[0]) / 65536.0, real'(delays[1]) / 65536.0, real'(delays[2]) / 65536.0, carriers[0],
             carriers[1], carriers[2], offset, first_seed);

    power_on();
    frame_length = 6000;
    configure(6000, offset, 16, 2, pattern, 16'hFF00);
    for (int i = 0; i < 3; i++) begin
      traj_write(terminals[i], {96'h0, 32'(delays[i])});
      plan_slot(i, terminals[i], carriers[i], starts[i], lengths[i]);
    end
    plan_end(3);
    start_plan();
    play(6000 * (frames - 1) + 2600);
    wait_reports(3 * frames);
    repeat (200) @(posedge clk_core);

    // Reports, one a slot and frame
    while (report_words.size() > 0) begin
      words = report_words.pop_front();
      status = words[27:24];
      slot = -1;
      for (int i = 0; i < 3; i++)
        if (words[8:0] == 9'(terminals[i]) && words[51:32] == 20'(starts[i]))
          slot = i;
      if (slot < 0) begin
        fail($sformatf("early: report for terminal %0d at start %0d matches no slot", words[8:0], words[51:32]));
        continue;
      end
      if (words[63:52] != 12'(reported[slot]))
        fail($sformatf("early: slot %s reported for frame %0d, frame %0d expected", names[slot], words[63:52],
                       reported[slot]));
      reported[slot]++;
      if (status != WRITTEN && status != WRITTEN_CLAMPED)
        fail($sformatf("early: slot %s of terminal %0d at start %0d of frame %0d reported %s", names[slot],
                       words[8:0], words[51:32], words[63:52], status_name(status)));
      if (slot == 2)
        $display("early_samples: B of frame %0d reported %s by lane %0d", words[63:52], status_name(status),
                 words[23:20]);
    end
    for (int i = 0; i < 3; i++)
      if (reported[i] != frames)
        fail($sformatf("early: slot %s reported %0d times in %0d frames", names[i], reported[i], frames));

    // Output bursts
    for (int frame = 0; frame < frames; frame++)
      for (int i = 0; i < 3; i++)
        check_burst(terminals[i], lengths[i], $sformatf("early %s (%0d of %0d)", names[i], frame + 1, frames));
    if (burst_terms.size() != 0)
      fail($sformatf("%0d output bursts more than slots", burst_terms.size()));

    // Counters
    reg_read(CNT_BURSTS, value);
    if (value != 32'(3 * frames))
      fail($sformatf("early: CNT_BURSTS %0d, %0d expected", value, 3 * frames));
    reg_read(CNT_BROKEN, value);
    if (value != 0)
      fail($sformatf("early: CNT_BROKEN %0d", value));
    reg_read(CNT_MISSED, value);
    if (value != 0)
      fail($sformatf("early: CNT_MISSED %0d", value));
    reg_read(CNT_REPORT_DROP, value);
    if (value != 0)
      fail($sformatf("early: CNT_REPORT_DROP %0d", value));
  endtask

  // ==========================================================================
  // old_channel, held_return, own_lane: both channels served while a slot
  // waits for its lane
  // ==========================================================================
  localparam int TERM_U = 344;

  // In held_return B is Q's second slot, so B's table read waits for A2's
  // hold until A2's write-back at about 1970, and only then is the lane that
  // B claimed found not to fit. The delays of R and U are drawn as leads on
  // their slots, in samples between the bounds given.
  task automatic test_old_channel(string name, bit held, int r_ahead_low = 300, int r_ahead_high = 460,
                                  int u_ahead_low = 140, int u_ahead_high = 400);
    int           frames = 2;
    int           first_seed = seed;
    int           swap = 0;
    int           offset;
    int           pinned;
    logic [31:0]  pattern;
    logic [15:0]  carrier_channels;
    string        names [4];
    int           terminals [4];
    int           starts [4];
    int           lengths [4];
    int           delays [4];
    int           carriers [4];
    int           reported [4];
    int           slot;
    int           status;
    logic [31:0]  value;
    logic [159:0] words;

    names[0] = "A";
    names[1] = "A2";
    names[2] = "B";
    names[3] = "C";
    terminals[0] = TERM_P;
    terminals[1] = TERM_Q;
    terminals[2] = held ? TERM_Q : TERM_R;
    terminals[3] = TERM_U;
    starts[0] = 1000;
    starts[1] = 1900;
    starts[2] = 1964;
    lengths[0] = 900;
    lengths[1] = 64;
    lengths[2] = 400;
    lengths[3] = 400;

    // Dump of C unless another terminal is named
    if (dump_term < 0)
      dump_term = TERM_U;

    // B is set up while A2 fills the shadow set of the lane of its channel.
    // C's first sample arrives between 1580 and 1880, before B has a lane
    // and so before C can be set up, and only a lane that recorded C's
    // channel all along still holds it. In own_lane it can arrive as late as
    // 1990, and B's first sample is still in the window of the lane of its
    // channel when A ends there at about 1930, so that lane can take B and
    // leave the other lane on C's channel.
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("swap=%d", swap));
    offset = draw(0, 16);
    pattern = $random(seed);
    delays[0] = draw(0, 20 << 16);
    delays[1] = held ? -draw(300 << 16, 420 << 16) : draw(0, 20 << 16);

    // The leads are drawn from 0 and offset by their low bounds, because
    // draw zero-extends a negative low bound and then spans all of int.
    delays[2] = -(r_ahead_low << 16) - draw(0, (r_ahead_high - r_ahead_low) << 16);
    delays[3] = -(u_ahead_low << 16) - draw(0, (u_ahead_high - u_ahead_low) << 16);
    starts[3] = draw(1980, 2020);
    for (int i = 0; i < 4; i++) begin
      carriers[i] = i < 3 ? draw(8, 15) : draw(0, 7);
      reported[i] = 0;
    end

    // Pinned values
    if ($value$plusargs("delay_p=%d", pinned))
      delays[0] = pinned * 65536;
    if ($value$plusargs("delay_q=%d", pinned))
      delays[1] = pinned * 65536;
    if ($value$plusargs("delay_r=%d", pinned))
      delays[2] = pinned * 65536;
    if ($value$plusargs("delay_u=%d", pinned))
      delays[3] = pinned * 65536;
    if ($value$plusargs("start_c=%d", pinned))
      starts[3] = pinned;
    if (held)
      delays[2] = delays[1];

    // Carrier channels, exchanged by swap
    carrier_channels = swap ? 16'h00FF : 16'hFF00;
    $display("%s: %0d lanes, CARRIER_CHAN %04h, channel %0d slots A (%0d at 1000, 900), A2 (%0d at 1900, 64), B (%0d at 1964, 400), channel %0d slot C (%0d at %0d, 400), %0d frames",
             name, LANES, carrier_channels, swap ? 0 : 1, TERM_P, TERM_Q, terminals[2], swap ? 1 : 0, TERM_U,
             starts[3], frames);
    $display("%s: delays %0.3f, %0.3f, %0.3f and %0.3f samples, C's first sample at %0.3f, carriers %0d, %0d, %0d and %0d, PILOT_OFFSET %0d, seed %0d",
             name, real'(delays[0]) / 65536.0, real'(delays[1]) / 65536.0, real'(delays[2]) / 65536.0,
             real'(delays[3]) / 65536.0, starts[3] + real'(delays[3]) / 65536.0, carriers[0], carriers[1],
             carriers[2], carriers[3], offset, first_seed);

    power_on();
    frame_length = 6000;
    configure(6000, offset, 16, 2, pattern, carrier_channels);
    for (int i = 0; i < 4; i++) begin
      traj_write(terminals[i], {96'h0, 32'(delays[i])});
      plan_slot(i, terminals[i], carriers[i], starts[i], lengths[i]);
    end
    plan_end(4);
    start_plan();
    play(6000 * (frames - 1) + 2600);
    wait_reports(4 * frames);
    repeat (200) @(posedge clk_core);

    // Reports, one a slot and frame
    while (report_words.size() > 0) begin
      words = report_words.pop_front();
      status = words[27:24];
      slot = -1;
      for (int i = 0; i < 4; i++)
        if (words[8:0] == 9'(terminals[i]) && words[51:32] == 20'(starts[i]))
          slot = i;
      if (slot < 0) begin
        fail($sformatf("%s: report for terminal %0d at start %0d matches no slot", name, words[8:0],
                       words[51:32]));
        continue;
      end
      if (words[63:52] != 12'(reported[slot]))
        fail($sformatf("%s: slot %s reported for frame %0d, frame %0d expected", name, names[slot],
                       words[63:52], reported[slot]));
      reported[slot]++;
      if (status != WRITTEN && status != WRITTEN_CLAMPED)
        fail($sformatf("%s: slot %s of terminal %0d at start %0d of frame %0d reported %s by lane %0d", name,
                       names[slot], words[8:0], words[51:32], words[63:52], status_name(status), words[23:20]));
      if (slot >= 2)
        $display("%s: %s of frame %0d reported %s by lane %0d", name, names[slot], words[63:52],
                 status_name(status), words[23:20]);
    end
    for (int i = 0; i < 4; i++)
      if (reported[i] != frames)
        fail($sformatf("%s: slot %s reported %0d times in %0d frames", name, names[i], reported[i], frames));

    // Output bursts
    for (int frame = 0; frame < frames; frame++)
      for (int i = 0; i < 4; i++)
        check_burst(terminals[i], lengths[i], $sformatf("%s %s (%0d of %0d)", name, names[i], frame + 1, frames));
    if (burst_terms.size() != 0)
      fail($sformatf("%0d output bursts more than slots", burst_terms.size()));

    // Counters
    reg_read(CNT_BURSTS, value);
    if (value != 32'(4 * frames))
      fail($sformatf("%s: CNT_BURSTS %0d, %0d expected", name, value, 4 * frames));
    reg_read(CNT_BROKEN, value);
    if (value != 0)
      fail($sformatf("%s: CNT_BROKEN %0d", name, value));
    reg_read(CNT_MISSED, value);
    if (value != 0)
      fail($sformatf("%s: CNT_MISSED %0d", name, value));
    reg_read(CNT_REPORT_DROP, value);
    if (value != 0)
      fail($sformatf("%s: CNT_REPORT_DROP %0d", name, value));
  endtask

  // ==========================================================================
  // hold_move: a hold passed to another lane keeps its terminal and cancel
  // ==========================================================================
  localparam int TERM_IDLE = 0;

  // Moves are counted inside the block only to show that the run made one.
  int moves_seen = 0;

  always @(posedge clk_core) begin
    if (dut.ev_move === 1'b1)
      moves_seen++;
  end

  // Entry after a written correction: F' = F + df - ((dr * Tm) >>> 20),
  // F_rate' = F_rate + dr, modulo 2^32
  function automatic logic [127:0] corrected(logic [127:0] entry, logic [31:0] df, logic [31:0] dr,
                                             logic [31:0] tm);
    longint      product;
    logic [31:0] freq;
    logic [31:0] rate;
    product = longint'($signed(dr)) * longint'({32'h0, tm});
    freq = entry[95:64] + df - 32'(product >>> 20);
    rate = entry[127:96] + dr;
    return {rate, freq, entry[63:0]};
  endfunction

  function automatic logic [127:0] random_doppler(logic [31:0] delay);
    logic [31:0] freq;
    logic [31:0] rate;
    freq = 32'(draw(-(1 << 24), 1 << 24));
    rate = 32'(draw(-(1 << 16), 1 << 16));
    return {rate, freq, 32'h0, delay};
  endfunction

  task automatic test_hold_move();
    int           first_seed = seed;
    int           cancel_at = 0;
    int           offset;
    int           spacing = 16;
    int           count = 3;
    int           pinned;
    logic [31:0]  pattern;
    logic [31:0]  tm;
    logic [31:0]  ts;
    string        names [4];
    int           terminals [4];
    int           starts [4];
    int           lengths [4];
    int           delays [4];
    int           carriers [4];
    int           reported [4];
    int           expected_status [4];
    logic [127:0] expected [4];
    logic [127:0] seen;
    logic [127:0] reseed;
    int           slot;
    int           status;
    bit           unchanged = 1'b0;
    logic [31:0]  value;
    logic [159:0] words;

    // Slots of early_samples, and a terminal that no slot names. Only B
    // moves, from the idle lane of channel 0 to the lane of channel 1.
    names[0] = "A";
    names[1] = "A2";
    names[2] = "B";
    names[3] = "idle";
    terminals[0] = TERM_P;
    terminals[1] = TERM_Q;
    terminals[2] = TERM_R;
    terminals[3] = TERM_IDLE;
    starts[0] = 1000;
    starts[1] = 1900;
    starts[2] = 1964;
    lengths[0] = 900;
    lengths[1] = 64;
    lengths[2] = 400;

    void'($value$plusargs("cancel_at=%d", cancel_at));
    offset = draw(0, 16);
    pattern = $random(seed);
    delays[0] = draw(0, 20 << 16);
    delays[1] = draw(0, 20 << 16);
    delays[2] = -draw(300 << 16, 460 << 16);
    delays[3] = 0;
    if ($value$plusargs("delay_r=%d", pinned))
      delays[2] = pinned * 65536;
    for (int i = 0; i < 4; i++) begin
      carriers[i] = draw(8, 15);
      reported[i] = 0;
      expected[i] = random_doppler(delays[i]);
      expected_status[i] = WRITTEN;
    end
    reseed = random_doppler(delays[2]);
    if (cancel_at)
      expected_status[2] = CANCELLED;

    $display("hold_move: %0d lanes, channel 1 slots A (%0d at 1000, 900), A2 (%0d at 1900, 64), B (%0d at 1964, 400), terminal %0d in no slot",
             LANES, TERM_P, TERM_Q, TERM_R, TERM_IDLE);
    $display("hold_move: delays %0.3f, %0.3f and %0.3f samples, PILOT_OFFSET %0d, seed %0d",
             real'(delays[0]) / 65536.0, real'(delays[1]) / 65536.0, real'(delays[2]) / 65536.0, offset, first_seed);
    if (cancel_at)
      $display("hold_move: TRAJ_WRITE to B's terminal at sample %0d", cancel_at);

    power_on();
    frame_length = 6000;
    configure(6000, offset, spacing, count, pattern, 16'hFF00);
    for (int i = 0; i < 4; i++)
      traj_write(terminals[i], expected[i]);
    for (int i = 0; i < 3; i++)
      plan_slot(i, terminals[i], carriers[i], starts[i], lengths[i]);
    plan_end(3);
    start_plan();

    // B's hold is taken when its set-up window opens at 1700 and is held
    // until its write-back, which comes after A2 ends in the lane of
    // channel 1 at about 1970. That lane takes B when A ends, at about
    // 1930, so a seed written at 1800 meets the hold in the claimed lane
    // and one written at 1960 meets it in the lane that took it.
    fork
      play(2600);
      if (cancel_at) begin
        wait (smp_count >= cancel_at);
        traj_write(TERM_R, reseed);
      end
    join
    wait_reports(3);
    repeat (200) @(posedge clk_core);
    if (cancel_at)
      expected[2] = reseed;

    // Reports, and the entry each written correction makes
    while (report_words.size() > 0) begin
      words = report_words.pop_front();
      status = words[27:24];
      slot = -1;
      for (int i = 0; i < 3; i++)
        if (words[8:0] == 9'(terminals[i]) && words[51:32] == 20'(starts[i]))
          slot = i;
      if (slot < 0) begin
        fail($sformatf("hold_move: report for terminal %0d at start %0d matches no slot", words[8:0], words[51:32]));
        continue;
      end
      reported[slot]++;
      $display("hold_move: %s reported %s by lane %0d, df %0d, dr %0d", names[slot], status_name(status),
               words[23:20], $signed(words[95:64]), $signed(words[127:96]));
      if (status == WRITTEN_CLAMPED)
        status = WRITTEN;
      if (status != expected_status[slot]) begin
        fail($sformatf("hold_move: slot %s of terminal %0d reported %s, %s expected", names[slot], words[8:0],
                       status_name(words[27:24]), status_name(expected_status[slot])));
        continue;
      end
      if (status != WRITTEN)
        continue;
      ts = 32'(words[63:52] * 6000) + 32'(words[51:32]);
      tm = ts + 32'((offset + (count - 1) * spacing) % 65536) - 32'(spacing >> 1) + 32'd8;
      seen = corrected(expected[slot], words[95:64], words[127:96], tm);
      if (seen == expected[slot])
        unchanged = 1'b1;
      expected[slot] = seen;
    end
    for (int i = 0; i < 3; i++)
      if (reported[i] != 1)
        fail($sformatf("hold_move: slot %s reported %0d times", names[i], reported[i]));
    if (unchanged)
      fail("hold_move: a written correction leaves its entry as it was, so the table cannot show where it went");

    // Table entries, each as the seeds and the reported corrections make it
    for (int i = 0; i < 4; i++) begin
      read_entry(1'b0, terminals[i], seen);
      if (seen !== expected[i])
        fail($sformatf("hold_move: table entry of terminal %0d (%s) reads F %08h, F rate %08h, D %08h, D rate %08h; %08h, %08h, %08h, %08h expected",
                       terminals[i], names[i], seen[95:64], seen[127:96], seen[31:0], seen[63:32], expected[i][95:64],
                       expected[i][127:96], expected[i][31:0], expected[i][63:32]));
    end

    // Output bursts and counters
    for (int i = 0; i < 3; i++)
      check_burst(terminals[i], lengths[i], $sformatf("hold_move %s", names[i]));
    if (burst_terms.size() != 0)
      fail($sformatf("%0d output bursts more than slots", burst_terms.size()));
    reg_read(CNT_WRITTEN, value);
    if (value != 32'(cancel_at ? 2 : 3))
      fail($sformatf("hold_move: CNT_WRITTEN %0d, %0d expected", value, cancel_at ? 2 : 3));
    reg_read(CNT_CANCELLED, value);
    if (value != 32'(cancel_at ? 1 : 0))
      fail($sformatf("hold_move: CNT_CANCELLED %0d, %0d expected", value, cancel_at ? 1 : 0));
    reg_read(CNT_BROKEN, value);
    if (value != 0)
      fail($sformatf("hold_move: CNT_BROKEN %0d", value));
    $display("hold_move: %0d hold moves", moves_seen);
    if (moves_seen == 0)
      fail("hold_move: no hold moved, so the run cannot show the move");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    string dump_path;
    string dump_lanes;

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("dump_term=%d", dump_term));
    if ($value$plusargs("dump_file=%s", dump_path)) begin
      dump_file = $fopen(dump_path, "w");
      if (dump_file == 0)
        fail($sformatf("cannot write %s", dump_path));
    end

    if (test == "ctl_ready") begin
      test_label = "CTL_READY";
      test_ctl_ready();
    end else if (test == "lane_pick") begin
      test_label = "LANE_PICK";
      test_lane_pick();
    end else if (test == "plan_tear") begin
      test_label = "PLAN_TEAR";
      test_plan_tear();
    end else if (test == "pilot_symbol") begin
      test_label = "PILOT_SYMBOL";
      test_pilot_symbol();
    end else if (test == "last_pilot") begin
      test_label = "LAST_PILOT";
      test_last_pilot();
    end else if (test == "early_samples") begin
      test_label = "EARLY_SAMPLES";
      test_early_samples();
    end else if (test == "old_channel") begin
      test_label = "OLD_CHANNEL";
      test_old_channel("old_channel", 1'b0);
    end else if (test == "held_return") begin
      test_label = "HELD_RETURN";
      test_old_channel("held_return", 1'b1);
    end else if (test == "own_lane") begin
      test_label = "OWN_LANE";
      test_old_channel("own_lane", 1'b0, -20, 200, 30, 400);
    end else if (test == "hold_move") begin
      test_label = "HOLD_MOVE";
      test_hold_move();
    end else begin
      $display("REPAIRS FAIL: unknown test '%s'", test);
      $finish;
    end
    if (dump_file != 0) begin
      if (dump_term < 0)
        dump_lanes = "no terminal named";
      else if (dump_reports == 0)
        dump_lanes = "no report";
      else if (dump_lane_changed)
        dump_lanes = "reported by a lane that changed channel";
      else
        dump_lanes = "every report by a lane that kept its reset channel";
      $display("dump: terminal %0d, %0d bursts, %s", dump_term, dump_burst, dump_lanes);
      $fclose(dump_file);
    end
    if (errors == 0)
      $display("%s PASS", test_label);
    else
      $display("%s FAIL: %0d errors", test_label, errors);
    $finish;
  end

  initial begin
    #5_000_000.0;
    $display("%s FAIL: watchdog", test_label);
    $finish;
  end

endmodule
