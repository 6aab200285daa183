// Playback output. A rotation over the ranked streams gives every odd-cycle read slot of the read-ahead buffer to the
// next stream in rank order. A stream with a pair in the buffer has it read and popped, and a playing stream that is
// not silent and has no pair counts an underrun. Pairs come back two cycles after the read into one of two pair
// entries, which feed the output register a beat at a time with the timestamp and tlast rebuilt from per-stream
// counters. The rotation only moves when a pair entry is sure to be free, so a stalled port holds it without loss.
// Each stream holds the index timestamp of its next extent, looked up ahead of time, and loads it at the first pair
// of a burst that the read-ahead engine marked as an extent start.
module pb_output #(
  parameter int STREAMS = 6
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic [STREAMS-1:0]       playing,
  input  logic [STREAMS-1:0]       silent,
  input  logic [STREAMS-1:0]       ranked,
  input  logic [STREAMS-1:0][9:0]  region_base,
  input  logic [10:0]              share_beats,
  input  logic [STREAMS-1:0]       pair_available,
  output logic                     pop_valid,
  output logic [3:0]               pop_stream,
  input  logic [STREAMS-1:0]       flush,
  input  logic                     result_valid,
  input  logic [3:0]               result_pb_stream,
  input  logic [3:0]               result_src_stream,
  input  logic                     result_out_of_range,
  input  logic [31:0]              result_extent,
  input  logic [63:0]              result_timestamp,
  input  logic                     mark_valid,
  input  logic [7:0]               mark_quad,
  input  logic                     mark_start,
  output logic                     time_lookup_valid,
  input  logic                     time_lookup_ready,
  output logic [3:0]               time_lookup_source,
  output logic [31:0]              time_lookup_extent,
  input  logic                     time_answer_valid,
  input  logic                     time_answer_written,
  input  logic [63:0]              time_answer_timestamp,
  output logic                     br_valid,
  input  logic                     br_ready,
  output logic [8:0]               br_addr,
  input  logic                     br_data_valid,
  input  logic [511:0]             br_data,
  output logic                     out_valid,
  input  logic                     out_ready,
  output logic [255:0]             out_data,
  output logic [63:0]              out_user,
  output logic [3:0]               out_id,
  output logic                     out_last,
  output logic [31:0]              underrun_count
);

  localparam int INDEX_BITS = $clog2(STREAMS);

  // Per-stream context: next beat timestamp, read pointer in pairs, pair in packet,
  // source stream, the held timestamp of the next extent and the extent to look up next
  typedef struct packed {
    logic [63:0] timestamp;
    logic [8:0]  read_pair;
    logic [2:0]  packet_pair;
    logic [3:0]  source;
    logic [31:0] next_extent;
    logic [63:0] next_timestamp;
    logic        next_valid;
  } stream_state_t;

  stream_state_t      state [STREAMS];
  stream_state_t      state_next [STREAMS];
  logic [STREAMS-1:0] gate_enable;

  // Next ranked stream after a given one
  function automatic logic [INDEX_BITS-1:0] next_ranked(input logic [STREAMS-1:0] candidates,
                                                        input logic [INDEX_BITS-1:0] current);
    logic [INDEX_BITS-1:0] chosen;
    int         index;
    chosen = current;
    for (int offset = STREAMS; offset >= 1; offset--) begin
      index = int'(current) + offset;
      if (index >= STREAMS) begin
        index = index - STREAMS;
      end
      if (candidates[index]) begin
        chosen = INDEX_BITS'(index);
      end
    end
    return chosen;
  endfunction

  // Extent start marks, one per burst of the buffer
  // Every landed burst writes its mark, so the table needs no reset.
  logic [255:0] start_mark;

  always_ff @(posedge clk) begin
    if (mark_valid) begin
      start_mark[mark_quad] <= mark_start;
    end
  end

  // Candidate for the next read slot, prepared a cycle ahead
  logic [INDEX_BITS-1:0] turn;
  logic [INDEX_BITS-1:0] next_turn;
  logic [8:0]  candidate_addr;
  logic [8:0]  candidate_next_pair;
  logic [63:0] candidate_timestamp;
  logic        candidate_last;
  logic [2:0]  candidate_packet_pair;
  logic        candidate_mark;
  logic        candidate_held_back;
  logic [8:0]  turn_read_pair;
  logic [8:0]  turn_pair_after;
  logic [8:0]  turn_addr;
  logic        turn_mark;

  assign turn_read_pair = state[turn].read_pair;
  assign turn_pair_after = turn_read_pair + 9'd1;
  assign turn_addr = region_base[turn][9:1] + turn_read_pair;
  assign turn_mark = !turn_addr[0] && start_mark[turn_addr[8:1]];

  always_ff @(posedge clk) begin
    next_turn <= next_ranked(ranked, turn);
    candidate_addr <= turn_addr;
    candidate_next_pair <= ({1'b0, turn_pair_after} == share_beats[10:1]) ? 9'd0 : turn_pair_after;
    candidate_timestamp <= turn_mark ? state[turn].next_timestamp : state[turn].timestamp;
    candidate_last <= (state[turn].packet_pair == 3'd7);
    candidate_packet_pair <= state[turn].packet_pair + 3'd1;
    candidate_mark <= turn_mark;
    candidate_held_back <= turn_mark && !state[turn].next_valid;
  end

  // Pair entries between the buffer and the output register
  logic [1:0][511:0] entry_data;
  logic [1:0][INDEX_BITS-1:0] entry_stream;
  logic [1:0][63:0]  entry_timestamp;
  logic [1:0]        entry_last;
  logic [1:0]        entry_loaded;
  logic              write_entry;
  logic              arrive_entry;
  logic              head_entry;
  logic              head_high;
  logic [1:0]        reserved_count;

  logic can_load;
  logic head_loaded;
  logic bypass;
  logic send_low;
  logic send_high;

  assign can_load = !out_valid || out_ready;
  assign head_loaded = entry_loaded[head_entry];
  assign bypass = br_data_valid && (arrive_entry == head_entry) && !head_loaded && !head_high;
  assign send_low = can_load && !head_high && (head_loaded || bypass);
  assign send_high = can_load && head_high;

  // Read slot decision on even cycles
  // A pair that starts an extent waits for the extent's timestamp, and its
  // turn passes without an underrun.
  logic decide;
  logic room;
  logic turn_seek;
  logic turn_active;
  logic take;
  logic miss;

  assign decide = !br_ready;
  assign room = (reserved_count != 2'd2) || send_high;
  assign turn_seek = result_valid && !result_out_of_range && (result_pb_stream == 4'(turn));
  assign turn_active = playing[turn] && !silent[turn] && !turn_seek;
  assign take = decide && room && turn_active && pair_available[turn] && !candidate_held_back;
  assign miss = decide && room && turn_active && !pair_available[turn];

  always_ff @(posedge clk) begin
    if (reset) begin
      turn <= '0;
      br_valid <= 1'b0;
      pop_valid <= 1'b0;
      underrun_count <= '0;
    end else begin
      if (decide && room) begin
        turn <= next_turn;
      end
      br_valid <= take;
      pop_valid <= take;
      if (miss) begin
        underrun_count <= underrun_count + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      br_addr <= candidate_addr;
      pop_stream <= 4'(turn);
    end
  end

  // Pair entry bookkeeping
  always_ff @(posedge clk) begin
    if (reset) begin
      write_entry <= 1'b0;
      arrive_entry <= 1'b0;
      head_entry <= 1'b0;
      head_high <= 1'b0;
      entry_loaded <= '0;
      reserved_count <= '0;
    end else begin
      if (take) begin
        write_entry <= !write_entry;
      end
      if (br_data_valid) begin
        arrive_entry <= !arrive_entry;
        entry_loaded[arrive_entry] <= 1'b1;
      end
      if (send_low) begin
        head_high <= 1'b1;
      end
      if (send_high) begin
        head_high <= 1'b0;
        head_entry <= !head_entry;
        entry_loaded[head_entry] <= 1'b0;
      end
      if (take && !send_high) begin
        reserved_count <= reserved_count + 2'd1;
      end else if (send_high && !take) begin
        reserved_count <= reserved_count - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      entry_stream[write_entry] <= turn;
      entry_timestamp[write_entry] <= candidate_timestamp;
      entry_last[write_entry] <= candidate_last;
    end
    if (br_data_valid) begin
      entry_data[arrive_entry] <= br_data;
    end
  end

  // Output register towards the port slice
  // The low beat of a pair that arrives for an empty head goes straight to the
  // output register, which keeps one beat per cycle with only two entries.
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (send_low || send_high) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send_low) begin
      out_data <= bypass ? br_data[255:0] : entry_data[head_entry][255:0];
      out_user <= entry_timestamp[head_entry];
    end else if (send_high) begin
      out_data <= entry_data[head_entry][511:256];
      out_user <= out_user + 64'd1;
    end
  end

  // Stream and last flags reset, so that pb_tid and pb_tlast are never unknown
  always_ff @(posedge clk) begin
    if (reset) begin
      out_id <= 4'd0;
      out_last <= 1'b0;
    end else if (send_low) begin
      out_id <= 4'(entry_stream[head_entry]);
      out_last <= 1'b0;
    end else if (send_high) begin
      out_last <= entry_last[head_entry];
    end
  end

  // Next extent timestamp lookups, one at a time, in turn over the playing streams
  // The request stays in its registers until the answer, which is taken only if
  // the stream still wants that extent of that source.
  typedef enum logic [1:0] {
    LOOKUP_IDLE,
    LOOKUP_LOAD,
    LOOKUP_ASK,
    LOOKUP_WAIT
  } lookup_state_t;

  // Encoding as written, so that the state flops keep their RTL names
  (* fsm_encoding = "none" *) lookup_state_t lookup_state;
  logic [INDEX_BITS-1:0] lookup_stream;
  logic [STREAMS-1:0]    lookup_wanted;
  logic                  lookup_fits;
  logic [31:0]           lookup_extent_after;
  logic [31:0]           result_extent_after;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      lookup_wanted[s] = playing[s] && !state[s].next_valid;
    end
  end

  assign lookup_fits = (lookup_state == LOOKUP_WAIT) && time_answer_valid && time_answer_written
                       && lookup_wanted[lookup_stream]
                       && (state[lookup_stream].source == time_lookup_source)
                       && (state[lookup_stream].next_extent == time_lookup_extent);
  assign lookup_extent_after = time_lookup_extent + 32'd1;
  assign result_extent_after = result_extent + 32'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_state <= LOOKUP_IDLE;
      lookup_stream <= '0;
      time_lookup_valid <= 1'b0;
    end else begin
      case (lookup_state)
        LOOKUP_IDLE: begin
          if (lookup_wanted != '0) begin
            lookup_stream <= next_ranked(lookup_wanted, lookup_stream);
            lookup_state <= LOOKUP_LOAD;
          end
        end
        LOOKUP_LOAD: begin
          if (lookup_wanted[lookup_stream]) begin
            time_lookup_valid <= 1'b1;
            lookup_state <= LOOKUP_ASK;
          end else begin
            lookup_state <= LOOKUP_IDLE;
          end
        end
        LOOKUP_ASK: begin
          if (time_lookup_ready) begin
            time_lookup_valid <= 1'b0;
            lookup_state <= LOOKUP_WAIT;
          end
        end
        default: begin
          if (time_answer_valid) begin
            lookup_state <= LOOKUP_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_state == LOOKUP_LOAD) begin
      time_lookup_source <= state[lookup_stream].source;
      time_lookup_extent <= state[lookup_stream].next_extent;
    end
  end

  // Next state of each stream
  // A seek result sets the source and the extent after the result's one, and
  // goes after a lookup answer of the same cycle.
  logic [STREAMS-1:0] take_for;
  logic [STREAMS-1:0] timestamp_load;
  logic [STREAMS-1:0] answer_load;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      take_for[s] = take && (turn == INDEX_BITS'(s));
      timestamp_load[s] = result_valid && !result_out_of_range && (result_pb_stream == 4'(s));
      answer_load[s] = lookup_fits && (lookup_stream == INDEX_BITS'(s));
      state_next[s] = state[s];
      if (take_for[s]) begin
        state_next[s].timestamp = candidate_timestamp + 64'd2;
        state_next[s].read_pair = candidate_next_pair;
        state_next[s].packet_pair = candidate_packet_pair;
        if (candidate_mark) begin
          state_next[s].next_valid = 1'b0;
        end
      end
      if (answer_load[s]) begin
        state_next[s].next_timestamp = time_answer_timestamp;
        state_next[s].next_extent = lookup_extent_after;
        state_next[s].next_valid = 1'b1;
      end
      if (timestamp_load[s]) begin
        state_next[s].timestamp = result_timestamp;
        state_next[s].source = result_src_stream;
        state_next[s].next_extent = result_extent_after;
        state_next[s].next_valid = 1'b0;
      end
      if (flush[s]) begin
        state_next[s].read_pair = '0;
        state_next[s].packet_pair = '0;
      end
      gate_enable[s] = reset || take_for[s] || timestamp_load[s] || answer_load[s] || flush[s];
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

endmodule
