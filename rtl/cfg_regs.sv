// Configuration and status registers on clk, served one request at a time.
// A request from the AXI4-Lite front end is taken, decoded, applied and read in
// three steps, and done is held until the front end drops its request. A SEEK
// write waits until the index search accepts it. A request that the front end
// withdraws before it is answered (its own reset) is finished without a done.
module cfg_regs
  import rpe_pkg::*;
#(
  parameter int STREAMS = 6
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic                     cfg_reset,
  input  logic                     req_valid,
  input  logic                     req_write,
  input  logic [11:0]              req_addr,
  input  logic [31:0]              req_wdata,
  input  logic                     req_full_strobe,
  output logic                     req_done,
  output logic [31:0]              req_rdata,
  output logic [1:0]               req_resp,
  output logic [STREAMS-1:0]       cap_enable,
  output logic [STREAMS-1:0][27:0] cap_ring_base,
  output logic [STREAMS-1:0][47:0] cap_lba_base,
  output logic [STREAMS-1:0][15:0] cap_region_extents,
  output logic [STREAMS-1:0][27:0] pb_ring_base,
  output logic [31:0]              rd_deadline,
  output logic [31:0]              wr_deadline,
  output logic                     pb_start_valid,
  output logic [STREAMS-1:0]       pb_start_mask,
  output logic                     pb_stop_valid,
  output logic [STREAMS-1:0]       pb_stop_mask,
  output logic                     seek_valid,
  input  logic                     seek_ready,
  output logic [3:0]               seek_pb_stream,
  output logic [3:0]               seek_src_stream,
  output logic [63:0]              seek_time,
  input  logic                     result_valid,
  input  logic [3:0]               result_pb_stream,
  input  logic [3:0]               result_src_stream,
  input  logic                     result_out_of_range,
  input  logic [31:0]              result_extent,
  input  logic [7:0]               result_block,
  input  logic [31:0]              cap_overflow_count,
  input  logic [31:0]              cap_protocol_error_count,
  input  logic [31:0]              cap_write_error_count,
  input  logic [STREAMS-1:0][31:0] cap_ts_mismatch_count,
  input  logic [STREAMS-1:0][31:0] cap_extent_count,
  input  logic [STREAMS-1:0][11:0] cap_short_length,
  input  logic [31:0]              sched_bad_cid_count,
  input  logic [31:0]              ra_read_error_count,
  input  logic [31:0]              ra_unexpected_count,
  input  logic [STREAMS-1:0]       pb_playing,
  input  logic [STREAMS-1:0]       pb_silent,
  input  logic [STREAMS-1:0]       pb_at_end,
  input  logic [STREAMS-1:0][31:0] pb_extent,
  input  logic [3:0]               pb_active_count,
  input  logic [31:0]              pb_underrun_count
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam logic [31:0] ID_VALUE = 32'h5250_4501;
  localparam logic [31:0] PARAMS_VALUE = {8'h00, 8'(queue_entries(STREAMS)), 8'(index_entries(STREAMS)), 4'h0, 4'(STREAMS)};

  // Access kinds
  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_RO = 2'd1;
  localparam logic [1:0] KIND_RW = 2'd2;
  localparam logic [1:0] KIND_WO = 2'd3;

  // Register groups
  localparam logic [1:0] GROUP_GLOBAL = 2'd0;
  localparam logic [1:0] GROUP_CAPTURE = 2'd1;
  localparam logic [1:0] GROUP_PLAYBACK = 2'd2;

  // Global register word indices (byte address / 4)
  localparam logic [5:0] INDEX_ID = 6'h00;
  localparam logic [5:0] INDEX_PARAMS = 6'h01;
  localparam logic [5:0] INDEX_CAP_ENABLE = 6'h04;
  localparam logic [5:0] INDEX_PB_START = 6'h05;
  localparam logic [5:0] INDEX_PB_STOP = 6'h06;
  localparam logic [5:0] INDEX_PB_STATUS = 6'h07;
  localparam logic [5:0] INDEX_SEEK_TIME_LO = 6'h08;
  localparam logic [5:0] INDEX_SEEK_TIME_HI = 6'h09;
  localparam logic [5:0] INDEX_SEEK = 6'h0A;
  localparam logic [5:0] INDEX_SEEK_STATUS = 6'h0B;
  localparam logic [5:0] INDEX_SEEK_EXTENT = 6'h0C;
  localparam logic [5:0] INDEX_RD_DEADLINE = 6'h10;
  localparam logic [5:0] INDEX_WR_DEADLINE = 6'h11;
  localparam logic [5:0] INDEX_CAP_OVERFLOW = 6'h20;
  localparam logic [5:0] INDEX_CAP_PROTOCOL_ERRORS = 6'h21;
  localparam logic [5:0] INDEX_CAP_WRITE_ERRORS = 6'h22;
  localparam logic [5:0] INDEX_PB_UNDERRUNS = 6'h23;
  localparam logic [5:0] INDEX_RD_ERRORS = 6'h24;
  localparam logic [5:0] INDEX_UNEXPECTED = 6'h25;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    ACCESS,
    SEEK_WAIT,
    FINISH
  } phase_t;

  // Encoding as written, so that the state flops keep their RTL names
  (* fsm_encoding = "none" *) phase_t phase;

  // Request taken from the front end
  // The request fields are used straight from the front end's registers in the
  // decode and access steps. They change only when the front end accepts another
  // access, which is never before this request is done, and after a front-end
  // reset not before the reset's minimum length has passed. A SEEK that waits
  // longer keeps its own copy in the seek request registers.
  logic take;
  logic orphan;

  assign take = phase == IDLE && req_valid && !req_done;

  // Decode
  logic [1:0] decode_kind;
  // Synthesis takes decode_group for a state machine, so its encoding is pinned too
  (* fsm_encoding = "none" *) logic [1:0] decode_group;
  logic [3:0] decode_stream;
  logic [2:0] decode_offset;
  logic [5:0] decode_index;

  logic [1:0] next_kind;
  logic [1:0] next_group;
  logic [3:0] next_stream;
  logic [6:0] block_number;
  logic [6:0] capture_number;
  logic [6:0] playback_number;

  assign block_number = req_addr[11:5];
  assign capture_number = block_number - 7'd8;
  assign playback_number = block_number - 7'd32;

  always_comb begin
    next_kind = KIND_NONE;
    next_group = GROUP_GLOBAL;
    next_stream = '0;
    if (req_addr[1:0] != 2'b00) begin
      next_kind = KIND_NONE;
    end else if (req_addr[11:8] == 4'h0) begin
      case (req_addr[7:2])
        INDEX_ID: next_kind = KIND_RO;
        INDEX_PARAMS: next_kind = KIND_RO;
        INDEX_CAP_ENABLE: next_kind = KIND_RW;
        INDEX_PB_START: next_kind = KIND_WO;
        INDEX_PB_STOP: next_kind = KIND_WO;
        INDEX_PB_STATUS: next_kind = KIND_RO;
        INDEX_SEEK_TIME_LO: next_kind = KIND_RW;
        INDEX_SEEK_TIME_HI: next_kind = KIND_RW;
        INDEX_SEEK: next_kind = KIND_WO;
        INDEX_SEEK_STATUS: next_kind = KIND_RO;
        INDEX_SEEK_EXTENT: next_kind = KIND_RO;
        INDEX_RD_DEADLINE: next_kind = KIND_RW;
        INDEX_WR_DEADLINE: next_kind = KIND_RW;
        INDEX_CAP_OVERFLOW: next_kind = KIND_RO;
        INDEX_CAP_PROTOCOL_ERRORS: next_kind = KIND_RO;
        INDEX_CAP_WRITE_ERRORS: next_kind = KIND_RO;
        INDEX_PB_UNDERRUNS: next_kind = KIND_RO;
        INDEX_RD_ERRORS: next_kind = KIND_RO;
        INDEX_UNEXPECTED: next_kind = KIND_RO;
        default: next_kind = KIND_NONE;
      endcase
    end else if (block_number >= 7'd8 && capture_number < 7'(STREAMS)) begin
      next_group = GROUP_CAPTURE;
      next_stream = capture_number[3:0];
      next_kind = (req_addr[4:2] < 3'd5) ? KIND_RW : KIND_RO;
    end else if (block_number >= 7'd32 && playback_number < 7'(STREAMS)) begin
      next_group = GROUP_PLAYBACK;
      next_stream = playback_number[3:0];
      case (req_addr[4:2])
        3'd0: next_kind = KIND_RW;
        3'd1: next_kind = KIND_RW;
        3'd2: next_kind = KIND_RO;
        3'd3: next_kind = KIND_RO;
        default: next_kind = KIND_NONE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase == DECODE) begin
      decode_kind <= next_kind;
      decode_group <= next_group;
      decode_stream <= next_stream;
      decode_offset <= req_addr[4:2];
      decode_index <= req_addr[7:2];
    end
  end

  // Write checks
  logic start_mask_empty;
  logic seek_stream_bad;
  logic write_refused;
  logic write_applied;
  logic config_write;
  logic [1:0] write_resp;

  assign start_mask_empty = req_wdata[STREAMS-1:0] == '0;
  assign seek_stream_bad = req_wdata[3:0] >= 4'(STREAMS) || req_wdata[11:8] >= 4'(STREAMS);

  always_comb begin
    write_refused = 1'b0;
    if (decode_group == GROUP_GLOBAL && decode_index == INDEX_PB_START) begin
      write_refused = (|pb_playing) || start_mask_empty;
    end else if (decode_group == GROUP_GLOBAL && decode_index == INDEX_SEEK) begin
      write_refused = seek_stream_bad;
    end
  end

  always_comb begin
    if (decode_kind == KIND_NONE) begin
      write_resp = RESP_DECERR;
    end else if (!req_full_strobe || decode_kind == KIND_RO || write_refused) begin
      write_resp = RESP_SLVERR;
    end else begin
      write_resp = RESP_OKAY;
    end
  end

  assign write_applied = phase == ACCESS && req_write && write_resp == RESP_OKAY;
  assign config_write = write_applied && decode_kind == KIND_RW;

  // Global configuration
  logic global_write;

  assign global_write = config_write && decode_group == GROUP_GLOBAL;

  gated_register #(
    .WIDTH (STREAMS)
  ) u_cap_enable (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .write   (global_write && decode_index == INDEX_CAP_ENABLE),
    .wdata   (req_wdata[STREAMS-1:0]),
    .value   (cap_enable)
  );

  gated_register #(
    .WIDTH (32)
  ) u_seek_time_low (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .write   (global_write && decode_index == INDEX_SEEK_TIME_LO),
    .wdata   (req_wdata),
    .value   (seek_time[31:0])
  );

  gated_register #(
    .WIDTH (32)
  ) u_seek_time_high (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .write   (global_write && decode_index == INDEX_SEEK_TIME_HI),
    .wdata   (req_wdata),
    .value   (seek_time[63:32])
  );

  gated_register #(
    .WIDTH       (32),
    .RESET_VALUE (32'd4096)
  ) u_rd_deadline (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .write   (global_write && decode_index == INDEX_RD_DEADLINE),
    .wdata   (req_wdata),
    .value   (rd_deadline)
  );

  gated_register #(
    .WIDTH       (32),
    .RESET_VALUE (32'd8192)
  ) u_wr_deadline (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .write   (global_write && decode_index == INDEX_WR_DEADLINE),
    .wdata   (req_wdata),
    .value   (wr_deadline)
  );

  // Capture stream configuration, one gated word per register
  for (genvar s = 0; s < STREAMS; s++) begin : g_capture
    logic write_here;

    assign write_here = config_write && decode_group == GROUP_CAPTURE && decode_stream == 4'(s);

    gated_register #(
      .WIDTH (20)
    ) u_ring_base_low (
      .clk     (clk),
      .reset   (reset),
      .scan_en (scan_en),
      .write   (write_here && decode_offset == 3'd0),
      .wdata   (req_wdata[31:12]),
      .value   (cap_ring_base[s][19:0])
    );

    gated_register #(
      .WIDTH (8)
    ) u_ring_base_high (
      .clk     (clk),
      .reset   (reset),
      .scan_en (scan_en),
      .write   (write_here && decode_offset == 3'd1),
      .wdata   (req_wdata[7:0]),
      .value   (cap_ring_base[s][27:20])
    );

    gated_register #(
      .WIDTH (32)
    ) u_lba_base_low (
      .clk     (clk),
      .reset   (reset),
      .scan_en (scan_en),
      .write   (write_here && decode_offset == 3'd2),
      .wdata   (req_wdata),
      .value   (cap_lba_base[s][31:0])
    );

    gated_register #(
      .WIDTH (16)
    ) u_lba_base_high (
      .clk     (clk),
      .reset   (reset),
      .scan_en (scan_en),
      .write   (write_here && decode_offset == 3'd3),
      .wdata   (req_wdata[15:0]),
      .value   (cap_lba_base[s][47:32])
    );

    gated_register #(
      .WIDTH (16)
    ) u_region (
      .clk     (clk),
      .reset   (reset),
      .scan_en (scan_en),
      .write   (write_here && decode_offset == 3'd4),
      .wdata   (req_wdata[15:0]),
      .value   (cap_region_extents[s])
    );
  end

  // Playback stream configuration, one gated word per register
  for (genvar s = 0; s < STREAMS; s++) begin : g_playback
    logic write_here;

    assign write_here = config_write && decode_group == GROUP_PLAYBACK && decode_stream == 4'(s);

    gated_register #(
      .WIDTH (20)
    ) u_ring_base_low (
      .clk     (clk),
      .reset   (reset),
      .scan_en (scan_en),
      .write   (write_here && decode_offset == 3'd0),
      .wdata   (req_wdata[31:12]),
      .value   (pb_ring_base[s][19:0])
    );

    gated_register #(
      .WIDTH (8)
    ) u_ring_base_high (
      .clk     (clk),
      .reset   (reset),
      .scan_en (scan_en),
      .write   (write_here && decode_offset == 3'd1),
      .wdata   (req_wdata[7:0]),
      .value   (pb_ring_base[s][27:20])
    );
  end

  // Playback start and stop
  logic command_write;

  assign command_write = write_applied && decode_kind == KIND_WO && decode_group == GROUP_GLOBAL;

  always_ff @(posedge clk) begin
    if (reset) begin
      pb_start_valid <= 1'b0;
      pb_stop_valid <= 1'b0;
    end else begin
      pb_start_valid <= command_write && decode_index == INDEX_PB_START;
      pb_stop_valid <= command_write && decode_index == INDEX_PB_STOP;
    end
  end

  always_ff @(posedge clk) begin
    if (command_write && decode_index == INDEX_PB_START) begin
      pb_start_mask <= req_wdata[STREAMS-1:0];
    end
    if (command_write && decode_index == INDEX_PB_STOP) begin
      pb_stop_mask <= req_wdata[STREAMS-1:0];
    end
  end

  // Seek request, held until the index search accepts it
  logic seek_start;
  logic seek_accept;

  assign seek_start = command_write && decode_index == INDEX_SEEK;
  assign seek_accept = seek_valid && seek_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      seek_valid <= 1'b0;
    end else if (seek_start) begin
      seek_valid <= 1'b1;
    end else if (seek_ready) begin
      seek_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (seek_start) begin
      seek_pb_stream <= req_wdata[3:0];
      seek_src_stream <= req_wdata[11:8];
    end
  end

  // Seek status
  // The done bit clears when the search accepts the seek, not when the write is
  // taken, so that a result of the previous seek arriving meanwhile is not
  // mistaken for this one. A result in the accepting cycle belongs to the
  // previous seek.
  logic        seek_done;
  logic        seek_out_of_range;
  logic [3:0]  seek_result_pb_stream;
  logic [3:0]  seek_result_src_stream;
  logic [7:0]  seek_result_block;
  logic [31:0] seek_result_extent;

  always_ff @(posedge clk) begin
    if (reset) begin
      seek_done <= 1'b0;
      seek_out_of_range <= 1'b0;
      seek_result_pb_stream <= '0;
      seek_result_src_stream <= '0;
      seek_result_block <= '0;
      seek_result_extent <= '0;
    end else begin
      if (seek_accept) begin
        seek_done <= 1'b0;
      end else if (result_valid) begin
        seek_done <= 1'b1;
      end
      if (result_valid) begin
        seek_out_of_range <= result_out_of_range;
        seek_result_pb_stream <= result_pb_stream;
        seek_result_src_stream <= result_src_stream;
        seek_result_block <= result_block;
        seek_result_extent <= result_extent;
      end
    end
  end

  // Unexpected completions of both units
  logic [31:0] unexpected_total;

  always_ff @(posedge clk) begin
    unexpected_total <= ra_unexpected_count + sched_bad_cid_count;
  end

  // Read, first level: global word and stream word
  logic [31:0] global_word;
  logic [31:0] stream_word;
  logic [31:0] global_read;
  logic [31:0] stream_read;
  logic [11:0] playing_word;

  assign playing_word = 12'(pb_playing);

  always_comb begin
    case (decode_index)
      INDEX_ID: global_word = ID_VALUE;
      INDEX_PARAMS: global_word = PARAMS_VALUE;
      INDEX_CAP_ENABLE: global_word = 32'(cap_enable);
      INDEX_PB_STATUS: global_word = {4'h0, pb_active_count, 12'h000, playing_word};
      INDEX_SEEK_TIME_LO: global_word = seek_time[31:0];
      INDEX_SEEK_TIME_HI: global_word = seek_time[63:32];
      INDEX_SEEK_STATUS: global_word = {8'h00, seek_result_block, 4'h0, seek_result_src_stream, seek_result_pb_stream, 2'b00, seek_out_of_range, seek_done};
      INDEX_SEEK_EXTENT: global_word = seek_result_extent;
      INDEX_RD_DEADLINE: global_word = rd_deadline;
      INDEX_WR_DEADLINE: global_word = wr_deadline;
      INDEX_CAP_OVERFLOW: global_word = cap_overflow_count;
      INDEX_CAP_PROTOCOL_ERRORS: global_word = cap_protocol_error_count;
      INDEX_CAP_WRITE_ERRORS: global_word = cap_write_error_count;
      INDEX_PB_UNDERRUNS: global_word = pb_underrun_count;
      INDEX_RD_ERRORS: global_word = ra_read_error_count;
      INDEX_UNEXPECTED: global_word = unexpected_total;
      default: global_word = '0;
    endcase
  end

  logic [27:0] capture_ring;
  logic [47:0] capture_lba;
  logic [27:0] playback_ring;

  always_comb begin
    stream_word = '0;
    capture_ring = '0;
    capture_lba = '0;
    playback_ring = '0;
    for (int s = 0; s < STREAMS; s++) begin
      if (decode_stream == 4'(s)) begin
        capture_ring = cap_ring_base[s];
        capture_lba = cap_lba_base[s];
        playback_ring = pb_ring_base[s];
        if (decode_group == GROUP_CAPTURE) begin
          case (decode_offset)
            3'd0: stream_word = {capture_ring[19:0], 12'h000};
            3'd1: stream_word = {24'h000000, capture_ring[27:20]};
            3'd2: stream_word = capture_lba[31:0];
            3'd3: stream_word = {16'h0000, capture_lba[47:32]};
            3'd4: stream_word = {16'h0000, cap_region_extents[s]};
            3'd5: stream_word = cap_ts_mismatch_count[s];
            3'd6: stream_word = cap_extent_count[s];
            default: stream_word = {20'h00000, cap_short_length[s]};
          endcase
        end else begin
          case (decode_offset)
            3'd0: stream_word = {playback_ring[19:0], 12'h000};
            3'd1: stream_word = {24'h000000, playback_ring[27:20]};
            3'd2: stream_word = pb_extent[s];
            default: stream_word = {29'h00000000, pb_at_end[s], pb_silent[s], pb_playing[s]};
          endcase
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    global_read <= global_word;
    stream_read <= stream_word;
  end

  // Response
  logic [1:0] access_resp;

  always_ff @(posedge clk) begin
    if (phase == ACCESS) begin
      if (req_write) begin
        access_resp <= write_resp;
      end else if (decode_kind == KIND_NONE) begin
        access_resp <= RESP_DECERR;
      end else begin
        access_resp <= RESP_OKAY;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == FINISH) begin
      req_resp <= access_resp;
      if (decode_kind == KIND_NONE) begin
        req_rdata <= '0;
      end else if (decode_group == GROUP_GLOBAL) begin
        req_rdata <= global_read;
      end else begin
        req_rdata <= stream_read;
      end
    end
  end

  // Request sequence and done handshake
  // Done is held until the front end drops its request. A request seen dropped
  // before it is answered was withdrawn by a front-end reset. It still finishes
  // (a write is applied) but raises no done, which the front end would otherwise
  // take as the answer to its next request.
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= IDLE;
      orphan <= 1'b0;
      req_done <= 1'b0;
    end else begin
      if (take) begin
        orphan <= 1'b0;
      end else if (!req_valid) begin
        orphan <= 1'b1;
      end

      if (req_done && !req_valid) begin
        req_done <= 1'b0;
      end

      case (phase)
        IDLE: begin
          if (take) begin
            phase <= DECODE;
          end
        end
        DECODE: begin
          phase <= ACCESS;
        end
        ACCESS: begin
          if (seek_start) begin
            phase <= SEEK_WAIT;
          end else begin
            phase <= FINISH;
          end
        end
        SEEK_WAIT: begin
          if (seek_ready) begin
            phase <= FINISH;
          end
        end
        FINISH: begin
          phase <= IDLE;
          req_done <= req_valid && !orphan;
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

endmodule
