// Read-ahead engine. Each playing stream reads its recorded blocks from the SSDs into a 16-slot DRAM ring with NVMe
// reads and copies the ring into its share of the read-ahead buffer with 4-beat AXI reads, one per 4P cycles in its
// own time slot, while landed plus outstanding beats leave room for one more burst and the slot at its read pointer is
// filled and not yet wholly requested. Read data returns in order on one
// ID, so the outstanding queue only holds the stream of each burst, and a stream lands its bursts at a running offset
// in its region. A seek or stop turns the stream's outstanding bursts and busy ring slots stale, which takes the place
// of an epoch number and never wraps. Once the source's written end has passed an extent, the stream looks up the
// extent's length in the index and reads only its recorded blocks and packets, and the first burst of a new extent
// marks its buffer position for the playback output.
module ra_engine #(
  parameter int STREAMS = 6
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic [STREAMS-1:0]       cap_enable,
  input  logic [STREAMS-1:0][27:0] pb_ring_base,
  input  logic [STREAMS-1:0][47:0] cap_lba_base,
  input  logic [STREAMS-1:0][15:0] cap_region_extents,
  input  logic                     pb_start_valid,
  input  logic [STREAMS-1:0]       pb_start_mask,
  input  logic                     pb_stop_valid,
  input  logic [STREAMS-1:0]       pb_stop_mask,
  input  logic                     result_valid,
  input  logic [3:0]               result_pb_stream,
  input  logic [3:0]               result_src_stream,
  input  logic                     result_out_of_range,
  input  logic [31:0]              result_extent,
  input  logic [7:0]               result_block,
  input  logic [STREAMS-1:0][39:0] written_end,
  output logic                     length_lookup_valid,
  input  logic                     length_lookup_ready,
  output logic [3:0]               length_lookup_source,
  output logic [31:0]              length_lookup_extent,
  input  logic                     length_answer_valid,
  input  logic                     length_answer_written,
  input  logic [11:0]              length_answer_packets,
  output logic                     rq_valid,
  input  logic                     rq_ready,
  output logic [3:0]               rq_stream,
  output logic [3:0]               rq_slot,
  output logic [47:0]              rq_lba,
  input  logic                     rc_valid,
  input  logic [3:0]               rc_stream,
  input  logic [3:0]               rc_slot,
  input  logic                     rc_error,
  output logic                     ar_valid,
  input  logic                     ar_ready,
  output logic [39:0]              ar_addr,
  input  logic                     r_valid,
  output logic                     r_ready,
  input  logic [1:0]               r_resp,
  input  logic                     r_last,
  output logic                     bw_valid,
  output logic [9:0]               bw_addr,
  output logic                     mark_valid,
  output logic [7:0]               mark_quad,
  output logic                     mark_start,
  output logic [STREAMS-1:0][9:0]  region_base,
  output logic [10:0]              share_beats,
  output logic [STREAMS-1:0]       pair_available,
  input  logic                     pop_valid,
  input  logic [3:0]               pop_stream,
  output logic [STREAMS-1:0]       flush,
  output logic [STREAMS-1:0]       playing,
  output logic [STREAMS-1:0]       silent,
  output logic [STREAMS-1:0]       at_end,
  output logic [STREAMS-1:0][31:0] extent,
  output logic [3:0]               active_count,
  output logic [31:0]              read_error_count,
  output logic [31:0]              unexpected_count,
  output logic [STREAMS-1:0]       ranked
);

  import rpe_pkg::*;

  localparam int INDEX_BITS = $clog2(STREAMS);

  // Per-stream context
  typedef struct packed {
    logic        has_position;
    logic [3:0]  source;
    logic [31:0] extent;
    logic [7:0]  block;
    logic        slot_known;
    logic [15:0] region_slot;
    logic        issue_ok;
    logic        at_end;
    logic        past_extent;
    logic        length_known;
    logic [10:0] last_packet;
    logic        extent_start;
    logic        playing;
    logic        silent;
    logic [3:0]  rank;
    logic [7:0]  region_base;
    logic [3:0]  nvme_slot;
    logic [15:0] busy;
    logic [15:0] filled;
    logic [15:0] requested;
    logic [15:0] stale;
    logic [15:0][2:0] slot_last_packet;
    logic [15:0] slot_start;
    logic [3:0]  guard_slot;
    logic [3:0]  read_slot;
    logic [4:0]  read_burst;
    logic [3:0]  land_slot;
    logic [4:0]  land_burst;
    logic [7:0]  land_offset;
    logic [10:0] level;
    logic [10:0] reserved;
    logic [7:0]  outstanding;
    logic [7:0]  stale_bursts;
  } stream_state_t;

  stream_state_t      state [STREAMS];
  stream_state_t      state_next [STREAMS];
  logic [STREAMS-1:0] gate_enable;

  // Share of the buffer for P playing streams, whole bursts
  function automatic logic [10:0] share_for(input logic [3:0] count);
    case (count)
      4'd1:    return 11'd1024;
      4'd2:    return 11'd512;
      4'd3:    return 11'd340;
      4'd4:    return 11'd256;
      4'd5:    return 11'd204;
      4'd6:    return 11'd168;
      4'd7:    return 11'd144;
      4'd8:    return 11'd128;
      4'd9:    return 11'd112;
      4'd10:   return 11'd100;
      4'd11:   return 11'd92;
      4'd12:   return 11'd84;
      default: return 11'd0;
    endcase
  endfunction

  // First candidate at or after a starting stream
  function automatic logic [INDEX_BITS-1:0] pick_from(input logic [STREAMS-1:0] candidates,
                                                      input logic [INDEX_BITS-1:0] first);
    logic [INDEX_BITS-1:0] chosen;
    int         index;
    chosen = '0;
    for (int offset = STREAMS - 1; offset >= 0; offset--) begin
      index = int'(first) + offset;
      if (index >= STREAMS) begin
        index = index - STREAMS;
      end
      if (candidates[index]) begin
        chosen = INDEX_BITS'(index);
      end
    end
    return chosen;
  endfunction

  // Drop everything in flight: busy slots turn stale, outstanding bursts are dropped on arrival
  function automatic stream_state_t drop_stream(input stream_state_t value);
    stream_state_t result;
    result = value;
    result.stale = value.stale | value.busy;
    result.filled = '0;
    result.requested = '0;
    if (value.stale_bursts == '0) begin
      result.guard_slot = value.land_slot;
    end
    result.stale_bursts = value.stale_bursts + value.outstanding;
    result.outstanding = '0;
    result.level = '0;
    result.reserved = '0;
    result.read_slot = value.nvme_slot;
    result.read_burst = '0;
    result.land_slot = value.nvme_slot;
    result.land_burst = '0;
    result.land_offset = '0;
    result.issue_ok = 1'b0;
    result.extent_start = 1'b0;
    return result;
  endfunction

  // Start, stop and seek events
  logic               start_now;
  logic [STREAMS-1:0] start_hit;
  logic [STREAMS-1:0] stop_now;
  logic [STREAMS-1:0] seek_now;
  logic [STREAMS-1:0] result_hit;
  logic [STREAMS-1:0] event_now;
  logic [STREAMS-1:0] playing_now;
  logic [1:0]         layout_step;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      playing_now[s] = state[s].playing;
    end
  end

  assign start_now = pb_start_valid && (playing_now == '0) && (layout_step == 2'd0);

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      result_hit[s] = result_valid && (result_pb_stream == 4'(s));
      seek_now[s] = result_hit[s] && !result_out_of_range;
      stop_now[s] = pb_stop_valid && pb_stop_mask[s];
      start_hit[s] = start_now && pb_start_mask[s] && (state[s].has_position || seek_now[s]);
      event_now[s] = result_hit[s] || stop_now[s] || start_now;
    end
  end

  // Ranks and layout
  logic [3:0]               start_count;
  logic [STREAMS-1:0][3:0]  start_rank;
  logic [10:0]              fill_limit;
  logic [7:0]               quads_last;
  logic [3:0]               pace_rank;
  logic [1:0]               pace_step;
  logic                     any_playing_next;

  always_comb begin
    start_count = '0;
    for (int s = 0; s < STREAMS; s++) begin
      start_rank[s] = start_count;
      start_count = start_count + 4'(pb_start_mask[s]);
    end
  end

  always_comb begin
    any_playing_next = 1'b0;
    for (int s = 0; s < STREAMS; s++) begin
      any_playing_next = any_playing_next || state_next[s].playing;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      layout_step <= 2'd0;
      ranked <= '0;
      active_count <= '0;
      share_beats <= '0;
      fill_limit <= '0;
      quads_last <= '0;
    end else if (start_hit != '0) begin
      layout_step <= 2'd1;
      ranked <= pb_start_mask;
      active_count <= start_count;
    end else begin
      if (layout_step == 2'd1) begin
        layout_step <= 2'd2;
        share_beats <= share_for(active_count);
      end else if (layout_step == 2'd2) begin
        layout_step <= 2'd0;
        fill_limit <= share_beats - 11'd4;
        quads_last <= 8'(share_beats[10:2] - 9'd1);
      end
      if (!any_playing_next) begin
        ranked <= '0;
        active_count <= '0;
      end
    end
  end

  // Read-ahead time slots, one rank every four cycles
  always_ff @(posedge clk) begin
    if (reset || start_hit != '0) begin
      pace_step <= '0;
      pace_rank <= '0;
    end else begin
      pace_step <= pace_step + 1'b1;
      if (pace_step == 2'd3) begin
        if (pace_rank + 4'd1 >= active_count) begin
          pace_rank <= '0;
        end else begin
          pace_rank <= pace_rank + 4'd1;
        end
      end
    end
  end

  // Outstanding burst queue
  logic                  queue_push;
  logic                  queue_pop;
  logic                  head_valid;
  logic [INDEX_BITS-1:0] head_stream;
  logic [7:0]            queue_count;
  logic [INDEX_BITS-1:0] ar_sel;
  logic                  ar_accept;

  burst_queue #(
    .WIDTH (INDEX_BITS),
    .DEPTH (READ_BURSTS_MAX)
  ) u_burst_queue (
    .clk        (clk),
    .reset      (reset),
    .push       (queue_push),
    .push_data  (ar_sel),
    .pop        (queue_pop),
    .head_valid (head_valid),
    .head_data  (head_stream),
    .count      (queue_count)
  );

  // Read-ahead request: pick, select, address, offer
  logic               ar_picked;
  logic               ar_selected;
  logic [27:0]        ar_ring_base;
  logic [3:0]         ar_slot;
  logic [4:0]         ar_burst;
  logic               ar_valid_held;
  logic [39:0]        ar_addr_held;
  logic               ar_opportunity;
  logic [STREAMS-1:0] ar_candidate;
  logic [INDEX_BITS-1:0] ar_pick_stream;

  assign ar_opportunity = (pace_step == 2'd0) && (layout_step == 2'd0) && !ar_picked && !ar_selected && !ar_valid_held
                          && (queue_count < 8'(READ_BURSTS_MAX));

  // A slot is copied once for each NVMe read into it: once its last burst is
  // requested it leaves the read pointer's reach until that burst lands, and it
  // stays filled, so closed to NVMe reads, until then. The read pointer can come
  // back to it within the share when the ring holds fewer beats than the share.
  always_comb begin
    ar_pick_stream = '0;
    for (int s = 0; s < STREAMS; s++) begin
      ar_candidate[s] = ranked[s] && (state[s].rank == pace_rank) && state[s].playing
                        && state[s].filled[state[s].read_slot] && !state[s].requested[state[s].read_slot]
                        && (state[s].reserved <= fill_limit)
                        && !event_now[s];
      if (ar_candidate[s]) begin
        ar_pick_stream = INDEX_BITS'(s);
      end
    end
  end

  assign ar_accept = ar_valid_held && ar_ready;
  assign queue_push = ar_accept;

  always_ff @(posedge clk) begin
    if (reset) begin
      ar_picked <= 1'b0;
      ar_selected <= 1'b0;
      ar_valid_held <= 1'b0;
      ar_sel <= '0;
    end else begin
      if (ar_opportunity && ar_candidate != '0) begin
        ar_picked <= 1'b1;
        ar_sel <= ar_pick_stream;
      end else begin
        ar_picked <= 1'b0;
      end

      ar_selected <= ar_picked && !event_now[ar_sel];

      if (ar_selected) begin
        ar_valid_held <= !event_now[ar_sel];
      end else if (ar_accept || event_now[ar_sel]) begin
        ar_valid_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ar_picked) begin
      ar_ring_base <= pb_ring_base[ar_sel];
      ar_slot <= state[ar_sel].read_slot;
      ar_burst <= state[ar_sel].read_burst;
    end
    if (ar_selected) begin
      ar_addr_held <= {ar_ring_base + 28'(ar_slot), ar_burst, 7'd0};
    end
  end

  assign ar_valid = ar_valid_held;
  assign ar_addr = ar_addr_held;

  // Read data: buffer address, drop of stale bursts, landing
  // The engine has room reserved for every burst it requested.
  logic [1:0]         beat_index;
  logic               head_stale;
  logic               burst_end;
  logic [STREAMS-1:0] stale_any;
  logic [STREAMS-1:0] land_now;
  logic [STREAMS-1:0] drop_now;
  logic [7:0]         head_quad;
  logic               bw_valid_held;
  logic [9:0]         bw_addr_held;

  assign r_ready = 1'b1;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      stale_any[s] = (state[s].stale_bursts != '0);
    end
  end

  assign head_stale = stale_any[head_stream];
  assign head_quad = state[head_stream].region_base + state[head_stream].land_offset;
  assign burst_end = r_valid && r_last && head_valid;
  assign queue_pop = r_valid && r_last && head_valid;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      land_now[s] = burst_end && (head_stream == INDEX_BITS'(s)) && !stale_any[s];
      drop_now[s] = burst_end && (head_stream == INDEX_BITS'(s)) && stale_any[s];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_index <= '0;
      bw_valid_held <= 1'b0;
    end else begin
      if (r_valid) begin
        beat_index <= r_last ? 2'd0 : beat_index + 2'd1;
      end
      bw_valid_held <= r_valid && head_valid && !head_stale;
    end
  end

  always_ff @(posedge clk) begin
    bw_addr_held <= {head_quad, beat_index};
  end

  assign bw_valid = bw_valid_held;
  assign bw_addr = bw_addr_held;

  // Extent start marks of landed bursts
  // Every landed burst writes its quad's mark, so a mark is always fresh when
  // the output reads it, and the table needs no clearing on a drop.
  logic head_slot_start;

  assign head_slot_start = state[head_stream].slot_start[state[head_stream].land_slot];

  always_ff @(posedge clk) begin
    if (reset) begin
      mark_valid <= 1'b0;
    end else begin
      mark_valid <= burst_end && !head_stale;
    end
  end

  always_ff @(posedge clk) begin
    mark_quad <= head_quad;
    mark_start <= (state[head_stream].land_burst == 5'd0) && head_slot_start;
  end

  // Landed beats count after the pair has reached the macros
  // A burst's last pair is written at most three cycles after its last beat
  // leaves the R slice, so the level takes it two cycles late and a pair read
  // decided on the new level always follows the write.
  logic                  land_first_valid;
  logic [INDEX_BITS-1:0] land_first_stream;
  logic                  land_second_valid;
  logic [INDEX_BITS-1:0] land_second_stream;
  logic [STREAMS-1:0] level_add;

  always_ff @(posedge clk) begin
    if (reset) begin
      land_first_valid <= 1'b0;
      land_second_valid <= 1'b0;
    end else begin
      land_first_valid <= burst_end && !head_stale && !event_now[head_stream];
      land_second_valid <= land_first_valid && !event_now[land_first_stream];
    end
  end

  always_ff @(posedge clk) begin
    land_first_stream <= head_stream;
    land_second_stream <= land_first_stream;
  end

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      level_add[s] = land_second_valid && (land_second_stream == INDEX_BITS'(s));
    end
  end

  // NVMe read requests
  typedef enum logic [2:0] {
    NVME_IDLE,
    NVME_LOAD,
    NVME_ADD_LOW,
    NVME_ADD_HIGH,
    NVME_OFFER
  } nvme_state_t;

  // Encoding as written, so that the state flops keep their RTL names
  (* fsm_encoding = "none" *) nvme_state_t nvme_state;
  logic [INDEX_BITS-1:0] nvme_sel;
  logic [INDEX_BITS-1:0] nvme_turn;
  logic [STREAMS-1:0] nvme_candidate;
  logic [INDEX_BITS-1:0] nvme_pick;
  logic [3:0]         nvme_slot_held;
  logic [47:0]        lba_base_held;
  logic [15:0]        region_count_held;
  logic [31:0]        extent_held;
  logic [7:0]         block_held;
  logic [15:0]        region_slot_held;
  logic [47:0]        rq_lba_held;
  logic               lba_carry;
  logic [31:0]        extent_next_held;
  logic [7:0]         block_next_held;
  logic [15:0]        region_slot_next_held;
  logic               extent_end_held;
  logic               skip_held;
  logic [2:0]         block_last_packet_held;
  logic               skip_now;
  logic               rq_valid_held;
  logic               nvme_accept;
  logic               region_wrap;
  logic [INDEX_BITS-1:0] nvme_source;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      nvme_candidate[s] = state[s].playing && state[s].slot_known && state[s].issue_ok
                          && !state[s].busy[state[s].nvme_slot] && !state[s].filled[state[s].nvme_slot]
                          && !(stale_any[s] && (state[s].nvme_slot == state[s].guard_slot))
                          && (!state[s].past_extent || state[s].length_known)
                          && !event_now[s];
    end
  end

  assign nvme_pick = pick_from(nvme_candidate, nvme_turn);
  assign nvme_source = state[nvme_sel].source[INDEX_BITS-1:0];
  assign nvme_accept = rq_valid_held && rq_ready;
  assign region_wrap = ({1'b0, region_slot_held} + 17'd1) >= {1'b0, region_count_held};
  assign skip_now = (nvme_state == NVME_ADD_HIGH) && skip_held && !event_now[nvme_sel];

  always_ff @(posedge clk) begin
    if (reset) begin
      nvme_state <= NVME_IDLE;
      nvme_sel <= '0;
      nvme_turn <= '0;
      rq_valid_held <= 1'b0;
    end else begin
      case (nvme_state)
        NVME_IDLE: begin
          if (nvme_candidate != '0) begin
            nvme_sel <= nvme_pick;
            nvme_turn <= (nvme_pick == INDEX_BITS'(STREAMS - 1)) ? '0 : nvme_pick + 1'b1;
            nvme_state <= NVME_LOAD;
          end
        end
        NVME_LOAD: begin
          nvme_state <= event_now[nvme_sel] ? NVME_IDLE : NVME_ADD_LOW;
        end
        NVME_ADD_LOW: begin
          nvme_state <= event_now[nvme_sel] ? NVME_IDLE : NVME_ADD_HIGH;
        end
        NVME_ADD_HIGH: begin
          if (event_now[nvme_sel] || skip_held) begin
            nvme_state <= NVME_IDLE;
          end else begin
            nvme_state <= NVME_OFFER;
            rq_valid_held <= 1'b1;
          end
        end
        default: begin
          nvme_state <= NVME_IDLE;
          rq_valid_held <= 1'b0;
        end
      endcase
    end
  end

  // Last recorded block of a closed extent, once its length is known
  logic       length_applies;
  logic [7:0] last_block;

  assign length_applies = state[nvme_sel].past_extent && state[nvme_sel].length_known;
  assign last_block = state[nvme_sel].last_packet[10:3];

  always_ff @(posedge clk) begin
    if (nvme_state == NVME_LOAD) begin
      extent_end_held <= (length_applies && (state[nvme_sel].block == last_block)) || (state[nvme_sel].block == 8'hFF);
      skip_held <= length_applies && (state[nvme_sel].block > last_block);
      block_last_packet_held <= (length_applies && (state[nvme_sel].block == last_block)) ? state[nvme_sel].last_packet[2:0] : 3'd7;
      nvme_slot_held <= state[nvme_sel].nvme_slot;
      lba_base_held <= cap_lba_base[nvme_source];
      region_count_held <= (cap_region_extents[nvme_source] == '0) ? 16'd1 : cap_region_extents[nvme_source];
      extent_held <= state[nvme_sel].extent;
      block_held <= state[nvme_sel].block;
      region_slot_held <= state[nvme_sel].region_slot;
    end
    // LBA sum in two halves, and the position after this block
    if (nvme_state == NVME_ADD_LOW) begin
      {lba_carry, rq_lba_held[23:0]} <= {1'b0, lba_base_held[23:0]} + {1'b0, region_slot_held, block_held};
      extent_next_held <= extent_held + 32'd1;
      block_next_held <= block_held + 8'd1;
      region_slot_next_held <= region_wrap ? 16'd0 : region_slot_held + 16'd1;
    end
    if (nvme_state == NVME_ADD_HIGH) begin
      rq_lba_held[47:24] <= lba_base_held[47:24] + 24'(lba_carry);
    end
  end

  assign rq_valid = rq_valid_held;
  assign rq_stream = 4'(nvme_sel);
  assign rq_slot = nvme_slot_held;
  assign rq_lba = rq_lba_held;

  // Recorded-end scan, one stream per cycle
  logic [INDEX_BITS-1:0] scan_index;
  logic               scan_valid;
  logic [INDEX_BITS-1:0] scan_stream;
  logic [39:0]        scan_position;
  logic [39:0]        scan_end;
  logic               scan_below;
  logic               scan_past;
  logic               scan_write;
  logic [STREAMS-1:0] position_event;
  logic [3:0]         scan_source;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      position_event[s] = event_now[s] || ((nvme_accept || skip_now) && (nvme_sel == INDEX_BITS'(s)));
    end
  end

  assign scan_source = state[scan_index].source;
  assign scan_below = (scan_position < scan_end);
  assign scan_past = (scan_position[39:8] < scan_end[39:8]);
  assign scan_write = scan_valid && !position_event[scan_stream];

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_index <= '0;
      scan_valid <= 1'b0;
    end else begin
      scan_index <= (scan_index == INDEX_BITS'(STREAMS - 1)) ? '0 : scan_index + 1'b1;
      scan_valid <= !position_event[scan_index];
    end
  end

  always_ff @(posedge clk) begin
    scan_stream <= scan_index;
    scan_position <= {state[scan_index].extent, state[scan_index].block};
    scan_end <= (scan_source < 4'(STREAMS)) ? written_end[scan_source[INDEX_BITS-1:0]] : 40'd0;
  end

  // Extent slot in the source region, extent mod REGION_EXTENTS
  typedef enum logic [1:0] {
    DIVIDE_IDLE,
    DIVIDE_LOAD,
    DIVIDE_RUN
  } divide_state_t;

  // Encoding as written, so that the state flops keep their RTL names
  (* fsm_encoding = "none" *) divide_state_t divide_state;
  logic [INDEX_BITS-1:0] divide_stream;
  logic [STREAMS-1:0] divide_pending;
  logic [INDEX_BITS-1:0] divide_pick;
  logic               divide_load;
  logic               divide_cancel;
  logic               divide_done;
  logic [15:0]        divide_remainder;
  logic               divide_write;
  logic [15:0]        divide_region;
  logic [INDEX_BITS-1:0] divide_source;

  always_comb begin
    divide_pick = '0;
    for (int s = STREAMS - 1; s >= 0; s--) begin
      divide_pending[s] = state[s].has_position && !state[s].slot_known;
      if (divide_pending[s]) begin
        divide_pick = INDEX_BITS'(s);
      end
    end
  end

  assign divide_source = state[divide_stream].source[INDEX_BITS-1:0];
  assign divide_region = cap_region_extents[divide_source];
  assign divide_load = (divide_state == DIVIDE_LOAD) && divide_pending[divide_stream] && !event_now[divide_stream];
  assign divide_cancel = (divide_state == DIVIDE_RUN) && event_now[divide_stream];
  assign divide_write = (divide_state == DIVIDE_RUN) && divide_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      divide_state <= DIVIDE_IDLE;
      divide_stream <= '0;
    end else begin
      case (divide_state)
        DIVIDE_IDLE: begin
          if (divide_pending != '0) begin
            divide_stream <= divide_pick;
            divide_state <= DIVIDE_LOAD;
          end
        end
        DIVIDE_LOAD: begin
          divide_state <= divide_load ? DIVIDE_RUN : DIVIDE_IDLE;
        end
        default: begin
          if (divide_cancel || divide_done) begin
            divide_state <= DIVIDE_IDLE;
          end
        end
      endcase
    end
  end

  serial_remainder u_serial_remainder (
    .clk       (clk),
    .reset     (reset),
    .load      (divide_load),
    .cancel    (divide_cancel),
    .dividend  (state[divide_stream].extent),
    .divisor   ((divide_region == '0) ? 16'd1 : divide_region),
    .done      (divide_done),
    .remainder (divide_remainder)
  );

  // Extent length lookups, one at a time for the whole engine
  // An event of the stream drops the lookup, and an answer of an entry not yet
  // written is dropped too, so the stream simply asks again.
  typedef enum logic [1:0] {
    LENGTH_IDLE,
    LENGTH_ASK,
    LENGTH_WAIT
  } length_state_t;

  // Encoding as written, so that the state flops keep their RTL names
  (* fsm_encoding = "none" *) length_state_t length_state;
  logic [INDEX_BITS-1:0] length_stream;
  logic [STREAMS-1:0]    length_pending;
  logic [INDEX_BITS-1:0] length_pick;
  logic                  length_dropped;
  logic                  length_write;

  always_comb begin
    length_pick = '0;
    for (int s = STREAMS - 1; s >= 0; s--) begin
      length_pending[s] = state[s].playing && state[s].issue_ok && state[s].past_extent && !state[s].length_known
                          && !event_now[s];
      if (length_pending[s]) begin
        length_pick = INDEX_BITS'(s);
      end
    end
  end

  assign length_write = (length_state == LENGTH_WAIT) && length_answer_valid && length_answer_written
                        && !length_dropped && !event_now[length_stream];

  always_ff @(posedge clk) begin
    if (reset) begin
      length_state <= LENGTH_IDLE;
      length_stream <= '0;
      length_lookup_valid <= 1'b0;
      length_dropped <= 1'b0;
    end else begin
      case (length_state)
        LENGTH_IDLE: begin
          if (length_pending != '0) begin
            length_stream <= length_pick;
            length_lookup_valid <= 1'b1;
            length_state <= LENGTH_ASK;
          end
        end
        LENGTH_ASK: begin
          if (length_lookup_ready) begin
            length_lookup_valid <= 1'b0;
            length_dropped <= event_now[length_stream];
            length_state <= LENGTH_WAIT;
          end else if (event_now[length_stream]) begin
            length_lookup_valid <= 1'b0;
            length_state <= LENGTH_IDLE;
          end
        end
        default: begin
          if (event_now[length_stream]) begin
            length_dropped <= 1'b1;
          end
          if (length_answer_valid) begin
            length_state <= LENGTH_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (length_state == LENGTH_IDLE) begin
      length_lookup_source <= state[length_pick].source;
      length_lookup_extent <= state[length_pick].extent;
    end
  end

  // Silent streams: from start or seek until the share has landed, and after the recorded end drains them
  logic [STREAMS-1:0] silent_now;
  logic [STREAMS-1:0] silent_next;
  logic [STREAMS-1:0] pop_now;

  // A stream whose source recording has stopped also leaves silence once everything up
  // to the recorded end has landed, since its share may never fill.
  logic [STREAMS-1:0] source_stopped;
  logic [STREAMS-1:0] end_landed;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      source_stopped[s] = 1'b1;
      for (int c = 0; c < STREAMS; c++) begin
        if (state[s].source == 4'(c)) begin
          source_stopped[s] = !cap_enable[c];
        end
      end
      end_landed[s] = source_stopped[s]
                      && state[s].at_end
                      && (state[s].outstanding == 8'd0)
                      && ((state[s].busy & ~state[s].stale) == 16'd0)
                      && (state[s].filled == 16'd0)
                      && (state[s].level >= 11'd2);
    end
  end

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      silent_now[s] = state[s].silent || (state[s].playing && state[s].at_end && (state[s].level < 11'd2));
      silent_next[s] = silent_now[s] && !(((state[s].level == share_beats) || end_landed[s]) && (layout_step == 2'd0));
      pop_now[s] = pop_valid && (pop_stream == 4'(s)) && state[s].playing;
    end
  end

  // Next state of each stream
  // This cycle's traffic is applied first and the events after it. A stop
  // goes before a seek result, so a stream stopped and sought in one cycle
  // stays stopped with the new position.
  stream_state_t      work;
  logic [STREAMS-1:0] flush_hit;
  logic [STREAMS-1:0] drop_hit;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      flush_hit[s] = start_hit[s] || (seek_now[s] && state[s].playing && !stop_now[s]);
      drop_hit[s] = flush_hit[s] || (stop_now[s] && state[s].playing);
    end
  end

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      work = state[s];

      if (scan_write && (scan_stream == INDEX_BITS'(s))) begin
        work.issue_ok = scan_below;
        work.at_end = !scan_below;
        work.past_extent = scan_past;
      end

      if (length_write && (length_stream == INDEX_BITS'(s))) begin
        work.length_known = 1'b1;
        work.last_packet = 11'(length_answer_packets - 12'd1);
      end

      if (divide_write && (divide_stream == INDEX_BITS'(s))) begin
        work.region_slot = divide_remainder;
        work.slot_known = 1'b1;
      end

      // NVMe read accepted by the scheduler, or a position past the last recorded block
      if (nvme_accept && (nvme_sel == INDEX_BITS'(s))) begin
        work.busy[nvme_slot_held] = 1'b1;
        work.stale[nvme_slot_held] = 1'b0;
        work.slot_last_packet[nvme_slot_held] = block_last_packet_held;
        work.slot_start[nvme_slot_held] = state[s].extent_start;
        work.nvme_slot = state[s].nvme_slot + 4'd1;
        work.block = block_next_held;
        work.extent_start = 1'b0;
        work.issue_ok = 1'b0;
      end

      if (((nvme_accept && extent_end_held) || skip_now) && (nvme_sel == INDEX_BITS'(s))) begin
        work.extent = extent_next_held;
        work.block = 8'd0;
        work.region_slot = region_slot_next_held;
        work.extent_start = 1'b1;
        work.past_extent = 1'b0;
        work.length_known = 1'b0;
        work.issue_ok = 1'b0;
      end

      // NVMe read completed
      if (rc_valid && (rc_stream == 4'(s)) && state[s].busy[rc_slot]) begin
        work.busy[rc_slot] = 1'b0;
        work.filled[rc_slot] = !state[s].stale[rc_slot];
        work.stale[rc_slot] = 1'b0;
      end

      // Read-ahead burst accepted, four bursts to each recorded packet of the slot
      if (ar_accept && (ar_sel == INDEX_BITS'(s))) begin
        work.reserved = work.reserved + 11'd4;
        work.outstanding = work.outstanding + 8'd1;
        work.read_burst = state[s].read_burst + 5'd1;
        if (state[s].read_burst == {state[s].slot_last_packet[state[s].read_slot], 2'b11}) begin
          work.requested[state[s].read_slot] = 1'b1;
          work.read_slot = state[s].read_slot + 4'd1;
          work.read_burst = 5'd0;
        end
      end

      // Burst landed; the slot is free once its last burst is in
      if (land_now[s]) begin
        work.outstanding = work.outstanding - 8'd1;
        work.land_offset = (state[s].land_offset == quads_last) ? 8'd0 : state[s].land_offset + 8'd1;
        work.land_burst = state[s].land_burst + 5'd1;
        if (state[s].land_burst == {state[s].slot_last_packet[state[s].land_slot], 2'b11}) begin
          work.filled[state[s].land_slot] = 1'b0;
          work.requested[state[s].land_slot] = 1'b0;
          work.land_slot = state[s].land_slot + 4'd1;
          work.land_burst = 5'd0;
        end
      end

      if (drop_now[s]) begin
        work.stale_bursts = work.stale_bursts - 8'd1;
      end

      // Level and reservation
      if (level_add[s]) begin
        work.level = work.level + 11'd4;
      end
      if (pop_now[s]) begin
        work.level = work.level - 11'd2;
        work.reserved = work.reserved - 11'd2;
      end

      work.silent = silent_next[s];

      // Stop, seek and start drop whatever the stream has in flight
      if (drop_hit[s]) begin
        work = drop_stream(work);
      end

      if (stop_now[s]) begin
        if (state[s].playing) begin
          work.has_position = 1'b0;
        end
        work.playing = 1'b0;
        work.silent = 1'b0;
        work.at_end = 1'b0;
      end

      if (seek_now[s]) begin
        work.has_position = 1'b1;
        work.source = result_src_stream;
        work.extent = result_extent;
        work.block = result_block;
        work.slot_known = 1'b0;
        work.issue_ok = 1'b0;
        work.at_end = 1'b0;
        work.past_extent = 1'b0;
        work.length_known = 1'b0;
        work.extent_start = 1'b0;
        if (flush_hit[s]) begin
          work.silent = 1'b1;
        end
      end

      if (start_hit[s]) begin
        work.playing = 1'b1;
        work.silent = 1'b1;
        work.at_end = 1'b0;
      end

      // Layout
      if (start_hit != '0) begin
        work.rank = pb_start_mask[s] ? start_rank[s] : 4'd0;
      end
      if (layout_step == 2'd2) begin
        work.region_base = 8'(state[s].rank * share_beats[10:2]);
      end

      state_next[s] = work;
    end
  end

  // Clock enables of the per-stream context
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      gate_enable[s] = reset || event_now[s] || (layout_step != 2'd0)
                       || ((nvme_accept || skip_now) && (nvme_sel == INDEX_BITS'(s)))
                       || (length_write && (length_stream == INDEX_BITS'(s)))
                       || (rc_valid && (rc_stream == 4'(s)))
                       || (ar_accept && (ar_sel == INDEX_BITS'(s)))
                       || land_now[s] || drop_now[s] || level_add[s] || pop_now[s]
                       || (scan_write && (scan_stream == INDEX_BITS'(s)))
                       || (divide_write && (divide_stream == INDEX_BITS'(s)))
                       || (silent_next[s] != state[s].silent);
    end
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic          stream_clk;
    stream_state_t held;

    clk_gate u_clk_gate (
      .clk         (clk),
      .enable      (gate_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (stream_clk)
    );

    always_ff @(posedge stream_clk) begin
      if (reset) begin
        held <= '0;
      end else begin
        held <= state_next[s];
      end
    end

    assign state[s] = held;
  end

  // Flush pulses towards the playback output
  always_ff @(posedge clk) begin
    if (reset) begin
      flush <= '0;
    end else begin
      flush <= flush_hit;
    end
  end

  // Status
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      playing[s] = state[s].playing;
      silent[s] = silent_now[s];
      at_end[s] = state[s].playing && state[s].at_end;
      extent[s] = state[s].extent;
      region_base[s] = {state[s].region_base, 2'b00};
      pair_available[s] = state[s].playing && !silent_now[s] && (state[s].level >= 11'd2);
    end
  end

  // Error counters, one cycle behind their events
  logic rc_known;
  logic rc_busy;
  logic beat_error_seen;
  logic completion_error_seen;
  logic unexpected_seen;

  assign rc_known = rc_valid && (rc_stream < 4'(STREAMS));
  assign rc_busy = rc_known && state[rc_stream[INDEX_BITS-1:0]].busy[rc_slot];

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_error_seen <= 1'b0;
      completion_error_seen <= 1'b0;
      unexpected_seen <= 1'b0;
      read_error_count <= '0;
      unexpected_count <= '0;
    end else begin
      beat_error_seen <= r_valid && (r_resp != 2'b00);
      completion_error_seen <= rc_busy && rc_error;
      unexpected_seen <= rc_known && !rc_busy;
      read_error_count <= read_error_count + 32'(beat_error_seen) + 32'(completion_error_seen);
      if (unexpected_seen) begin
        unexpected_count <= unexpected_count + 32'd1;
      end
    end
  end

endmodule
