// Playback output. A rotation over the ranked streams gives every odd-cycle read slot of the read-ahead buffer to the
// next stream in rank order. A stream with a pair in the buffer has it read and popped, and a playing stream that is
// not silent and has no pair counts an underrun. Pairs come back two cycles after the read into one of two pair
// entries, which feed the output register a beat at a time with the timestamp and tlast rebuilt from per-stream
// counters. The rotation only moves when a pair entry is sure to be free, so a stalled port holds it without loss.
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
  input  logic                     result_out_of_range,
  input  logic [63:0]              result_timestamp,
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

  // Per-stream context: next beat timestamp, read pointer in pairs, pair in packet
  typedef struct packed {
    logic [63:0] timestamp;
    logic [8:0]  read_pair;
    logic [2:0]  packet_pair;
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

  // Candidate for the next read slot, prepared a cycle ahead
  logic [INDEX_BITS-1:0] turn;
  logic [INDEX_BITS-1:0] next_turn;
  logic [8:0]  candidate_addr;
  logic [8:0]  candidate_next_pair;
  logic [63:0] candidate_timestamp;
  logic        candidate_last;
  logic [2:0]  candidate_packet_pair;
  logic [8:0]  turn_read_pair;
  logic [8:0]  turn_pair_after;

  assign turn_read_pair = state[turn].read_pair;
  assign turn_pair_after = turn_read_pair + 9'd1;

  always_ff @(posedge clk) begin
    next_turn <= next_ranked(ranked, turn);
    candidate_addr <= region_base[turn][9:1] + turn_read_pair;
    candidate_next_pair <= ({1'b0, turn_pair_after} == share_beats[10:1]) ? 9'd0 : turn_pair_after;
    candidate_timestamp <= state[turn].timestamp;
    candidate_last <= (state[turn].packet_pair == 3'd7);
    candidate_packet_pair <= state[turn].packet_pair + 3'd1;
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
  assign take = decide && room && turn_active && pair_available[turn];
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

  // Next state of each stream
  logic [STREAMS-1:0] take_for;
  logic [STREAMS-1:0] timestamp_load;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      take_for[s] = take && (turn == INDEX_BITS'(s));
      timestamp_load[s] = result_valid && !result_out_of_range && (result_pb_stream == 4'(s));
      state_next[s] = state[s];
      if (take_for[s]) begin
        state_next[s].timestamp = candidate_timestamp + 64'd2;
        state_next[s].read_pair = candidate_next_pair;
        state_next[s].packet_pair = candidate_packet_pair;
      end
      if (timestamp_load[s]) begin
        state_next[s].timestamp = result_timestamp;
      end
      if (flush[s]) begin
        state_next[s].read_pair = '0;
        state_next[s].packet_pair = '0;
      end
      gate_enable[s] = reset || take_for[s] || timestamp_load[s] || flush[s];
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
