// ============================================================================
// cfg_regs.sv
// Control packet decoder, registers, counters and responses
// ============================================================================

module cfg_regs #(
  parameter int LANES = 2
) (
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               scan_en,

  input  logic               rx_valid,
  output logic               rx_ready,
  input  logic [31:0]        rx_data,
  input  logic               rx_first,
  input  logic               rx_last,
  input  logic               rx_flush,

  output logic               rsp_valid,
  input  logic               rsp_ready,
  output logic [31:0]        rsp_data,
  output logic               rsp_last,

  output logic               ctrl_run,
  output logic [19:0]        frame_len,
  output logic [31:0]        time_next,
  output logic [15:0]        frame_next,
  output logic               time_arm,
  output logic [15:0]        pilot_offset,
  output logic [15:0]        pilot_spacing,
  output logic [3:0]         pilot_count,
  output logic [31:0]        pilot_pattern,
  output logic [31:0]        recip_f,
  output logic [31:0]        recip_r,
  output logic [31:0]        mag_threshold,
  output logic [31:0]        clamp_f,
  output logic [31:0]        clamp_r,
  output logic [31:0]        delay_scale,
  output logic [15:0]        carrier_chan,
  output logic [511:0]       carrier_freq,

  output logic               plan_req_valid,
  input  logic               plan_req_ready,
  output logic               plan_req_write,
  output logic [8:0]         plan_req_addr,
  output logic [63:0]        plan_req_data,
  input  logic               plan_rsp_valid,
  input  logic [63:0]        plan_rsp_data,
  input  logic               plan_rsp_reject,
  output logic               plan_commit,

  output logic               cfg_traj_valid,
  input  logic               cfg_traj_ready,
  output logic               cfg_traj_write,
  output logic [8:0]         cfg_traj_term,
  output logic [127:0]       cfg_traj_wdata,
  input  logic               cfg_traj_rvalid,
  input  logic [127:0]       cfg_traj_rdata,

  input  logic [15:0]        ovf_count,
  input  logic [31:0]        gw_time,
  input  logic [15:0]        gw_frame,
  input  logic               gw_valid,
  input  logic               active_bank,
  input  logic               commit_pending,
  input  logic               seq_running,
  input  logic [LANES-1:0]   lane_busy,
  input  logic [LANES-1:0]   lane_chan,
  input  logic [LANES-1:0]   lane_burst_start,

  input  logic [1:0]         ev_written,
  input  logic [1:0]         ev_empty,
  input  logic [1:0]         ev_cancelled,
  input  logic [1:0]         ev_broken,
  input  logic [1:0]         ev_missed,
  input  logic [1:0]         ev_report_drop
);

  // Opcodes
  localparam logic [3:0] OP_REG_WRITE  = 4'h1;
  localparam logic [3:0] OP_REG_READ   = 4'h2;
  localparam logic [3:0] OP_PLAN_WRITE = 4'h3;
  localparam logic [3:0] OP_PLAN_READ  = 4'h4;
  localparam logic [3:0] OP_TRAJ_WRITE = 4'h5;
  localparam logic [3:0] OP_TRAJ_READ  = 4'h6;

  // Register addresses
  localparam logic [7:0] A_ID            = 8'h00;
  localparam logic [7:0] A_CTRL          = 8'h01;
  localparam logic [7:0] A_STATUS        = 8'h02;
  localparam logic [7:0] A_PLAN_COMMIT   = 8'h03;
  localparam logic [7:0] A_FRAME_LEN     = 8'h04;
  localparam logic [7:0] A_TIME_NEXT     = 8'h05;
  localparam logic [7:0] A_FRAME_NEXT    = 8'h06;
  localparam logic [7:0] A_GW_TIME       = 8'h07;
  localparam logic [7:0] A_GW_FRAME      = 8'h08;
  localparam logic [7:0] A_PILOT_OFFSET  = 8'h10;
  localparam logic [7:0] A_PILOT_SPACING = 8'h11;
  localparam logic [7:0] A_PILOT_COUNT   = 8'h12;
  localparam logic [7:0] A_PILOT_PATTERN = 8'h13;
  localparam logic [7:0] A_RECIP_F       = 8'h14;
  localparam logic [7:0] A_RECIP_R       = 8'h15;
  localparam logic [7:0] A_MAG_THRESHOLD = 8'h16;
  localparam logic [7:0] A_CLAMP_F       = 8'h17;
  localparam logic [7:0] A_CLAMP_R       = 8'h18;
  localparam logic [7:0] A_DELAY_SCALE   = 8'h19;
  localparam logic [7:0] A_CARRIER_CHAN  = 8'h1A;
  localparam logic [7:0] A_CNT_OVERFLOW  = 8'h30;

  localparam logic [31:0] ID_VALUE = 32'h0DCD_0100 | 32'(LANES);

  // Counters after CNT_OVERFLOW, in address order
  localparam int COUNTERS        = 9;
  localparam int CNT_PKT_ERR     = 0;
  localparam int CNT_PLAN_REJECT = 1;
  localparam int CNT_BURSTS      = 2;
  localparam int CNT_WRITTEN     = 3;
  localparam int CNT_CANCELLED   = 4;
  localparam int CNT_BROKEN      = 5;
  localparam int CNT_MISSED      = 6;
  localparam int CNT_EMPTY       = 7;
  localparam int CNT_REPORT_DROP = 8;

  typedef enum logic [2:0] {
    S_IDLE,
    S_READ_REG,
    S_PLAN,
    S_PLAN_WAIT,
    S_TRAJ,
    S_TRAJ_WAIT,
    S_SEND
  } state_t;

  state_t      state;
  logic        in_packet;
  logic [2:0]  word_count;
  logic [3:0]  header_opcode;
  logic [8:0]  header_field;
  logic [31:0] data_word [4];

  logic        rx_take;
  logic        write_settle;
  logic        packet_open;
  logic [7:0]  field_now;
  logic [3:0]  opcode_now;
  logic [2:0]  count_now;
  logic [2:0]  length_needed;
  logic        opcode_known;
  logic        address_odd;
  logic        packet_end;
  logic        packet_good;
  logic        packet_cut;
  logic        packet_bad;
  logic [1:0]  packet_errors;

  logic        write_go;
  logic [7:0]  write_addr;
  logic [31:0] write_value;

  logic [2:0]  send_index;
  logic [2:0]  send_length;
  logic [31:0] response_header;
  logic [31:0] read_value;
  logic [31:0] status_value;
  logic        plan_answer;
  logic        traj_answer;

  logic [1:0]  burst_starts;
  logic [1:0]  counter_step [COUNTERS];
  logic [15:0] counter [COUNTERS];

  // --------------------------------------------------------------------------
  // Packet framing
  // --------------------------------------------------------------------------

  // After a register write the decoder waits two cycles, so that a read in
  // the next packet sees every effect of the write (a bank commit included).
  assign rx_ready = (state == S_IDLE) & ~write_go & ~write_settle;
  assign rx_take  = rx_valid & rx_ready;

  assign packet_open = rx_first | in_packet;
  assign opcode_now  = rx_first ? rx_data[31:28] : header_opcode;
  assign field_now   = rx_first ? rx_data[7:0] : header_field[7:0];
  assign count_now   = rx_first ? 3'd1 : ((word_count == 3'd7) ? 3'd7 : word_count + 3'd1);

  always_comb begin
    opcode_known  = 1'b1;
    length_needed = 3'd1;
    case (opcode_now)
      OP_REG_WRITE:  length_needed = 3'd2;
      OP_REG_READ:   length_needed = 3'd1;
      OP_PLAN_WRITE: length_needed = 3'd3;
      OP_PLAN_READ:  length_needed = 3'd1;
      OP_TRAJ_WRITE: length_needed = 3'd5;
      OP_TRAJ_READ:  length_needed = 3'd1;
      default:       opcode_known  = 1'b0;
    endcase
  end

  assign address_odd = field_now[0] & ((opcode_now == OP_PLAN_WRITE) | (opcode_now == OP_PLAN_READ));

  assign packet_end    = rx_take & rx_last & packet_open;
  assign packet_good   = opcode_known & ~address_odd & (count_now == length_needed);
  assign packet_cut    = rx_take & rx_first & in_packet;
  assign packet_bad    = packet_end & ~packet_good;
  assign packet_errors = {1'b0, packet_cut} + {1'b0, packet_bad};

  // After a flush of the control side the decoder is outside a packet, so the
  // remainder of a cut packet is dropped without being counted.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_packet  <= 1'b0;
      word_count <= '0;
    end else if (rx_flush) begin
      in_packet  <= 1'b0;
    end else if (rx_take) begin
      in_packet  <= packet_open & ~rx_last;
      word_count <= count_now;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rx_take & rx_first) begin
      header_opcode <= rx_data[31:28];
      header_field  <= rx_data[8:0];
    end
  end

  // --------------------------------------------------------------------------
  // Packet data words, reused for response data
  // --------------------------------------------------------------------------

  assign plan_answer = plan_rsp_valid & ~plan_req_write & ((state == S_PLAN) | (state == S_PLAN_WAIT));
  assign traj_answer = cfg_traj_rvalid & ~cfg_traj_write & ((state == S_TRAJ) | (state == S_TRAJ_WAIT));

  for (genvar word = 0; word < 4; word++) begin : g_data
    logic        take_packet;
    logic        take_response;
    logic [31:0] response_word;
    logic        clk_word;
    logic [31:0] stored;

    assign take_packet = rx_take & ~rx_first & in_packet & (word_count == 3'(word + 1));

    always_comb begin
      take_response = 1'b0;
      response_word = cfg_traj_rdata[127 - 32*word -: 32];
      if (state == S_READ_REG) begin
        take_response = (word == 0);
        response_word = read_value;
      end else if (plan_answer) begin
        take_response = (word < 2);
        response_word = plan_rsp_data[32*(word % 2) +: 32];
      end else if (traj_answer) begin
        take_response = 1'b1;
      end
    end

    dcd_clock_gate u_cg_word (
      .clk       (core_clk),
      .enable    (take_packet | take_response),
      .scan_en   (scan_en),
      .clk_gated (clk_word)
    );

    always_ff @(posedge clk_word) begin
      stored <= take_packet ? rx_data : response_word;
    end

    assign data_word[word] = stored;
  end

  // --------------------------------------------------------------------------
  // Execution
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state      <= S_IDLE;
      send_index <= '0;
    end else begin
      case (state)
        S_IDLE: begin
          send_index <= '0;
          if (packet_end & packet_good & !rx_flush) begin
            case (opcode_now)
              OP_REG_READ:   state <= S_READ_REG;
              OP_PLAN_WRITE: state <= S_PLAN;
              OP_PLAN_READ:  state <= S_PLAN;
              OP_TRAJ_WRITE: state <= S_TRAJ;
              OP_TRAJ_READ:  state <= S_TRAJ;
              default:       state <= S_IDLE;
            endcase
          end
        end
        S_READ_REG: begin
          state <= S_SEND;
        end
        S_PLAN: begin
          if (plan_req_ready & plan_rsp_valid & plan_req_write) begin
            state <= S_IDLE;
          end else if (plan_req_ready & plan_rsp_valid) begin
            state <= S_SEND;
          end else if (plan_req_ready) begin
            state <= S_PLAN_WAIT;
          end
        end
        S_PLAN_WAIT: begin
          if (plan_rsp_valid & plan_req_write) begin
            state <= S_IDLE;
          end else if (plan_rsp_valid) begin
            state <= S_SEND;
          end
        end
        S_TRAJ: begin
          if (cfg_traj_ready & cfg_traj_write) begin
            state <= S_IDLE;
          end else if (cfg_traj_ready & cfg_traj_rvalid) begin
            state <= S_SEND;
          end else if (cfg_traj_ready) begin
            state <= S_TRAJ_WAIT;
          end
        end
        S_TRAJ_WAIT: begin
          if (cfg_traj_rvalid) begin
            state <= S_SEND;
          end
        end
        S_SEND: begin
          if (rsp_ready) begin
            send_index <= send_index + 3'd1;
            if (rsp_last) begin
              state <= S_IDLE;
            end
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // plan slot memory port
  assign plan_req_valid = (state == S_PLAN);
  assign plan_req_write = (header_opcode == OP_PLAN_WRITE);
  assign plan_req_addr  = header_field;
  assign plan_req_data  = {data_word[1], data_word[0]};

  // trajectory table port
  assign cfg_traj_valid = (state == S_TRAJ);
  assign cfg_traj_write = (header_opcode == OP_TRAJ_WRITE);
  assign cfg_traj_term  = header_field;
  assign cfg_traj_wdata = {data_word[0], data_word[1], data_word[2], data_word[3]};

  // --------------------------------------------------------------------------
  // Responses
  // --------------------------------------------------------------------------

  // Each read opcode is answered with the same opcode, header field only.
  always_comb begin
    response_header = {header_opcode, 19'b0, header_field};
    send_length     = 3'd5;
    if (header_opcode == OP_REG_READ) begin
      response_header[8] = 1'b0;
      send_length        = 3'd2;
    end else if (header_opcode == OP_PLAN_READ) begin
      send_length        = 3'd3;
    end
  end

  assign rsp_valid = (state == S_SEND);
  assign rsp_last  = (send_index == send_length - 3'd1);
  assign rsp_data  = (send_index == 3'd0) ? response_header : data_word[send_index[1:0] - 2'd1];

  // --------------------------------------------------------------------------
  // Register writes
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_go     <= 1'b0;
      write_settle <= 1'b0;
      time_arm     <= 1'b0;
      plan_commit  <= 1'b0;
    end else begin
      write_go     <= packet_end & packet_good & (opcode_now == OP_REG_WRITE) & ~rx_flush;
      write_settle <= write_go;
      time_arm     <= write_go & (write_addr == A_TIME_NEXT);
      plan_commit  <= write_go & (write_addr == A_PLAN_COMMIT);
    end
  end

  always_ff @(posedge core_clk) begin
    if (rx_take) begin
      write_addr  <= field_now;
      write_value <= rx_data;
    end
  end

  // small registers
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ctrl_run    <= 1'b0;
      pilot_count <= 4'd2;
    end else if (write_go) begin
      if (write_addr == A_CTRL) begin
        ctrl_run <= write_value[0];
      end
      if (write_addr == A_PILOT_COUNT) begin
        pilot_count <= write_value[3:0];
      end
    end
  end

  cfg_regs_field #(.WIDTH (20)) u_frame_len (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .write      (write_go & (write_addr == A_FRAME_LEN)),
    .value      (write_value[19:0]),
    .q          (frame_len)
  );

  cfg_regs_field #(.WIDTH (32)) u_time_next (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .write      (write_go & (write_addr == A_TIME_NEXT)),
    .value      (write_value),
    .q          (time_next)
  );

  cfg_regs_field #(.WIDTH (16)) u_frame_next (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .write      (write_go & (write_addr == A_FRAME_NEXT)),
    .value      (write_value[15:0]),
    .q          (frame_next)
  );

  cfg_regs_field #(.WIDTH (16)) u_pilot_offset (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .write      (write_go & (write_addr == A_PILOT_OFFSET)),
    .value      (write_value[15:0]),
    .q          (pilot_offset)
  );

  cfg_regs_field #(.WIDTH (16)) u_pilot_spacing (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .write      (write_go & (write_addr == A_PILOT_SPACING)),
    .value      (write_value[15:0]),
    .q          (pilot_spacing)
  );

  cfg_regs_field #(.WIDTH (32)) u_pilot_pattern (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .write      (write_go & (write_addr == A_PILOT_PATTERN)),
    .value      (write_value),
    .q          (pilot_pattern)
  );

  cfg_regs_field #(.WIDTH (32)) u_recip_f (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .write      (write_go & (write_addr == A_RECIP_F)),
    .value      (write_value),
    .q          (recip_f)
  );

  cfg_regs_field #(.WIDTH (32)) u_recip_r (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .write      (write_go & (write_addr == A_RECIP_R)),
    .value      (write_value),
    .q          (recip_r)
  );

  cfg_regs_field #(.WIDTH (32)) u_mag_threshold (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .write      (write_go & (write_addr == A_MAG_THRESHOLD)),
    .value      (write_value),
    .q          (mag_threshold)
  );

  cfg_regs_field #(.WIDTH (32)) u_clamp_f (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .write      (write_go & (write_addr == A_CLAMP_F)),
    .value      (write_value),
    .q          (clamp_f)
  );

  cfg_regs_field #(.WIDTH (32)) u_clamp_r (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .write      (write_go & (write_addr == A_CLAMP_R)),
    .value      (write_value),
    .q          (clamp_r)
  );

  cfg_regs_field #(.WIDTH (32)) u_delay_scale (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .write      (write_go & (write_addr == A_DELAY_SCALE)),
    .value      (write_value),
    .q          (delay_scale)
  );

  cfg_regs_field #(.WIDTH (16)) u_carrier_chan (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .write      (write_go & (write_addr == A_CARRIER_CHAN)),
    .value      (write_value[15:0]),
    .q          (carrier_chan)
  );

  // carrier table
  for (genvar carrier = 0; carrier < 16; carrier++) begin : g_carrier
    cfg_regs_field #(.WIDTH (32)) u_carrier_freq (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .scan_en    (scan_en),
      .write      (write_go & (write_addr == 8'h20 + 8'(carrier))),
      .value      (write_value),
      .q          (carrier_freq[32*carrier +: 32])
    );
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  always_comb begin
    burst_starts = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      burst_starts = burst_starts + {1'b0, lane_burst_start[lane]};
    end
  end

  assign counter_step[CNT_PKT_ERR]     = packet_errors;
  assign counter_step[CNT_PLAN_REJECT] = {1'b0, plan_rsp_valid & plan_req_write & plan_rsp_reject & ((state == S_PLAN) | (state == S_PLAN_WAIT))};
  assign counter_step[CNT_BURSTS]      = burst_starts;
  assign counter_step[CNT_WRITTEN]     = ev_written;
  assign counter_step[CNT_CANCELLED]   = ev_cancelled;
  assign counter_step[CNT_BROKEN]      = ev_broken;
  assign counter_step[CNT_MISSED]      = ev_missed;
  assign counter_step[CNT_EMPTY]       = ev_empty;
  assign counter_step[CNT_REPORT_DROP] = ev_report_drop;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int index = 0; index < COUNTERS; index++) begin
        counter[index] <= '0;
      end
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        counter[index] <= counter[index] + {14'b0, counter_step[index]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register read
  // --------------------------------------------------------------------------

  always_comb begin
    status_value = '0;
    status_value[0] = active_bank;
    status_value[1] = commit_pending;
    status_value[2] = seq_running;
    status_value[3] = gw_valid;
    for (int lane = 0; lane < LANES; lane++) begin
      status_value[8 + lane]  = lane_busy[lane];
      status_value[16 + lane] = lane_chan[lane];
    end
  end

  always_comb begin
    read_value = '0;
    if (header_field[7:4] == 4'h2) begin
      read_value = carrier_freq[32*header_field[3:0] +: 32];
    end else if (header_field[7:0] > A_CNT_OVERFLOW && header_field[7:0] <= A_CNT_OVERFLOW + 8'(COUNTERS)) begin
      read_value = {16'b0, counter[header_field[3:0] - 4'd1]};
    end else begin
      case (header_field[7:0])
        A_ID:            read_value = ID_VALUE;
        A_CTRL:          read_value = {31'b0, ctrl_run};
        A_STATUS:        read_value = status_value;
        A_FRAME_LEN:     read_value = {12'b0, frame_len};
        A_TIME_NEXT:     read_value = time_next;
        A_FRAME_NEXT:    read_value = {16'b0, frame_next};
        A_GW_TIME:       read_value = gw_time;
        A_GW_FRAME:      read_value = {16'b0, gw_frame};
        A_PILOT_OFFSET:  read_value = {16'b0, pilot_offset};
        A_PILOT_SPACING: read_value = {16'b0, pilot_spacing};
        A_PILOT_COUNT:   read_value = {28'b0, pilot_count};
        A_PILOT_PATTERN: read_value = pilot_pattern;
        A_RECIP_F:       read_value = recip_f;
        A_RECIP_R:       read_value = recip_r;
        A_MAG_THRESHOLD: read_value = mag_threshold;
        A_CLAMP_F:       read_value = clamp_f;
        A_CLAMP_R:       read_value = clamp_r;
        A_DELAY_SCALE:   read_value = delay_scale;
        A_CARRIER_CHAN:  read_value = {16'b0, carrier_chan};
        A_CNT_OVERFLOW:  read_value = {16'b0, ovf_count};
        default:         read_value = '0;
      endcase
    end
  end

endmodule
