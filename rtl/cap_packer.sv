// Capture packer and index builder. Each capture packet is checked beat by beat and
// staged, and at its last beat a context engine updates the stream's extent, ring slot
// and timestamp state, writes the index entry of a new extent and the length of an
// extent that closes. Staged packets leave in order as one 16-beat burst each into the
// stream's DRAM ring, and a ring slot's NVMe write is queued once every B of its block
// is back and released when the write completes.
module cap_packer
  import rpe_pkg::*;
#(
  parameter int STREAMS = 6
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  input  logic [STREAMS-1:0]        cap_enable,
  input  logic [STREAMS-1:0][27:0]  cap_ring_base,
  input  logic [STREAMS-1:0][47:0]  cap_lba_base,
  input  logic [STREAMS-1:0][15:0]  cap_region_extents,

  input  logic                      in_valid,
  output logic                      in_ready,
  input  logic [255:0]              in_data,
  input  logic [63:0]               in_user,
  input  logic [3:0]                in_id,
  input  logic                      in_last,

  output logic                      aw_valid,
  input  logic                      aw_ready,
  output logic [39:0]               aw_addr,
  output logic                      w_valid,
  input  logic                      w_ready,
  output logic [255:0]              w_data,
  output logic                      w_last,
  input  logic                      b_valid,
  output logic                      b_ready,
  input  logic [1:0]                b_resp,

  output logic                      wq_valid,
  input  logic                      wq_ready,
  output logic [3:0]                wq_stream,
  output logic [3:0]                wq_slot,
  output logic [47:0]               wq_lba,
  input  logic                      wc_valid,
  input  logic [3:0]                wc_stream,
  input  logic [3:0]                wc_slot,
  input  logic                      wc_error,

  output logic                      ix_valid,
  input  logic                      ix_ready,
  output logic [3:0]                ix_stream,
  output logic [31:0]               ix_extent,
  output logic [63:0]               ix_timestamp,

  output logic                      length_valid,
  input  logic                      length_ready,
  output logic [3:0]                length_stream,
  output logic [31:0]               length_extent,
  output logic [11:0]               length_packets,

  output logic [STREAMS-1:0][39:0]  written_end,
  output logic [31:0]               overflow_count,
  output logic [31:0]               protocol_error_count,
  output logic [31:0]               write_error_count,
  output logic [STREAMS-1:0][31:0]  ts_mismatch_count,
  output logic [STREAMS-1:0][31:0]  extent_count,
  output logic [STREAMS-1:0][11:0]  short_length
);

  localparam int B_DEPTH = 64;

  // Stream select helpers
  function automatic logic [STREAMS-1:0] select_of(input logic [3:0] stream);
    logic [STREAMS-1:0] select;
    for (int s = 0; s < STREAMS; s++) begin
      select[s] = stream == 4'(s);
    end
    return select;
  endfunction

  function automatic logic [3:0] stream_of(input logic [STREAMS-1:0] select);
    logic [3:0] stream;
    stream = '0;
    for (int s = 0; s < STREAMS; s++) begin
      stream = stream | (select[s] ? 4'(s) : 4'd0);
    end
    return stream;
  endfunction

  // The capture link never stalls, and B responses always have room
  assign in_ready = 1'b1;
  assign b_ready = 1'b1;

  // Per-stream state seen by the shared engines
  logic [STREAMS-1:0]        stop_request;
  logic [STREAMS-1:0][63:0]  ctx_expected;
  logic [STREAMS-1:0]        ctx_active;
  logic [STREAMS-1:0][10:0]  ctx_index;
  logic [STREAMS-1:0][3:0]   ctx_slot;
  logic [STREAMS-1:0][31:0]  ctx_extents;
  logic [STREAMS-1:0][31:0]  ctx_mismatches;
  logic [STREAMS-1:0][6:0]   ctx_count;
  logic [STREAMS-1:0][11:0]  ctx_short;
  logic [STREAMS-1:0][6:0]   ctx_target;
  logic [STREAMS-1:0]        slot_available;
  logic [STREAMS-1:0]        block_ready;
  logic [STREAMS-1:0][3:0]   stream_queue_slot;
  logic [STREAMS-1:0]        stream_first;
  logic [STREAMS-1:0][15:0]  stream_extent_slot;
  logic [STREAMS-1:0][7:0]   stream_next_block;
  logic [STREAMS-1:0]        stream_started;
  logic [STREAMS-1:0]        completion_hit;

  // Packet checks
  logic       in_packet;
  logic       discard;
  logic [3:0] beat;
  logic [3:0] packet_id;
  logic [63:0] packet_user;
  logic       packet_after_stop;
  logic [5:0] claim_ptr;
  logic [5:0] read_ptr;

  logic [STREAMS-1:0] id_match;
  logic               id_known;
  logic               id_enabled;
  logic               id_stopping;
  logic               slot_free;
  logic               first_beat;
  logic               first_bad;
  logic               first_accept;
  logic               first_overflow;
  logic               middle_beat;
  logic               id_change;
  logic               early_last;
  logic               missing_last;
  logic               commit;
  logic               beat_write;
  logic               protocol_error;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      id_match[s] = in_id == 4'(s);
    end
  end

  assign id_known = |id_match;
  assign id_enabled = |(id_match & cap_enable);
  assign id_stopping = |(id_match & stop_request);
  assign slot_free = !(claim_ptr[4:0] == read_ptr[4:0] && claim_ptr[5] != read_ptr[5]);

  assign first_beat = in_valid && !discard && !in_packet;
  assign first_bad = first_beat && (!id_known || !id_enabled || in_last);
  assign first_overflow = first_beat && !first_bad && !slot_free;
  assign first_accept = first_beat && !first_bad && slot_free;

  assign middle_beat = in_valid && in_packet;
  assign id_change = middle_beat && in_id != packet_id;
  assign early_last = middle_beat && !id_change && in_last && beat != 4'd15;
  assign missing_last = middle_beat && !id_change && !in_last && beat == 4'd15;
  assign commit = middle_beat && !id_change && in_last && beat == 4'd15;

  assign beat_write = first_accept || (middle_beat && !id_change && !early_last && !missing_last);
  assign protocol_error = first_bad || id_change || early_last || missing_last;

  logic       context_write;
  logic       context_stop;
  logic [3:0] context_stream;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_packet <= 1'b0;
      discard <= 1'b0;
      claim_ptr <= '0;
    end else begin
      if (first_accept) begin
        in_packet <= 1'b1;
      end else if (id_change || early_last || missing_last || commit) begin
        in_packet <= 1'b0;
      end

      if (in_valid) begin
        if (discard) begin
          discard <= !in_last;
        end else if (first_bad || id_change) begin
          discard <= !in_last;
        end else if (first_overflow || missing_last) begin
          discard <= 1'b1;
        end
      end

      if (commit) begin
        claim_ptr <= claim_ptr + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_accept) begin
      beat <= 4'd1;
      packet_id <= in_id;
      packet_user <= in_user;
    end else if (beat_write) begin
      beat <= beat + 4'd1;
    end

    // A packet that begins while its stream has a stop pending belongs after that stop
    if (first_accept) begin
      packet_after_stop <= id_stopping && !(context_write && context_stop && context_stream == in_id);
    end else if (context_write && context_stop && context_stream == packet_id) begin
      packet_after_stop <= 1'b0;
    end
  end

  // Drop counters
  // The drop events are registered first, so that the 32-bit increments get a
  // cycle of their own. A count shows a drop one cycle after it.
  logic overflow_event;
  logic protocol_error_event;

  always_ff @(posedge clk) begin
    if (reset) begin
      overflow_event <= 1'b0;
      protocol_error_event <= 1'b0;
      overflow_count <= '0;
      protocol_error_count <= '0;
    end else begin
      overflow_event <= first_overflow;
      protocol_error_event <= protocol_error;
      if (overflow_event) begin
        overflow_count <= overflow_count + 32'd1;
      end
      if (protocol_error_event) begin
        protocol_error_count <= protocol_error_count + 32'd1;
      end
    end
  end

  // Commit event for the context engine
  logic        event_valid;
  logic [3:0]  event_stream;
  logic [63:0] event_user;
  logic        event_after_stop;
  logic        event_take;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_valid <= 1'b0;
    end else if (commit) begin
      event_valid <= 1'b1;
    end else if (event_take) begin
      event_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      event_stream <= packet_id;
      event_user <= packet_user;
      event_after_stop <= packet_after_stop;
    end else if (context_write && context_stop && context_stream == event_stream) begin
      event_after_stop <= 1'b0;
    end
  end

  // Staging array
  logic [5:0] aw_ptr;
  logic [2:0] read_pair;
  logic       read_request;
  logic       read_accept;

  assign read_request = read_ptr != aw_ptr;

  cap_staging u_staging (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .beat_valid   (beat_write),
    .beat_addr    ({claim_ptr[4:0], first_accept ? 4'd0 : beat}),
    .beat_data    (in_data),
    .read_request (read_request),
    .read_addr    ({read_ptr[4:0], read_pair}),
    .read_last    (read_pair == 3'd7),
    .read_accept  (read_accept),
    .w_valid      (w_valid),
    .w_ready      (w_ready),
    .w_data       (w_data),
    .w_last       (w_last)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      read_ptr <= '0;
      read_pair <= '0;
    end else if (read_accept) begin
      read_pair <= read_pair + 3'd1;
      if (read_pair == 3'd7) begin
        read_ptr <= read_ptr + 6'd1;
      end
    end
  end

  // Context engine
  typedef enum logic [1:0] {
    CONTEXT_IDLE,
    CONTEXT_LOAD,
    CONTEXT_COMPARE,
    CONTEXT_WRITE
  } context_state_t;

  // Encoding as written, so that the state flops keep their RTL names
  (* fsm_encoding = "none" *) context_state_t context_state;
  logic [STREAMS-1:0] context_select;
  logic [STREAMS-1:0] stop_eligible;
  logic [STREAMS-1:0] stop_pick;
  logic               event_first;
  logic [5:0]         ready_ptr;

  logic [63:0] work_expected;
  logic        work_active;
  logic [10:0] work_index;
  logic [3:0]  work_slot;
  logic [31:0] work_extents;
  logic [31:0] work_mismatches;
  logic [6:0]  work_count;
  logic [11:0] work_short;
  logic [6:0]  work_target;
  logic        work_mismatch;
  logic [28:0] expected_low;
  logic [31:0] expected_high;
  logic [10:0] index_plus;
  logic [3:0]  slot_plus;
  logic [31:0] extents_plus;
  logic [31:0] mismatches_plus;
  logic [6:0]  count_plus;

  // Stop of a stream waits for a packet of it that began before the stop
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      stop_eligible[s] = stop_request[s]
        && !(in_packet && packet_id == 4'(s) && !packet_after_stop)
        && !(event_valid && event_stream == 4'(s) && !event_after_stop);
    end
  end

  assign stop_pick = stop_eligible & ~(stop_eligible - 1'b1);

  assign event_first = event_valid && !(event_after_stop && |(select_of(event_stream) & stop_request));

  always_ff @(posedge clk) begin
    if (reset) begin
      context_state <= CONTEXT_IDLE;
      context_select <= '0;
      context_stream <= '0;
      context_stop <= 1'b0;
    end else begin
      case (context_state)
        CONTEXT_IDLE: begin
          if (event_first) begin
            context_select <= select_of(event_stream);
            context_stream <= event_stream;
            context_stop <= 1'b0;
            context_state <= CONTEXT_LOAD;
          end else if (|stop_eligible) begin
            context_select <= stop_pick;
            context_stream <= stream_of(stop_pick);
            context_stop <= 1'b1;
            context_state <= CONTEXT_LOAD;
          end
        end
        CONTEXT_LOAD: begin
          context_state <= CONTEXT_COMPARE;
        end
        CONTEXT_COMPARE: begin
          context_state <= CONTEXT_WRITE;
        end
        default: begin
          if (context_write) begin
            context_state <= CONTEXT_IDLE;
          end
        end
      endcase
    end
  end

  // Selected stream context
  logic [63:0] pick_expected;
  logic [10:0] pick_index;
  logic [3:0]  pick_slot;
  logic [31:0] pick_extents;
  logic [31:0] pick_mismatches;
  logic [6:0]  pick_count;
  logic [11:0] pick_short;
  logic [6:0]  pick_target;

  always_comb begin
    pick_expected = '0;
    pick_index = '0;
    pick_slot = '0;
    pick_extents = '0;
    pick_mismatches = '0;
    pick_count = '0;
    pick_short = '0;
    pick_target = '0;
    for (int s = 0; s < STREAMS; s++) begin
      pick_expected = pick_expected | (ctx_expected[s] & {64{context_select[s]}});
      pick_index = pick_index | (ctx_index[s] & {11{context_select[s]}});
      pick_slot = pick_slot | (ctx_slot[s] & {4{context_select[s]}});
      pick_extents = pick_extents | (ctx_extents[s] & {32{context_select[s]}});
      pick_mismatches = pick_mismatches | (ctx_mismatches[s] & {32{context_select[s]}});
      pick_count = pick_count | (ctx_count[s] & {7{context_select[s]}});
      pick_short = pick_short | (ctx_short[s] & {12{context_select[s]}});
      pick_target = pick_target | (ctx_target[s] & {7{context_select[s]}});
    end
  end

  always_ff @(posedge clk) begin
    if (context_state == CONTEXT_LOAD) begin
      work_expected <= pick_expected;
      work_active <= |(context_select & ctx_active);
      work_index <= pick_index;
      work_slot <= pick_slot;
      work_extents <= pick_extents;
      work_mismatches <= pick_mismatches;
      work_count <= pick_count;
      work_short <= pick_short;
      work_target <= pick_target;
    end
  end

  // Timestamp check and the increments
  always_ff @(posedge clk) begin
    if (context_state == CONTEXT_COMPARE) begin
      work_mismatch <= !context_stop && work_active && event_user != work_expected;
      expected_low <= {1'b0, event_user[31:4]} + 29'd1;
      expected_high <= event_user[63:32] + 32'd1;
      index_plus <= work_index + 11'd1;
      slot_plus <= work_slot + 4'd1;
      extents_plus <= work_extents + 32'd1;
      mismatches_plus <= work_mismatches + 32'd1;
      count_plus <= work_count + 7'd1;
    end
  end

  // New context of the stream
  logic        work_open;
  logic        work_close;
  logic        work_partial;
  logic        new_extent;
  logic [10:0] packet_index;
  logic [3:0]  packet_slot;
  logic [10:0] new_index;
  logic [3:0]  new_slot;
  logic [31:0] new_extents;
  logic [31:0] new_mismatches;
  logic [6:0]  new_count;
  logic        new_active;
  logic [63:0] new_expected;
  logic [11:0] new_short;
  logic [6:0]  new_target;

  assign work_open = work_index != 11'd0;
  assign work_partial = work_index[2:0] != 3'd0;
  assign work_close = context_stop ? work_open : work_mismatch && work_open;
  assign new_extent = !context_stop && (!work_open || work_mismatch);
  assign packet_index = new_extent ? 11'd0 : work_index;
  assign packet_slot = (work_close && work_partial) ? slot_plus : work_slot;

  // Reset is applied here once. Every context gate is open during reset and loads zeros.
  always_comb begin
    if (reset) begin
      new_expected = '0;
      new_index = '0;
      new_slot = '0;
      new_extents = '0;
      new_mismatches = '0;
      new_count = '0;
      new_active = 1'b0;
      new_short = '0;
      new_target = '0;
    end else if (context_stop) begin
      new_short = work_close ? {1'b0, work_index} : work_short;
      new_target = work_close ? work_count : work_target;
      new_expected = work_expected;
      new_index = '0;
      new_slot = packet_slot;
      new_extents = work_extents;
      new_mismatches = work_mismatches;
      new_count = work_count;
      new_active = 1'b0;
    end else begin
      new_short = work_close ? {1'b0, work_index} : work_short;
      new_target = work_target;
      new_expected = {expected_low[28] ? expected_high : event_user[63:32], expected_low[27:0], event_user[3:0]};
      new_index = new_extent ? 11'd1 : index_plus;
      new_slot = (!new_extent && work_index[2:0] == 3'd7) ? slot_plus : packet_slot;
      new_extents = new_extent ? extents_plus : work_extents;
      new_mismatches = work_mismatch ? mismatches_plus : work_mismatches;
      new_count = count_plus;
      new_active = 1'b1;
    end
  end

  // Write back once a pending index entry or length has gone
  logic full_close;
  logic length_close;
  logic index_wait;

  assign full_close = !context_stop && !new_extent && work_index == 11'd2047;
  assign length_close = work_close || full_close;
  assign index_wait = (new_extent && ix_valid) || (length_close && length_valid);
  assign context_write = context_state == CONTEXT_WRITE && !index_wait;
  assign event_take = context_write && !context_stop;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_ptr <= '0;
    end else if (event_take) begin
      ready_ptr <= ready_ptr + 6'd1;
    end
  end

  // Index entry of a new extent
  always_ff @(posedge clk) begin
    if (reset) begin
      ix_valid <= 1'b0;
    end else if (event_take && new_extent) begin
      ix_valid <= 1'b1;
    end else if (ix_ready) begin
      ix_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (event_take && new_extent) begin
      ix_stream <= context_stream;
      ix_extent <= work_extents;
      ix_timestamp <= event_user;
    end
  end

  // Length of the extent that closes, short or full
  always_ff @(posedge clk) begin
    if (reset) begin
      length_valid <= 1'b0;
    end else if (context_write && length_close) begin
      length_valid <= 1'b1;
    end else if (length_ready) begin
      length_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (context_write && length_close) begin
      length_stream <= context_stream;
      length_extent <= work_extents - 32'd1;
      length_packets <= full_close ? 12'd2048 : {1'b0, work_index};
    end
  end

  // Packet descriptors in staging order
  typedef struct packed {
    logic [3:0] stream;
    logic [3:0] slot;
    logic [2:0] packet;
    logic       extent_first;
    logic       extent_last;
  } descriptor_t;

  descriptor_t descriptor [32];

  always_ff @(posedge clk) begin
    if (event_take) begin
      descriptor[ready_ptr[4:0]] <= '{
        stream:       context_stream,
        slot:         packet_slot,
        packet:       packet_index[2:0],
        extent_first: new_extent,
        extent_last:  packet_index == 11'd2047
      };
    end
  end

  // AW issue
  typedef enum logic [1:0] {
    AW_IDLE,
    AW_BASE,
    AW_CHECK,
    AW_ISSUE
  } aw_state_t;

  // Encoding as written, so that the state flops keep their RTL names
  (* fsm_encoding = "none" *) aw_state_t aw_state;
  descriptor_t aw_descriptor;
  logic [STREAMS-1:0] aw_select;
  logic [27:0] aw_base;
  logic [27:0] aw_base_selected;
  logic        aw_free;
  logic        aw_fire;
  logic [6:0]  b_write_ptr;
  logic [6:0]  b_read_ptr;
  logic        b_room;

  assign b_room = (b_write_ptr - b_read_ptr) != 7'(B_DEPTH);
  assign aw_fire = aw_valid && aw_ready;

  always_comb begin
    aw_base_selected = '0;
    for (int s = 0; s < STREAMS; s++) begin
      aw_base_selected = aw_base_selected | (cap_ring_base[s] & {28{aw_select[s]}});
    end
  end

  // A packet that opens a block waits until the ring slot is free
  assign aw_free = aw_descriptor.packet != 3'd0 || |(aw_select & slot_available);

  always_ff @(posedge clk) begin
    if (reset) begin
      aw_state <= AW_IDLE;
      aw_valid <= 1'b0;
      aw_ptr <= '0;
    end else begin
      case (aw_state)
        AW_IDLE: begin
          if (ready_ptr != aw_ptr) begin
            aw_state <= AW_BASE;
          end
        end
        AW_BASE: begin
          aw_state <= AW_CHECK;
        end
        AW_CHECK: begin
          if (aw_free && b_room) begin
            aw_valid <= 1'b1;
            aw_state <= AW_ISSUE;
          end
        end
        default: begin
          if (aw_ready) begin
            aw_valid <= 1'b0;
            aw_ptr <= aw_ptr + 6'd1;
            aw_state <= AW_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (aw_state == AW_IDLE) begin
      aw_descriptor <= descriptor[aw_ptr[4:0]];
      aw_select <= select_of(descriptor[aw_ptr[4:0]].stream);
    end
    if (aw_state == AW_BASE) begin
      aw_base <= aw_base_selected;
    end
    if (aw_state == AW_CHECK) begin
      aw_addr <= {aw_base + 28'(aw_descriptor.slot), aw_descriptor.packet, 9'd0};
    end
  end

  // B tracking
  typedef struct packed {
    logic [3:0] stream;
    logic       extent_first;
    logic       extent_last;
    logic       block_last;
  } burst_t;

  burst_t burst [B_DEPTH];
  burst_t b_event;
  logic   b_pop;
  logic   b_event_valid;
  logic   b_event_error;

  assign b_pop = b_valid && b_write_ptr != b_read_ptr;

  always_ff @(posedge clk) begin
    if (reset) begin
      b_write_ptr <= '0;
      b_read_ptr <= '0;
      b_event_valid <= 1'b0;
    end else begin
      if (aw_fire) begin
        b_write_ptr <= b_write_ptr + 7'd1;
      end
      if (b_pop) begin
        b_read_ptr <= b_read_ptr + 7'd1;
      end
      b_event_valid <= b_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_fire) begin
      burst[b_write_ptr[5:0]] <= '{
        stream:       aw_descriptor.stream,
        extent_first: aw_descriptor.extent_first,
        extent_last:  aw_descriptor.extent_last,
        block_last:   aw_descriptor.packet == 3'd7
      };
    end
    if (b_pop) begin
      b_event <= burst[b_read_ptr[5:0]];
      b_event_error <= b_resp != 2'b00;
    end
  end

  // NVMe write queueing
  typedef enum logic [2:0] {
    QUEUE_IDLE,
    QUEUE_OFFSET,
    QUEUE_ADD,
    QUEUE_SUM,
    QUEUE_WAIT
  } queue_state_t;

  // Encoding as written, so that the state flops keep their RTL names
  (* fsm_encoding = "none" *) queue_state_t queue_state;
  logic [3:0]   queue_scan;
  logic [STREAMS-1:0] queue_select;
  logic         queue_pick_first;
  logic         queue_pick_started;
  logic [15:0]  queue_pick_extent;
  logic [7:0]   queue_pick_block;
  logic [15:0]  queue_region;
  logic [47:0]  queue_base;
  logic [15:0]  queue_extent;
  logic [7:0]   queue_block;
  logic [16:0]  extent_next;
  logic [24:0]  lba_low;
  logic [23:0]  lba_high;
  logic         queue_accept;
  logic [STREAMS-1:0] scan_select;

  assign scan_select = select_of(queue_scan);
  assign queue_accept = wq_valid && wq_ready;
  assign extent_next = {1'b0, queue_pick_extent} + 17'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_state <= QUEUE_IDLE;
      queue_scan <= '0;
      queue_select <= '0;
      wq_valid <= 1'b0;
    end else begin
      case (queue_state)
        QUEUE_IDLE: begin
          if (|(scan_select & block_ready)) begin
            queue_select <= scan_select;
            queue_state <= QUEUE_OFFSET;
          end else begin
            queue_scan <= (queue_scan == 4'(STREAMS - 1)) ? 4'd0 : queue_scan + 4'd1;
          end
        end
        QUEUE_OFFSET: begin
          queue_state <= QUEUE_ADD;
        end
        QUEUE_ADD: begin
          queue_state <= QUEUE_SUM;
        end
        QUEUE_SUM: begin
          wq_valid <= 1'b1;
          queue_state <= QUEUE_WAIT;
        end
        default: begin
          if (wq_ready) begin
            wq_valid <= 1'b0;
            queue_scan <= (queue_scan == 4'(STREAMS - 1)) ? 4'd0 : queue_scan + 4'd1;
            queue_state <= QUEUE_IDLE;
          end
        end
      endcase
    end
  end

  logic [15:0] scan_extent;
  logic [7:0]  scan_block;
  logic [15:0] scan_region;
  logic [47:0] scan_base;
  logic [3:0]  scan_slot;

  always_comb begin
    scan_extent = '0;
    scan_block = '0;
    scan_region = '0;
    scan_base = '0;
    scan_slot = '0;
    for (int s = 0; s < STREAMS; s++) begin
      scan_extent = scan_extent | (stream_extent_slot[s] & {16{scan_select[s]}});
      scan_block = scan_block | (stream_next_block[s] & {8{scan_select[s]}});
      scan_region = scan_region | (cap_region_extents[s] & {16{scan_select[s]}});
      scan_base = scan_base | (cap_lba_base[s] & {48{scan_select[s]}});
      scan_slot = scan_slot | (stream_queue_slot[s] & {4{scan_select[s]}});
    end
  end

  always_ff @(posedge clk) begin
    if (queue_state == QUEUE_IDLE) begin
      queue_pick_first <= |(scan_select & stream_first);
      queue_pick_started <= |(scan_select & stream_started);
      queue_pick_extent <= scan_extent;
      queue_pick_block <= scan_block;
      queue_region <= scan_region;
      queue_base <= scan_base;
      wq_slot <= scan_slot;
      wq_stream <= queue_scan;
    end

    // A new extent takes the next slot of the SSD region, wrapping at its size
    if (queue_state == QUEUE_OFFSET) begin
      if (!queue_pick_first) begin
        queue_extent <= queue_pick_extent;
        queue_block <= queue_pick_block;
      end else if (!queue_pick_started || extent_next >= {1'b0, queue_region}) begin
        queue_extent <= '0;
        queue_block <= '0;
      end else begin
        queue_extent <= extent_next[15:0];
        queue_block <= '0;
      end
    end

    // LBA offset added to the low half, carry taken into the high half a cycle later
    if (queue_state == QUEUE_ADD) begin
      lba_low <= {1'b0, queue_base[23:0]} + {1'b0, queue_extent, queue_block};
      lba_high <= queue_base[47:24] + 24'd1;
    end

    if (queue_state == QUEUE_SUM) begin
      wq_lba <= {lba_low[24] ? lba_high : queue_base[47:24], lba_low[23:0]};
    end
  end

  // Write completions
  logic       completion_valid;
  logic [3:0] completion_stream;
  logic [3:0] completion_slot;
  logic       completion_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      completion_valid <= 1'b0;
    end else begin
      completion_valid <= wc_valid;
    end
  end

  always_ff @(posedge clk) begin
    completion_stream <= wc_stream;
    completion_slot <= wc_slot;
    completion_error <= wc_error;
  end

  // BRESP errors, failed writes and completions of slots with no write outstanding
  logic write_error_b;
  logic write_error_completion;

  assign write_error_b = b_event_valid && b_event_error;
  assign write_error_completion = completion_valid && (completion_error || !(|completion_hit));

  always_ff @(posedge clk) begin
    if (reset) begin
      write_error_count <= '0;
    end else if (write_error_b || write_error_completion) begin
      write_error_count <= write_error_count + {30'd0, write_error_b && write_error_completion, write_error_b != write_error_completion};
    end
  end

  // Stop requests
  logic [STREAMS-1:0] enable_previous;
  logic [STREAMS-1:0] stop_fall;

  always_ff @(posedge clk) begin
    if (reset) begin
      enable_previous <= '0;
    end else begin
      enable_previous <= cap_enable;
    end
  end

  assign stop_fall = enable_previous & ~cap_enable;

  // Per-stream state
  // Each stream has two gated groups, its context, written only by the context
  // engine, and its ring state, written by the AW, B, queue and completion sides.
  // The context group loads whole new values from the engine, reset included, so it
  // needs no enable or reset logic of its own per field.
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic        context_clk;
    logic        ring_clk;
    logic        context_update;
    logic        ring_update;

    logic [63:0] expected;
    logic        active;
    logic [10:0] index;
    logic [3:0]  slot;
    logic [31:0] extents;
    logic [31:0] mismatches;
    logic [11:0] short_packets;
    logic [6:0]  committed;
    logic [6:0]  stop_target;

    logic        stopping;
    logic        stop_pending;
    logic [4:0]  open_ptr;
    logic [15:0] slot_first;
    logic [4:0]  block_ptr;
    logic        block_partial;
    logic        extent_closed;
    logic [6:0]  returned;
    logic [15:0] slot_last;
    logic [4:0]  queue_ptr;
    logic [15:0] extent_slot;
    logic [7:0]  next_block;
    logic        started;
    logic [15:0] slot_done;
    logic [4:0]  tail_ptr;
    logic [39:0] end_position;

    logic context_hit;
    logic aw_open;
    logic b_hit;
    logic stop_fire;
    logic close_request;
    logic close_partial;
    logic close_boundary;
    logic mark_last;
    logic [3:0] mark_slot;
    logic jump;
    logic queue_hit;
    logic [3:0] completion_offset;
    logic [4:0] queued_count;
    logic retire;
    logic retire_last;
    logic [3:0] tail_slot;
    logic [31:0] extent_plus;
    logic [7:0] block_plus;
    logic end_wrap;

    assign context_hit = context_write && context_select[s];
    assign aw_open = aw_fire && aw_select[s] && aw_descriptor.packet == 3'd0;
    assign b_hit = b_event_valid && b_event.stream == 4'(s);
    assign queue_hit = queue_accept && queue_select[s];

    // A completion is for a slot whose write is queued and not yet done
    assign completion_offset = completion_slot - tail_ptr[3:0];
    assign queued_count = queue_ptr - tail_ptr;
    assign completion_hit[s] = completion_valid && completion_stream == 4'(s)
      && {1'b0, completion_offset} < queued_count && !slot_done[completion_slot];

    // Extent close as seen from the B side
    // A close arrives either with the first burst of the next extent or when the B
    // count reaches the count at the stop. A block left partial is completed there,
    // and a full last block gets its extent-end mark, or written_end moves at once if
    // that block has already been retired.
    assign stop_fire = stop_pending && returned == stop_target;
    assign close_request = stop_fire || (b_hit && b_event.extent_first);
    assign close_partial = close_request && !extent_closed && block_partial;
    assign close_boundary = close_request && !extent_closed && !block_partial;
    assign mark_last = close_partial || (close_boundary && block_ptr != tail_ptr);
    assign mark_slot = close_partial ? block_ptr[3:0] : block_ptr[3:0] - 4'd1;
    assign jump = close_boundary && block_ptr == tail_ptr;

    // Retire in ring order
    assign tail_slot = tail_ptr[3:0];
    assign retire = slot_done[tail_slot];
    assign retire_last = slot_last[tail_slot] || (mark_last && mark_slot == tail_slot);
    assign extent_plus = end_position[39:8] + 32'd1;
    assign block_plus = end_position[7:0] + 8'd1;
    assign end_wrap = jump || retire_last || end_position[7:0] == 8'hff;

    // Context group
    assign context_update = reset || context_hit;

    clk_gate u_context_gate (
      .clk         (clk),
      .enable      (context_update),
      .test_enable (scan_en),
      .gated_clk   (context_clk)
    );

    always_ff @(posedge context_clk) begin
      expected <= new_expected;
      active <= new_active;
      index <= new_index;
      slot <= new_slot;
      extents <= new_extents;
      mismatches <= new_mismatches;
      short_packets <= new_short;
      committed <= new_count;
      stop_target <= new_target;
    end

    // Ring group
    assign ring_update = reset || stop_fall[s] || (context_hit && context_stop) || aw_open || b_hit
      || stop_fire || queue_hit || completion_hit[s] || retire;

    clk_gate u_ring_gate (
      .clk         (clk),
      .enable      (ring_update),
      .test_enable (scan_en),
      .gated_clk   (ring_clk)
    );

    always_ff @(posedge ring_clk) begin
      if (reset) begin
        stopping <= 1'b0;
        stop_pending <= 1'b0;
        open_ptr <= '0;
        block_ptr <= '0;
        block_partial <= 1'b0;
        extent_closed <= 1'b1;
        returned <= '0;
        slot_last <= '0;
        queue_ptr <= '0;
        started <= 1'b0;
        slot_done <= '0;
        tail_ptr <= '0;
        end_position <= '0;
      end else begin
        // Stop request and the B count it waits for
        if (stop_fall[s]) begin
          stopping <= 1'b1;
        end else if (context_hit && context_stop) begin
          stopping <= 1'b0;
        end

        if (context_hit && context_stop && work_close) begin
          stop_pending <= 1'b1;
        end else if (stop_fire) begin
          stop_pending <= 1'b0;
        end

        // Block opened at AW
        if (aw_open) begin
          open_ptr <= open_ptr + 5'd1;
        end

        // B side
        if (b_hit) begin
          returned <= returned + 7'd1;
        end

        block_ptr <= block_ptr + {4'd0, close_partial} + {4'd0, b_hit && b_event.block_last};

        if (b_hit) begin
          block_partial <= !b_event.block_last;
        end else if (close_partial) begin
          block_partial <= 1'b0;
        end

        if (b_hit && b_event.extent_last) begin
          extent_closed <= 1'b1;
        end else if (b_hit && b_event.extent_first) begin
          extent_closed <= 1'b0;
        end else if (close_request) begin
          extent_closed <= 1'b1;
        end

        // Queue side
        if (queue_hit) begin
          queue_ptr <= queue_ptr + 5'd1;
          started <= 1'b1;
        end

        // Completion
        if (completion_hit[s]) begin
          slot_done[completion_slot] <= 1'b1;
        end

        // Retire and written_end
        if (mark_last) begin
          slot_last[mark_slot] <= 1'b1;
        end
        if (retire) begin
          slot_done[tail_slot] <= 1'b0;
          slot_last[tail_slot] <= 1'b0;
          tail_ptr <= tail_ptr + 5'd1;
        end
        if (retire || jump) begin
          end_position <= end_wrap ? {extent_plus, 8'd0} : {end_position[39:8], block_plus};
        end
      end
    end

    // Ring data with no reset, since each field is written before it is read
    always_ff @(posedge ring_clk) begin
      if (aw_open) begin
        slot_first[aw_descriptor.slot] <= aw_descriptor.extent_first;
      end
      if (queue_hit) begin
        extent_slot <= queue_extent;
        next_block <= queue_block + 8'd1;
      end
    end

    assign stop_request[s] = stopping;
    assign ctx_expected[s] = expected;
    assign ctx_active[s] = active;
    assign ctx_index[s] = index;
    assign ctx_slot[s] = slot;
    assign ctx_extents[s] = extents;
    assign ctx_mismatches[s] = mismatches;
    assign ctx_count[s] = committed;
    assign ctx_short[s] = short_packets;
    assign ctx_target[s] = stop_target;
    assign slot_available[s] = !(open_ptr[3:0] == tail_ptr[3:0] && open_ptr[4] != tail_ptr[4]);
    assign block_ready[s] = block_ptr != queue_ptr;
    assign stream_queue_slot[s] = queue_ptr[3:0];
    assign stream_first[s] = slot_first[queue_ptr[3:0]];
    assign stream_extent_slot[s] = extent_slot;
    assign stream_next_block[s] = next_block;
    assign stream_started[s] = started;

    assign written_end[s] = end_position;
    assign ts_mismatch_count[s] = mismatches;
    assign extent_count[s] = extents;
    assign short_length[s] = short_packets;
  end

endmodule
