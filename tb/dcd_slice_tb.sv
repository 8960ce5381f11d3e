// ============================================================================
// dcd_slice_tb.sv
// Self-checking top-level testbench of dcd_slice
// ============================================================================
`timescale 1ns/1ps

module dcd_slice_tb;

  // ==========================================================================
  // Case files and commands
  // ==========================================================================
  localparam int          SCRIPT_WORDS = 65536;
  localparam int          SAMPLE_WORDS = 32768;
  localparam logic [63:0] MAGIC        = 64'h4443_4453_4341_5345;
  localparam int          TERMINALS    = 512;
  localparam int          SHOWN_ERRORS = 25;
  localparam real         WAIT_LIMIT_NS = 100_000.0;

  localparam int CMD_END         = 8'h00;
  localparam int CMD_CTL         = 8'h01;
  localparam int CMD_RSP         = 8'h02;
  localparam int CMD_RPT         = 8'h03;
  localparam int CMD_BANK_RPT    = 8'h04;
  localparam int CMD_BURST       = 8'h05;
  localparam int CMD_PLAY        = 8'h06;
  localparam int CMD_PLAY_WAIT   = 8'h07;
  localparam int CMD_WAIT        = 8'h08;
  localparam int CMD_RESET       = 8'h09;
  localparam int CMD_DEC_READY   = 8'h0A;
  localparam int CMD_OUT_READY   = 8'h0B;
  localparam int CMD_WAIT_RSP    = 8'h0C;
  localparam int CMD_WAIT_RPT    = 8'h0D;
  localparam int CMD_WAIT_BURSTS = 8'h0E;
  localparam int CMD_WAIT_BEAT   = 8'h0F;
  localparam int CMD_WAIT_OFFER  = 8'h10;
  localparam int CMD_DROP_RSP    = 8'h11;
  localparam int CMD_MARK        = 8'h12;
  localparam int CMD_FIGURE      = 8'h13;
  localparam int CMD_WAIT_PLAYED = 8'h14;
  localparam int CMD_SMP_PROBE   = 8'h15;
  localparam int CMD_CTL_WAIT    = 8'h16;
  localparam int CMD_PHASE       = 8'h17;
  localparam int CMD_READY_BY    = 8'h18;
  localparam int CMD_CHECK_SLOTS = 8'h19;
  localparam int CMD_BACKLOG     = 8'h1B;
  localparam int CMD_CHECK_ALTS  = 8'h1C;
  localparam int CMD_CHECK_SPAN  = 8'h1D;
  localparam int CMD_CHECK_DROPS = 8'h1E;

  localparam int RSP_EXACT   = 0;
  localparam int RSP_CAPTURE = 1;
  localparam int RSP_RANGE   = 2;
  localparam int RSP_MASKED  = 3;

  localparam int CORE = 0;
  localparam int SMP  = 1;
  localparam int CTL  = 2;

  // ==========================================================================
  // Ports
  // ==========================================================================
`include "dcd_slice_ports.svh"

  dcd_slice dut (.*);

  // ==========================================================================
  // Run setup and verdict
  // ==========================================================================
  string       test_name = "";
  real         core_period = 8.333;
  real         smp_period = 10.0;
  real         ctl_period = 20.0;
  bit          verbose = 1'b0;
  bit          clocks_on = 1'b0;
  bit          monitors_on = 1'b0;
  int          errors = 0;

  logic [63:0] script [SCRIPT_WORDS];
  logic [63:0] samples [SAMPLE_WORDS];

  function automatic void fail(string text);
    errors++;
    if (errors <= SHOWN_ERRORS)
      $display("ERROR at %0.1f ns: %s", $realtime, text);
    else if (errors == SHOWN_ERRORS + 1)
      $display("ERROR: further errors not shown");
  endfunction

  function automatic void note(string text);
    if (verbose)
      $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  task automatic finish_run();
    $display("bench: %0d bursts, %0d beats, %0d reports, %0d bank reports, %0d responses checked",
             bursts_done, beats_seen, reports_seen, bank_reports_seen, responses_seen);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
    // The calling process stops here; $finish ends the run at the end of
    // this time step, and the script must not run on into unloaded words.
    wait (1'b0);
  endtask

  task automatic give_up(string text);
    fail(text);
    finish_run();
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    wait (clocks_on);
    #1.0;
    forever begin
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    wait (clocks_on);
    #2.3;
    forever begin
      clk_smp = 1'b1;
      #(smp_period / 2.0);
      clk_smp = 1'b0;
      #(smp_period / 2.0);
    end
  end

  initial begin
    wait (clocks_on);
    #3.7;
    forever begin
      clk_ctl = 1'b1;
      #(ctl_period / 2.0);
      clk_ctl = 1'b0;
      #(ctl_period / 2.0);
    end
  end

  // ==========================================================================
  // Domain reset tracking
  // ==========================================================================
  // Each domain enters reset on the third edge of its own clock after its
  // input falls and leaves it on the third edge after the input rises.
  bit held [3];
  int fall_edges [3];
  int rise_edges [3];
  int core_low_ctl_edges = 0;
  bit core_seen_by_ctl = 1'b0;

  function automatic void track_reset(int domain, logic reset_n);
    if (!reset_n) begin
      rise_edges[domain] = 0;
      fall_edges[domain]++;
      if (fall_edges[domain] == 3)
        held[domain] = 1'b1;
    end else begin
      fall_edges[domain] = 0;
      if (held[domain]) begin
        rise_edges[domain]++;
        if (rise_edges[domain] == 3)
          held[domain] = 1'b0;
      end
    end
  endfunction

  // ==========================================================================
  // Control stream driver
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
        ctl_in_first = 1'b0;
        ctl_in_last = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Expected responses, reports and bank reports
  // ==========================================================================
  typedef struct {
    int  kind;
    int  base;
    int  length;
    int  alternatives;
    int  slot;
    bit  optional;
  } response_t;

  typedef struct {
    logic [31:0] words [4];
    int          status_mask;
    int          lane_mask;
    bit          optional;
    bit          compare;
    bit          matched;
  } report_t;

  response_t   responses [$];
  logic [31:0] response_words [$];
  report_t     reports [$];
  int          reports_required = 0;
  logic [31:0] bank_reports [$];
  logic [31:0] slots [16];
  logic [31:0] lane_last_key [16];
  bit          lane_seen [16];
  int          responses_seen = 0;
  int          alternative_hits [2];
  int          status_hits [2];
  int          reports_seen = 0;
  int          optional_reports = 0;
  int          bank_reports_seen = 0;

  function automatic int packet_length(logic [3:0] opcode);
    case (opcode)
      4'h2:    return 2;
      4'h4:    return 3;
      4'h6:    return 5;
      4'h8:    return 4;
      4'h9:    return 2;
      default: return 0;
    endcase
  endfunction

  function automatic string packet_text(logic [31:0] words [$]);
    string text = "";
    foreach (words[i])
      text = {text, $sformatf(" %08h", words[i])};
    return text;
  endfunction

  function automatic bit same_words(logic [31:0] left [$], logic [31:0] right [$]);
    if (left.size() != right.size())
      return 1'b0;
    foreach (left[i])
      if (left[i] !== right[i])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit exact_match(response_t expected, logic [31:0] words [$]);
    logic [31:0] wanted [$];
    for (int alternative = 0; alternative < expected.alternatives; alternative++) begin
      wanted.delete();
      for (int i = 0; i < expected.length; i++)
        wanted.push_back(response_words[expected.base + alternative * expected.length + i]);
      if (same_words(wanted, words))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void check_response(logic [31:0] words [$]);
    response_t   expected;
    logic [31:0] wanted [$];
    bit          equal;
    responses_seen++;
    // A response that a reset may have lost is passed over when another one arrives
    while (responses.size() > 1 && responses[0].optional && !exact_match(responses[0], words))
      void'(responses.pop_front());
    if (responses.size() == 0) begin
      fail($sformatf("unexpected response:%s", packet_text(words)));
      return;
    end
    expected = responses.pop_front();
    case (expected.kind)
      RSP_EXACT: begin
        equal = 1'b0;
        for (int alternative = 0; alternative < expected.alternatives; alternative++) begin
          wanted.delete();
          for (int i = 0; i < expected.length; i++)
            wanted.push_back(response_words[expected.base + alternative * expected.length + i]);
          if (!equal && same_words(wanted, words)) begin
            equal = 1'b1;
            if (expected.alternatives > 1)
              alternative_hits[alternative > 0]++;
          end
        end
        if (!equal) begin
          wanted.delete();
          for (int i = 0; i < expected.length; i++)
            wanted.push_back(response_words[expected.base + i]);
          fail($sformatf("response mismatch: got%s, expected%s%s", packet_text(words), packet_text(wanted),
                         expected.alternatives > 1 ? " or its alternative" : ""));
        end
      end
      RSP_CAPTURE: begin
        if (words.size() != 2 || words[0] !== response_words[expected.base])
          fail($sformatf("response mismatch: got%s, expected header %08h", packet_text(words),
                         response_words[expected.base]));
        else
          slots[expected.slot] = words[1];
      end
      RSP_RANGE: begin
        if (words.size() != 2 || words[0] !== response_words[expected.base] ||
            words[1] < response_words[expected.base + 1] || words[1] > response_words[expected.base + 2])
          fail($sformatf("response out of range: got%s, expected header %08h and a value from %0d to %0d",
                         packet_text(words), response_words[expected.base],
                         response_words[expected.base + 1], response_words[expected.base + 2]));
        else
          slots[expected.slot] = words[1];
      end
      RSP_MASKED: begin
        if (words.size() != 2 || words[0] !== response_words[expected.base] ||
            (words[1] & response_words[expected.base + 2]) !== response_words[expected.base + 1])
          fail($sformatf("response mismatch: got%s, expected %08h %08h under mask %08h", packet_text(words),
                         response_words[expected.base], response_words[expected.base + 1],
                         response_words[expected.base + 2]));
      end
      default: fail("bench fault: unknown response kind");
    endcase
  endfunction

  function automatic void check_report(logic [31:0] words [$]);
    int          status;
    int          lane;
    int          terminal;
    int          found;
    logic [31:0] key;
    reports_seen++;
    status = words[0][27:24];
    lane = words[0][23:20];
    terminal = words[0][8:0];
    found = -1;
    foreach (reports[i])
      if (found < 0 && !reports[i].matched && reports[i].words[0][8:0] == terminal &&
          reports[i].words[1] == words[1])
        found = i;
    if (found < 0) begin
      fail($sformatf("unexpected report:%s (status %0d, lane %0d, terminal %0d, frame %0d, start %0d)",
                     packet_text(words), status, lane, terminal, words[1][31:20], words[1][19:0]));
      return;
    end
    reports[found].matched = 1'b1;
    if (!reports[found].optional)
      reports_required--;
    else
      optional_reports++;
    if (reports[found].status_mask != (1 << reports[found].words[0][27:24]))
      status_hits[status != reports[found].words[0][27:24]]++;
    if (!reports[found].status_mask[status])
      fail($sformatf("report status %0d for terminal %0d, start %0d; allowed mask %04h:%s", status, terminal,
                     words[1][19:0], reports[found].status_mask, packet_text(words)));
    if ((status == 4) != (lane == 15))
      fail($sformatf("report lane %0d with status %0d for terminal %0d:%s", lane, status, terminal,
                     packet_text(words)));
    else if (status != 4 && !reports[found].lane_mask[lane])
      fail($sformatf("report from lane %0d for terminal %0d, start %0d; allowed lane mask %04h", lane,
                     terminal, words[1][19:0], reports[found].lane_mask));
    if (status == 3 || status == 4) begin
      if (words[2] != 0 || words[3] != 0)
        fail($sformatf("report status %0d with nonzero residuals:%s", status, packet_text(words)));
    end else if (reports[found].compare && (words[2] !== reports[found].words[2] ||
                                            words[3] !== reports[found].words[3])) begin
      fail($sformatf("report residual mismatch for terminal %0d, start %0d: got %08h %08h, expected %08h %08h",
                     terminal, words[1][19:0], words[2], words[3], reports[found].words[2],
                     reports[found].words[3]));
    end
    key = words[1];
    if (lane < 15) begin
      if (lane_seen[lane] && !((key - lane_last_key[lane]) inside {[32'h1 : 32'h7fff_ffff]}))
        fail($sformatf("reports of lane %0d out of order: frame %0d start %0d after frame %0d start %0d", lane,
                       key[31:20], key[19:0], lane_last_key[lane][31:20], lane_last_key[lane][19:0]));
      lane_seen[lane] = 1'b1;
      lane_last_key[lane] = key;
    end
  endfunction

  function automatic void check_bank_report(logic [31:0] words [$]);
    bank_reports_seen++;
    if (bank_reports.size() < 2) begin
      fail($sformatf("unexpected bank report:%s", packet_text(words)));
      return;
    end
    if (words[0] !== bank_reports[0] || words[1] !== bank_reports[1])
      fail($sformatf("bank report mismatch: got%s, expected %08h %08h", packet_text(words), bank_reports[0],
                     bank_reports[1]));
    void'(bank_reports.pop_front());
    void'(bank_reports.pop_front());
  endfunction

  // ==========================================================================
  // Control stream receiver
  // ==========================================================================
  logic [31:0] out_packet [$];
  bit          out_inside = 1'b0;
  bit          out_stalled = 1'b0;
  logic [33:0] out_offered;
  int          out_ready_mode = 0;
  int          out_allowance = 0;
  logic [15:0] out_lfsr = 16'hACE1;

  always @(negedge clk_ctl) begin
    out_lfsr = {out_lfsr[14:0], out_lfsr[15] ^ out_lfsr[13] ^ out_lfsr[12] ^ out_lfsr[10]};
    case (out_ready_mode)
      0:       ctl_out_ready = 1'b1;
      1:       ctl_out_ready = 1'b0;
      2:       ctl_out_ready = out_lfsr[1:0] != 2'b00;
      default: ctl_out_ready = out_allowance > 0;
    endcase
  end

  always @(posedge clk_ctl) begin
    if (monitors_on) begin
      if (held[CTL] && (ctl_in_ready || ctl_out_valid))
        fail($sformatf("control port active while clk_ctl is in reset (ctl_in_ready %b, ctl_out_valid %b)",
                       ctl_in_ready, ctl_out_valid));
      // The control side learns of a core reset through its own synchronizer, so ready is
      // judged only from the third clk_ctl edge after rst_core_n falls.
      if (held[CORE] && core_seen_by_ctl && ctl_in_ready)
        fail("ctl_in_ready is 1 while clk_core is in reset");
      if (out_stalled && rst_ctl_n && !held[CTL] &&
          (!ctl_out_valid || {ctl_out_first, ctl_out_last, ctl_out_data} !== out_offered))
        fail("ctl_out word withdrawn or changed before its transfer");
      if (ctl_out_valid && ctl_out_ready) begin
        if (out_allowance > 0)
          out_allowance--;
        if (ctl_out_first) begin
          if (out_inside)
            fail($sformatf("outgoing packet cut by a new first word:%s", packet_text(out_packet)));
          out_packet.delete();
          out_inside = 1'b1;
        end else if (!out_inside) begin
          fail($sformatf("outgoing word %08h outside a packet", ctl_out_data));
        end
        if (out_inside) begin
          out_packet.push_back(ctl_out_data);
          if (packet_length(out_packet[0][31:28]) == 0) begin
            fail($sformatf("outgoing packet with unknown opcode: %08h", out_packet[0]));
            out_inside = 1'b0;
          end else if (ctl_out_last != (out_packet.size() == packet_length(out_packet[0][31:28]))) begin
            fail($sformatf("outgoing packet of wrong length:%s (last %b)", packet_text(out_packet), ctl_out_last));
            out_inside = !ctl_out_last && out_packet.size() < 8;
          end else if (ctl_out_last) begin
            note($sformatf("packet out:%s", packet_text(out_packet)));
            case (out_packet[0][31:28])
              4'h8:    check_report(out_packet);
              4'h9:    check_bank_report(out_packet);
              default: check_response(out_packet);
            endcase
            out_inside = 1'b0;
          end
        end
      end
      out_stalled = ctl_out_valid && !ctl_out_ready;
      out_offered = {ctl_out_first, ctl_out_last, ctl_out_data};
    end
    if (!rst_core_n) begin
      core_low_ctl_edges++;
      if (core_low_ctl_edges >= 3)
        core_seen_by_ctl = 1'b1;
    end else begin
      core_low_ctl_edges = 0;
      if (!held[CORE])
        core_seen_by_ctl = 1'b0;
    end
    if (!rst_ctl_n && fall_edges[CTL] == 2) begin
      // The packet being received is lost with the control domain.
      out_packet.delete();
      out_inside = 1'b0;
      out_stalled = 1'b0;
    end
    track_reset(CTL, rst_ctl_n);
  end

  // ==========================================================================
  // Sample player
  // ==========================================================================
  int     segment_first [$];
  int     segment_count [$];
  int     play_index = 0;
  int     play_left = 0;
  int     played_last = -1;
  bit     player_owned = 1'b0;

  always @(negedge clk_smp) begin
    if (!player_owned) begin
      if (play_left == 0 && segment_first.size() > 0) begin
        play_index = segment_first.pop_front();
        play_left = segment_count.pop_front();
      end
      if (play_left > 0) begin
        {smp_valid, smp_frame, smp_data} = samples[play_index][49:0];
        played_last = play_index;
        play_index++;
        play_left--;
      end else begin
        smp_valid = 1'b0;
        smp_frame = 1'b0;
      end
    end
  end

  always @(posedge clk_smp)
    track_reset(SMP, rst_smp_n);

  // ==========================================================================
  // Decoder sink and burst checker
  // ==========================================================================
  typedef struct {
    int  terminal;
    int  beats;
    int  base;
    bit  checked;
    bit  may_cut;
    bit  must_cut;
    bit  may_be_absent;
    bit  core_reset_ends;
  } burst_t;

  burst_t      bursts [$];
  logic [63:0] beat_words [$];
  int          terminal_bursts [TERMINALS][$];
  int          open_burst [TERMINALS];
  bit          burst_open [TERMINALS];
  int          open_beats [TERMINALS];
  int          bursts_required = 0;
  int          bursts_open = 0;
  int          bursts_done = 0;
  int          beats_seen = 0;
  longint      delivered = 0;
  int          dec_ready_mode = 0;
  logic [15:0] dec_lfsr = 16'h1D2B;
  bit          dec_stalled = 1'b0;
  logic [75:0] dec_offered;
  int          watch_terminal = -1;
  int          watch_beat = 0;
  bit          watch_hit = 1'b0;

  always @(negedge clk_core) begin
    dec_lfsr = {dec_lfsr[14:0], dec_lfsr[15] ^ dec_lfsr[13] ^ dec_lfsr[12] ^ dec_lfsr[10]};
    case (dec_ready_mode)
      0:       dec_ready = 1'b1;
      1:       dec_ready = 1'b0;
      default: dec_ready = dec_lfsr[2:0] != 3'b000;
    endcase
  end

  function automatic void close_burst(int terminal);
    if (burst_open[terminal]) begin
      burst_open[terminal] = 1'b0;
      bursts_open--;
      if (open_burst[terminal] >= 0 && !bursts[open_burst[terminal]].may_be_absent)
        bursts_required--;
      bursts_done++;
    end
  endfunction

  function automatic void take_beat();
    int     terminal;
    int     index;
    int     beat;
    burst_t expected;
    terminal = dec_term;
    beats_seen++;
    if (dec_error && !dec_last)
      fail($sformatf("dec_error without dec_last, terminal %0d", terminal));
    if (dec_first) begin
      if (burst_open[terminal]) begin
        fail($sformatf("burst of terminal %0d restarted after %0d beats without dec_last", terminal,
                       open_beats[terminal]));
        close_burst(terminal);
      end
      burst_open[terminal] = 1'b1;
      bursts_open++;
      open_beats[terminal] = 0;
      if (terminal_bursts[terminal].size() == 0) begin
        fail($sformatf("unexpected burst of terminal %0d", terminal));
        open_burst[terminal] = -1;
      end else begin
        open_burst[terminal] = terminal_bursts[terminal].pop_front();
      end
      note($sformatf("burst of terminal %0d begins", terminal));
    end else if (!burst_open[terminal]) begin
      fail($sformatf("beat of terminal %0d outside a burst", terminal));
      return;
    end
    index = open_burst[terminal];
    beat = open_beats[terminal];
    if (index >= 0) begin
      expected = bursts[index];
      if (dec_error) begin
        if (!expected.may_cut && !expected.must_cut)
          fail($sformatf("burst of terminal %0d cut after %0d of %0d beats", terminal, beat, expected.beats));
      end else begin
        if (beat >= expected.beats)
          fail($sformatf("burst of terminal %0d longer than %0d beats", terminal, expected.beats));
        else if (expected.checked && dec_data !== beat_words[expected.base + beat]) begin
          fail($sformatf("beat mismatch, terminal %0d beat %0d: got %016h, expected %016h", terminal, beat,
                         dec_data, beat_words[expected.base + beat]));
        end
        if (dec_last && beat != expected.beats - 1)
          fail($sformatf("burst of terminal %0d ended after %0d of %0d beats", terminal, beat + 1,
                         expected.beats));
        if (dec_last && expected.must_cut)
          fail($sformatf("burst of terminal %0d was not cut", terminal));
      end
    end
    if (!dec_error)
      delivered += 2;
    if (terminal == watch_terminal && beat == watch_beat)
      watch_hit = 1'b1;
    open_beats[terminal]++;
    if (dec_last) begin
      note($sformatf("burst of terminal %0d ends after %0d beats%s", terminal, open_beats[terminal],
                     dec_error ? " with dec_error" : ""));
      close_burst(terminal);
    end
  endfunction

  // A core reset ends the bursts that the case marks as ended by it.
  function automatic void core_reset_cuts();
    int kept [$];
    for (int lane = 0; lane < 16; lane++)
      lane_seen[lane] = 1'b0;
    for (int terminal = 0; terminal < TERMINALS; terminal++) begin
      if (burst_open[terminal]) begin
        if (open_burst[terminal] >= 0 && !bursts[open_burst[terminal]].core_reset_ends)
          fail($sformatf("burst of terminal %0d ended by a core reset", terminal));
        close_burst(terminal);
      end
      kept.delete();
      for (int i = 0; i < terminal_bursts[terminal].size(); i++) begin
        if (bursts[terminal_bursts[terminal][i]].core_reset_ends) begin
          if (!bursts[terminal_bursts[terminal][i]].may_be_absent)
            bursts_required--;
        end else begin
          kept.push_back(terminal_bursts[terminal][i]);
        end
      end
      terminal_bursts[terminal] = kept;
    end
  endfunction

  always @(posedge clk_core) begin
    if (monitors_on) begin
      if (held[CORE] && dec_valid)
        fail("dec_valid is 1 while clk_core is in reset");
      if (dec_stalled && rst_core_n && !held[CORE] &&
          (!dec_valid || {dec_first, dec_last, dec_error, dec_term, dec_data} !== dec_offered))
        fail("decoder beat withdrawn or changed before its transfer");
      if (dec_valid && dec_ready && !held[CORE])
        take_beat();
      dec_stalled = dec_valid && !dec_ready;
      dec_offered = {dec_first, dec_last, dec_error, dec_term, dec_data};
    end
    track_reset(CORE, rst_core_n);
    if (!rst_core_n && fall_edges[CORE] == 3 && monitors_on)
      core_reset_cuts();
  end

  // ==========================================================================
  // Script loading
  // ==========================================================================
  function automatic logic [63:0] next_word(ref int pc);
    logic [63:0] word;
    if (pc >= SCRIPT_WORDS)
      return '0;
    word = script[pc];
    pc++;
    return word;
  endfunction

  function automatic void load_response(ref int pc, input int kind, input int alternatives, input int length,
                                        input int slot, input bit optional);
    response_t   expected;
    logic [63:0] word;
    expected.kind = kind;
    expected.base = response_words.size();
    expected.length = length;
    expected.alternatives = alternatives;
    expected.slot = slot;
    expected.optional = optional;
    for (int i = 0; i < alternatives * length; i++) begin
      word = next_word(pc);
      response_words.push_back(word[31:0]);
    end
    responses.push_back(expected);
  endfunction

  function automatic void load_report(ref int pc, input int flags, input logic [31:0] masks);
    report_t     expected;
    logic [63:0] word;
    expected.optional = flags[0];
    expected.compare = flags[1];
    expected.status_mask = masks[15:0];
    expected.lane_mask = masks[31:16];
    expected.matched = 1'b0;
    for (int i = 0; i < 4; i++) begin
      word = next_word(pc);
      expected.words[i] = word[31:0];
    end
    reports.push_back(expected);
    if (!expected.optional)
      reports_required++;
  endfunction

  function automatic void load_burst(ref int pc, input int arguments, input int beats);
    burst_t expected;
    expected.terminal = arguments[8:0];
    expected.checked = arguments[12];
    expected.may_cut = arguments[13];
    expected.must_cut = arguments[14];
    expected.may_be_absent = arguments[15];
    expected.core_reset_ends = arguments[16];
    expected.beats = beats;
    expected.base = beat_words.size();
    if (expected.checked)
      for (int i = 0; i < beats; i++)
        beat_words.push_back(next_word(pc));
    terminal_bursts[expected.terminal].push_back(bursts.size());
    bursts.push_back(expected);
    if (!expected.may_be_absent)
      bursts_required++;
  endfunction

  // ==========================================================================
  // Waiting
  // ==========================================================================
  task automatic wait_cycles(int domain, int cycles);
    repeat (cycles) begin
      case (domain)
        CORE:    @(posedge clk_core);
        SMP:     @(posedge clk_smp);
        default: @(posedge clk_ctl);
      endcase
    end
  endtask

  function automatic bit responses_required();
    foreach (responses[i])
      if (!responses[i].optional)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_responses();
    realtime limit = $realtime + WAIT_LIMIT_NS;
    while (responses_required() || out_inside) begin
      @(posedge clk_ctl);
      if ($realtime > limit)
        give_up($sformatf("time-out waiting for %0d responses", responses.size()));
    end
  endtask

  task automatic wait_reports();
    realtime limit = $realtime + WAIT_LIMIT_NS;
    while (reports_required > 0 || bank_reports.size() > 0) begin
      @(posedge clk_ctl);
      if ($realtime > limit) begin
        foreach (reports[i])
          if (!reports[i].matched && !reports[i].optional)
            $display("missing report: terminal %0d, frame %0d, start %0d", reports[i].words[0][8:0],
                     reports[i].words[1][31:20], reports[i].words[1][19:0]);
        give_up($sformatf("time-out waiting for %0d reports and %0d bank reports", reports_required,
                          bank_reports.size() / 2));
      end
    end
  endtask

  task automatic wait_bursts();
    realtime limit = $realtime + WAIT_LIMIT_NS;
    while (bursts_required > 0 || bursts_open > 0) begin
      @(posedge clk_core);
      if ($realtime > limit) begin
        for (int terminal = 0; terminal < TERMINALS; terminal++) begin
          if (burst_open[terminal])
            $display("burst of terminal %0d open after %0d beats", terminal, open_beats[terminal]);
          for (int i = 0; i < terminal_bursts[terminal].size(); i++)
            if (!bursts[terminal_bursts[terminal][i]].may_be_absent)
              $display("burst of terminal %0d not seen", terminal);
        end
        give_up($sformatf("time-out waiting for %0d bursts", bursts_required));
      end
    end
    for (int terminal = 0; terminal < TERMINALS; terminal++)
      terminal_bursts[terminal].delete();
  endtask

  task automatic wait_control_sent();
    realtime limit = $realtime + WAIT_LIMIT_NS;
    while (ctl_queue.size() > 0 || ctl_in_valid) begin
      @(posedge clk_ctl);
      if ($realtime > limit)
        give_up($sformatf("time-out sending control words, %0d left", ctl_queue.size()));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic wait_edge(int domain, bit rising);
    case (domain)
      CORE: begin
        if (rising)
          @(posedge clk_core);
        else
          @(negedge clk_core);
      end
      SMP: begin
        if (rising)
          @(posedge clk_smp);
        else
          @(negedge clk_smp);
      end
      default: begin
        if (rising)
          @(posedge clk_ctl);
        else
          @(negedge clk_ctl);
      end
    endcase
  endtask

  task automatic drive_reset(int domain, logic level);
    case (domain)
      CORE:    rst_core_n = level;
      SMP:     rst_smp_n = level;
      default: rst_ctl_n = level;
    endcase
  endtask

  // A pulse, or its assertion or release alone, so that resets of two domains can overlap
  task automatic pulse_reset(int domain, int cycles, bit assert_only, bit release_only);
    if (!release_only) begin
      wait_edge(domain, 1'b0);
      drive_reset(domain, 1'b0);
      repeat (cycles) wait_edge(domain, 1'b1);
    end
    if (!assert_only) begin
      wait_edge(domain, 1'b0);
      drive_reset(domain, 1'b1);
      repeat (3) wait_edge(domain, 1'b1);
    end
  endtask

  // A sample reset with pairs offered in every cycle from the one after the
  // domain has entered reset, except the third edge after release, where the
  // domain leaves reset. The next pair is the first after the reset and must
  // be taken. The offered pairs carry distinct data and no frame marker.
  task automatic probe_sample_reset(int cycles);
    realtime limit = $realtime + WAIT_LIMIT_NS;
    while (play_left > 0 || segment_first.size() > 0) begin
      @(posedge clk_smp);
      if ($realtime > limit)
        give_up("time-out waiting for the sample player");
    end
    @(negedge clk_smp);
    player_owned = 1'b1;
    smp_valid = 1'b0;
    smp_frame = 1'b0;
    rst_smp_n = 1'b0;
    repeat (3) @(posedge clk_smp);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk_smp);
      smp_valid = 1'b1;
      smp_data = {4'h5, 20'(i), 4'hA, 20'(i)};
    end
    @(negedge clk_smp);
    rst_smp_n = 1'b1;
    @(posedge clk_smp);
    @(negedge clk_smp);
    smp_data = ~smp_data;
    @(posedge clk_smp);
    @(negedge clk_smp);
    smp_valid = 1'b0;
    @(posedge clk_smp);
    @(negedge clk_smp);
    smp_valid = 1'b1;
    smp_data = 48'h0FF_7FF_123_456;
    @(posedge clk_smp);
    @(negedge clk_smp);
    smp_valid = 1'b0;
    player_owned = 1'b0;
  endtask

  // ==========================================================================
  // Script interpreter
  // ==========================================================================
  realtime mark_time [2];
  longint  mark_delivered [2];

  task automatic run_script();
    int          pc = 2;
    logic [63:0] word;
    int          opcode;
    int          argument;
    int unsigned value;
    realtime     limit;
    forever begin
      word = next_word(pc);
      opcode = word[63:56];
      argument = word[55:32];
      value = word[31:0];
      case (opcode)
        CMD_END: begin
          wait_control_sent();
          wait_responses();
          wait_reports();
          wait_bursts();
          wait_cycles(CORE, 400);
          if (bursts_open > 0)
            fail($sformatf("%0d bursts left open", bursts_open));
          if (out_inside)
            fail("an outgoing packet was left unfinished");
          finish_run();
        end
        CMD_CTL: begin
          for (int i = 0; i < value; i++) begin
            word = next_word(pc);
            ctl_queue.push_back(word[33:0]);
          end
        end
        CMD_RSP: load_response(pc, argument[3:0], argument[11:8] == 0 ? 1 : argument[11:8], value,
                               argument[19:16], argument[20]);
        CMD_RPT: load_report(pc, argument, value);
        CMD_BANK_RPT: begin
          repeat (2) begin
            word = next_word(pc);
            bank_reports.push_back(word[31:0]);
          end
        end
        CMD_BURST: load_burst(pc, argument, value);
        CMD_PLAY: begin
          segment_first.push_back(value);
          segment_count.push_back(argument);
        end
        CMD_PLAY_WAIT: begin
          limit = $realtime + WAIT_LIMIT_NS;
          while (play_left > 0 || segment_first.size() > 0) begin
            @(posedge clk_smp);
            if ($realtime > limit)
              give_up("time-out waiting for the sample player");
          end
          @(posedge clk_smp);
        end
        CMD_WAIT: wait_cycles(argument, value);
        CMD_RESET: begin
          note($sformatf("reset of domain %0d for %0d cycles", argument[7:0], value));
          pulse_reset(argument[7:0], value, argument[8], argument[9]);
        end
        CMD_DEC_READY: dec_ready_mode = value;
        CMD_OUT_READY: begin
          out_ready_mode = value[7:0];
          out_allowance = value[31:8];
        end
        CMD_WAIT_RSP: wait_responses();
        CMD_WAIT_RPT: wait_reports();
        CMD_WAIT_BURSTS: wait_bursts();
        CMD_WAIT_BEAT: begin
          watch_terminal = argument;
          watch_beat = value;
          watch_hit = 1'b0;
          limit = $realtime + WAIT_LIMIT_NS;
          while (!watch_hit) begin
            @(posedge clk_core);
            if ($realtime > limit)
              give_up($sformatf("time-out waiting for beat %0d of terminal %0d", value, argument));
          end
          watch_terminal = -1;
        end
        CMD_WAIT_OFFER: begin
          limit = $realtime + WAIT_LIMIT_NS;
          while (!ctl_out_valid) begin
            @(posedge clk_ctl);
            if ($realtime > limit)
              give_up("time-out waiting for an outgoing word");
          end
        end
        CMD_DROP_RSP: begin
          repeat (value)
            if (responses.size() > 0)
              void'(responses.pop_front());
        end
        CMD_MARK: begin
          mark_time[value[0]] = $realtime;
          mark_delivered[value[0]] = delivered;
        end
        CMD_FIGURE: begin
          if (mark_time[1] <= mark_time[0])
            fail("figure marks out of order");
          else
            $display("FIGURE msps %0.2f",
                     real'(mark_delivered[1] - mark_delivered[0]) * 1000.0 / (mark_time[1] - mark_time[0]));
        end
        CMD_WAIT_PLAYED: begin
          limit = $realtime + WAIT_LIMIT_NS;
          while (played_last < int'(value)) begin
            @(posedge clk_smp);
            if ($realtime > limit)
              give_up($sformatf("time-out waiting for sample %0d", value));
          end
        end
        CMD_SMP_PROBE: probe_sample_reset(value);
        CMD_CTL_WAIT: wait_control_sent();
        CMD_PHASE: $display("phase %0d at %0.1f ns", value, $realtime);
        CMD_READY_BY: begin
          limit = $realtime + value * ctl_period;
          while (!ctl_in_ready) begin
            @(posedge clk_ctl);
            if ($realtime > limit) begin
              fail($sformatf("ctl_in_ready still 0 %0d cycles after the reset", value));
              break;
            end
          end
        end
        CMD_CHECK_SLOTS: begin
          if (slots[argument[3:0]] - slots[argument[7:4]] + slots[argument[11:8]] !== value)
            fail($sformatf("captured values %0d - %0d + %0d, expected %0d", slots[argument[3:0]],
                           slots[argument[7:4]], slots[argument[11:8]], value));
        end
        CMD_CHECK_ALTS: begin
          if (argument == 0) begin
            $display("responses matching the first alternative: %0d, a later one: %0d", alternative_hits[0],
                     alternative_hits[1]);
            if (alternative_hits[0] < value || alternative_hits[1] < value)
              fail($sformatf("each alternative response must be seen at least %0d times", value));
          end else begin
            $display("reports with the model's status: %0d, with another allowed one: %0d", status_hits[0],
                     status_hits[1]);
            if (status_hits[0] < value || status_hits[1] < value)
              fail($sformatf("each allowed report status must be seen at least %0d times", value));
          end
        end
        CMD_CHECK_SPAN: begin
          word = next_word(pc);
          if (slots[argument[3:0]] - slots[argument[7:4]] < value ||
              slots[argument[3:0]] - slots[argument[7:4]] > word[31:0])
            fail($sformatf("captured values %0d - %0d, expected a difference from %0d to %0d",
                           slots[argument[3:0]], slots[argument[7:4]], value, word[31:0]));
        end
        CMD_CHECK_DROPS: begin
          if (optional_reports + slots[argument[3:0]] != value)
            fail($sformatf("%0d reports received and %0d counted as dropped, expected %0d in all",
                           optional_reports, slots[argument[3:0]], value));
          optional_reports = 0;
        end
        CMD_BACKLOG: begin
          if (ctl_queue.size() < value)
            fail($sformatf("the control stream was not held back: %0d words waiting, at least %0d expected",
                           ctl_queue.size(), value));
        end
        default: give_up($sformatf("bad command %016h at script word %0d", word, pc - 1));
      endcase
    end
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin
    string script_file;
    string sample_file;
    int    watchdog_us;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("smp_ns=%f", smp_period));
    void'($value$plusargs("ctl_ns=%f", ctl_period));
    verbose = $test$plusargs("verbose");
    for (int i = 0; i < 16; i++) begin
      slots[i] = '0;
      lane_seen[i] = 1'b0;
      lane_last_key[i] = '0;
    end
    for (int domain = 0; domain < 3; domain++) begin
      held[domain] = 1'b0;
      fall_edges[domain] = 0;
      rise_edges[domain] = 0;
    end
    for (int i = 0; i < 2; i++) begin
      alternative_hits[i] = 0;
      status_hits[i] = 0;
      mark_time[i] = 0.0;
      mark_delivered[i] = 0;
    end
    for (int terminal = 0; terminal < TERMINALS; terminal++) begin
      burst_open[terminal] = 1'b0;
      open_burst[terminal] = -1;
      open_beats[terminal] = 0;
    end
    script_file = {"tests/cases/", test_name, ".script.hex"};
    sample_file = {"tests/cases/", test_name, ".samples.hex"};
    $readmemh(script_file, script);
    $readmemh(sample_file, samples);
    if (script[0] !== MAGIC) begin
      $display("ERROR: %s is missing or not a case script", script_file);
      $display("BENCH FAIL");
      $finish;
    end
    watchdog_us = script[1][31:0];
    $display("test %s: clk_core %0.3f ns, clk_smp %0.3f ns, clk_ctl %0.3f ns", test_name, core_period,
             smp_period, ctl_period);

    clocks_on = 1'b1;
    fork
      begin
        #(watchdog_us * 1000.0);
        give_up($sformatf("watchdog: test %s ran past %0d us", test_name, watchdog_us));
      end
    join_none

    // Power-on reset of every domain
    repeat (8) @(posedge clk_ctl);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_smp);
    rst_smp_n = 1'b1;
    @(negedge clk_ctl);
    rst_ctl_n = 1'b1;
    repeat (4) @(posedge clk_ctl);
    monitors_on = 1'b1;
    run_script();
  end

endmodule
