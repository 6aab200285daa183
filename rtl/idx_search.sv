// Index search. Each capture stream owns a ring of index entries, one timestamp per
// extent, in four 256x64 macros, and a seek runs a binary search for the newest valid
// extent that starts at or before the target time. A probe takes two cycles, one to
// register the macro output and one to compare it and send the next address, picked
// from two addresses prepared beforehand, straight to the macro. Above the timestamps
// a length table holds four 16-bit extent lengths to a word. Length writes, timestamp
// writes and the two lookup ports take the macro cycles that the search leaves free,
// in that order, and a lookup answers whether its entry has been written yet.
module idx_search
  import rpe_pkg::*;
#(
  parameter int STREAMS = 6
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        ix_valid,
  output logic        ix_ready,
  input  logic [3:0]  ix_stream,
  input  logic [31:0] ix_extent,
  input  logic [63:0] ix_timestamp,

  input  logic        length_valid,
  output logic        length_ready,
  input  logic [3:0]  length_stream,
  input  logic [31:0] length_extent,
  input  logic [11:0] length_packets,

  input  logic        length_lookup_valid,
  output logic        length_lookup_ready,
  input  logic [3:0]  length_lookup_source,
  input  logic [31:0] length_lookup_extent,
  output logic        length_answer_valid,
  output logic        length_answer_written,
  output logic [11:0] length_answer_packets,

  input  logic        time_lookup_valid,
  output logic        time_lookup_ready,
  input  logic [3:0]  time_lookup_source,
  input  logic [31:0] time_lookup_extent,
  output logic        time_answer_valid,
  output logic        time_answer_written,
  output logic [63:0] time_answer_timestamp,

  input  logic        seek_valid,
  output logic        seek_ready,
  input  logic [3:0]  seek_pb_stream,
  input  logic [3:0]  seek_src_stream,
  input  logic [63:0] seek_time,

  output logic        result_valid,
  output logic [3:0]  result_pb_stream,
  output logic [3:0]  result_src_stream,
  output logic        result_out_of_range,
  output logic [31:0] result_extent,
  output logic [7:0]  result_block,
  output logic [63:0] result_timestamp
);

  function automatic int log2_of(input int value);
    int bits;
    bits = 0;
    while ((1 << bits) < value) begin
      bits = bits + 1;
    end
    return bits;
  endfunction

  localparam int ENTRIES = index_entries(STREAMS);
  localparam int LOG = log2_of(ENTRIES);
  localparam int PROBES = LOG + 1;
  localparam int LENGTH_BASE = STREAMS * ENTRIES;

  // Macro and word of a stream's ring position
  function automatic logic [1:0] macro_of(input logic [3:0] stream);
    return 2'((32'(stream) << LOG) >> 8);
  endfunction

  function automatic logic [7:0] word_of(input logic [3:0] stream, input logic [LOG-1:0] position);
    return 8'((32'(stream) << LOG) | 32'(position));
  endfunction

  // Index address of an extent's length word
  function automatic logic [9:0] length_address(input logic [3:0] stream, input logic [LOG-3:0] quarter);
    return 10'(LENGTH_BASE + ((32'(stream) << (LOG - 2)) | 32'(quarter)));
  endfunction

  function automatic logic [3:0] bank_bit(input logic [1:0] macro);
    return 4'b0001 << macro;
  endfunction

  // Extents written per stream, timestamps and lengths
  logic [STREAMS-1:0][31:0] written;
  logic [STREAMS-1:0][31:0] length_written;
  logic [STREAMS-1:0]       ix_select;
  logic [STREAMS-1:0]       length_select;
  logic                     ix_fire;
  logic                     length_fire;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      ix_select[s] = ix_stream == 4'(s);
      length_select[s] = length_stream == 4'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      written <= '0;
      length_written <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (ix_fire && ix_select[s]) begin
          written[s] <= ix_extent + 32'd1;
        end
        if (length_fire && length_select[s]) begin
          length_written[s] <= length_extent + 32'd1;
        end
      end
    end
  end

  // Search state
  typedef enum logic [2:0] {
    SEARCH_IDLE,
    SEARCH_SETUP,
    SEARCH_READ,
    SEARCH_CAPTURE,
    SEARCH_DIFFERENCE,
    SEARCH_BLOCK,
    SEARCH_RESULT
  } search_state_t;

  // Encoding as written, so that the state flops keep their RTL names
  (* fsm_encoding = "none" *) search_state_t search_state;
  logic [63:0]   target;
  logic [3:0]    source;
  logic [3:0]    playback;
  logic [1:0]    search_macro;
  logic [31:0]   extents;
  logic [LOG:0]  valid_count;
  logic [LOG-1:0] oldest;
  logic [31:0]   base_extent;
  logic [3:0]    probe;
  logic [LOG:0]  step;
  logic [LOG:0]  found;
  logic [LOG:0]  found_if_below;
  logic [LOG-1:0] addr_if_below;
  logic [LOG-1:0] addr_if_above;
  logic          valid_if_below;
  logic          valid_if_above;
  logic          probe_valid;
  logic [63:0]   entry;
  logic [63:0]   best;
  logic [56:0]   difference;
  logic [24:0]   best_middle_next;
  logic          best_middle_ones;
  logic [23:0]   best_top_next;
  logic [48:0]   best_high_next;
  logic [15:0]   low_sum;
  logic [7:0]    block;
  logic [31:0]   extent;
  logic          out_of_range;

  logic [31:0]   seek_written;
  logic          full;
  logic          below;
  logic [LOG-1:0] probe_addr;
  logic          macro_read;
  logic [3:0][63:0] macro_rdata;

  always_comb begin
    seek_written = '0;
    for (int s = 0; s < STREAMS; s++) begin
      seek_written = seek_written | (written[s] & {32{seek_src_stream == 4'(s)}});
    end
  end

  assign seek_ready = search_state == SEARCH_IDLE;
  assign full = |extents[31:LOG];

  // Probe path from the entry register through the compare to the macro address
  assign below = probe_valid && entry <= target;
  assign probe_addr = below ? addr_if_below : addr_if_above;
  assign macro_read = search_state == SEARCH_READ && probe != 4'(PROBES);

  // Next probe, prepared for both outcomes of the current one
  logic [LOG+1:0] above_end;
  logic [LOG+1:0] below_end;
  logic [LOG:0]   half;

  assign half = step >> 1;
  assign low_sum = {1'b0, best[14:0]} + {1'b0, block, 7'd0};
  assign above_end = {1'b0, found} + {1'b0, half};
  assign below_end = {1'b0, found} + {1'b0, step} + {1'b0, half};

  always_ff @(posedge clk) begin
    if (reset) begin
      search_state <= SEARCH_IDLE;
      result_valid <= 1'b0;
    end else begin
      result_valid <= 1'b0;
      case (search_state)
        SEARCH_IDLE: begin
          if (seek_valid) begin
            search_state <= SEARCH_SETUP;
          end
        end
        SEARCH_SETUP: begin
          search_state <= SEARCH_READ;
        end
        SEARCH_READ: begin
          search_state <= (probe == 4'(PROBES)) ? SEARCH_DIFFERENCE : SEARCH_CAPTURE;
        end
        SEARCH_CAPTURE: begin
          search_state <= SEARCH_READ;
        end
        SEARCH_DIFFERENCE: begin
          search_state <= SEARCH_BLOCK;
        end
        SEARCH_BLOCK: begin
          search_state <= SEARCH_RESULT;
        end
        default: begin
          result_valid <= 1'b1;
          search_state <= SEARCH_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (search_state)
      SEARCH_IDLE: begin
        target <= seek_time;
        source <= seek_src_stream;
        playback <= seek_pb_stream;
        extents <= seek_written;
        search_macro <= macro_of(seek_src_stream);
      end

      // Valid window: the newest min(extents, ENTRIES) entries
      SEARCH_SETUP: begin
        valid_count <= full ? (LOG + 1)'(ENTRIES) : extents[LOG:0];
        oldest <= full ? extents[LOG-1:0] : '0;
        base_extent <= full ? extents - 32'(ENTRIES + 1) : 32'hffff_ffff;
        probe <= '0;
        step <= (LOG + 1)'(ENTRIES);
        found <= '0;
        found_if_below <= (LOG + 1)'(ENTRIES);
        addr_if_below <= (full ? extents[LOG-1:0] : '0) - 1'b1;
        addr_if_above <= (full ? extents[LOG-1:0] : '0) - 1'b1;
        valid_if_below <= full;
        valid_if_above <= full;
        probe_valid <= 1'b0;
      end

      // Resolve the previous probe and send the next address
      SEARCH_READ: begin
        if (below) begin
          found <= found_if_below;
          best <= entry;
        end
        probe_valid <= below ? valid_if_below : valid_if_above;
        probe <= probe + 4'd1;
      end

      SEARCH_CAPTURE: begin
        entry <= macro_rdata[search_macro];
        step <= half;
        found_if_below <= found + step;
        addr_if_below <= oldest + below_end[LOG-1:0] - 1'b1;
        addr_if_above <= oldest + above_end[LOG-1:0] - 1'b1;
        valid_if_below <= half != '0 && below_end <= {1'b0, valid_count};
        valid_if_above <= half != '0 && above_end <= {1'b0, valid_count};
      end

      // Block of the target inside the extent, saturated at the last block
      SEARCH_DIFFERENCE: begin
        out_of_range <= found == '0;
        difference <= 57'((target - best) >> 7);
        best_middle_next <= best[39:15] + 25'd1;
        best_middle_ones <= &best[39:15];
        best_top_next <= best[63:40] + 24'd1;
        extent <= base_extent + 32'(found);
      end

      SEARCH_BLOCK: begin
        block <= (|difference[56:8]) ? 8'hff : difference[7:0];
        best_high_next <= {best_middle_ones ? best_top_next : best[63:40], best_middle_next};
      end

      // The low bits are added here and the high bits take a carry prepared earlier,
      // which keeps the 64-bit sum out of one cycle.
      default: begin
        result_pb_stream <= playback;
        result_src_stream <= source;
        result_out_of_range <= out_of_range;
        result_extent <= out_of_range ? '0 : extent;
        result_block <= out_of_range ? '0 : block;
        result_timestamp <= out_of_range ? '0 : {low_sum[15] ? best_high_next : best[63:15], low_sum[14:0]};
      end
    endcase
  end

  // Index users other than the search
  // A length write reads its word and writes it back in the next cycle with one
  // field replaced. It starts only when the search leaves its macro free in both
  // cycles. Its count is updated at the read, because no lookup can reach that
  // macro before the write.
  logic [7:0]  ix_word;
  logic [1:0]  ix_macro;
  logic        ix_known;
  logic [9:0]  length_addr;
  logic        length_known;
  logic [9:0]  length_lookup_addr;
  logic [1:0]  time_lookup_macro;
  logic [7:0]  time_lookup_word;
  logic        length_lookup_fire;
  logic        time_lookup_fire;
  logic [7:0]  search_word;

  assign ix_word = word_of(ix_stream, ix_extent[LOG-1:0]);
  assign ix_macro = macro_of(ix_stream);
  assign ix_known = |ix_select;
  assign length_addr = length_address(length_stream, length_extent[LOG-1:2]);
  assign length_known = |length_select;
  assign length_lookup_addr = length_address(length_lookup_source, length_lookup_extent[LOG-1:2]);
  assign time_lookup_macro = macro_of(time_lookup_source);
  assign time_lookup_word = word_of(time_lookup_source, time_lookup_extent[LOG-1:0]);
  assign search_word = word_of(source, probe_addr);

  // Macro claims in priority order
  logic       probe_ahead;
  logic [3:0] probe_now;
  logic [3:0] probe_next;
  logic [3:0] rewrite_take;
  logic [3:0] length_take;
  logic [3:0] write_take;
  logic [3:0] length_lookup_take;
  logic [3:0] time_lookup_take;
  logic [3:0] busy_for_write;
  logic [3:0] busy_for_length_lookup;
  logic [3:0] busy_for_time_lookup;

  logic        rewrite_valid;
  logic [1:0]  rewrite_macro;
  logic [7:0]  rewrite_word;
  logic [1:0]  rewrite_field;
  logic [11:0] rewrite_packets;

  assign probe_ahead = search_state == SEARCH_SETUP || (search_state == SEARCH_CAPTURE && probe != 4'(PROBES));
  assign probe_now = macro_read ? bank_bit(search_macro) : '0;
  assign probe_next = probe_ahead ? bank_bit(search_macro) : '0;
  assign rewrite_take = rewrite_valid ? bank_bit(rewrite_macro) : '0;

  assign length_ready = !rewrite_valid && !probe_now[length_addr[9:8]] && !probe_next[length_addr[9:8]];
  assign length_fire = length_valid && length_ready && length_known;
  assign length_take = length_fire ? bank_bit(length_addr[9:8]) : '0;

  assign busy_for_write = probe_now | rewrite_take | length_take;
  assign ix_ready = !busy_for_write[ix_macro];
  assign ix_fire = ix_valid && ix_ready && ix_known;
  assign write_take = ix_fire ? bank_bit(ix_macro) : '0;

  assign busy_for_length_lookup = busy_for_write | write_take;
  assign length_lookup_ready = !busy_for_length_lookup[length_lookup_addr[9:8]];
  assign length_lookup_fire = length_lookup_valid && length_lookup_ready;
  assign length_lookup_take = length_lookup_fire ? bank_bit(length_lookup_addr[9:8]) : '0;

  assign busy_for_time_lookup = busy_for_length_lookup | length_lookup_take;
  assign time_lookup_ready = !busy_for_time_lookup[time_lookup_macro];
  assign time_lookup_fire = time_lookup_valid && time_lookup_ready;
  assign time_lookup_take = time_lookup_fire ? bank_bit(time_lookup_macro) : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      rewrite_valid <= 1'b0;
    end else begin
      rewrite_valid <= length_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (length_fire) begin
      rewrite_macro <= length_addr[9:8];
      rewrite_word <= length_addr[7:0];
      rewrite_field <= length_extent[1:0];
      rewrite_packets <= length_packets;
    end
  end

  // Lookup answers, two cycles after the macro read
  logic [31:0] lookup_length_written;
  logic [31:0] lookup_written;
  logic        length_lookup_pending;
  logic [1:0]  length_lookup_bank;
  logic [1:0]  length_lookup_field;
  logic        length_lookup_ok;
  logic        time_lookup_pending;
  logic [1:0]  time_lookup_bank;
  logic        time_lookup_ok;
  logic [63:0] length_lookup_word;

  always_comb begin
    lookup_length_written = '0;
    lookup_written = '0;
    for (int s = 0; s < STREAMS; s++) begin
      lookup_length_written = lookup_length_written | (length_written[s] & {32{length_lookup_source == 4'(s)}});
      lookup_written = lookup_written | (written[s] & {32{time_lookup_source == 4'(s)}});
    end
  end

  assign length_lookup_word = macro_rdata[length_lookup_bank];

  always_ff @(posedge clk) begin
    if (reset) begin
      length_lookup_pending <= 1'b0;
      time_lookup_pending <= 1'b0;
      length_answer_valid <= 1'b0;
      time_answer_valid <= 1'b0;
    end else begin
      length_lookup_pending <= length_lookup_fire;
      time_lookup_pending <= time_lookup_fire;
      length_answer_valid <= length_lookup_pending;
      time_answer_valid <= time_lookup_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (length_lookup_fire) begin
      length_lookup_bank <= length_lookup_addr[9:8];
      length_lookup_field <= length_lookup_extent[1:0];
      length_lookup_ok <= length_lookup_extent < lookup_length_written;
    end
    if (time_lookup_fire) begin
      time_lookup_bank <= time_lookup_macro;
      time_lookup_ok <= time_lookup_extent < lookup_written;
    end
    if (length_lookup_pending) begin
      length_answer_written <= length_lookup_ok;
      case (length_lookup_field)
        2'd0:    length_answer_packets <= length_lookup_word[11:0];
        2'd1:    length_answer_packets <= length_lookup_word[27:16];
        2'd2:    length_answer_packets <= length_lookup_word[43:32];
        default: length_answer_packets <= length_lookup_word[59:48];
      endcase
    end
    if (time_lookup_pending) begin
      time_answer_written <= time_lookup_ok;
      time_answer_timestamp <= macro_rdata[time_lookup_bank];
    end
  end

  // Index macros, probe first
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic        search_use;
    logic [7:0]  other_word;
    logic [63:0] rewrite_data;

    assign search_use = probe_now[bank];

    always_comb begin
      if (rewrite_take[bank]) begin
        other_word = rewrite_word;
      end else if (length_take[bank]) begin
        other_word = length_addr[7:0];
      end else if (write_take[bank]) begin
        other_word = ix_word;
      end else if (length_lookup_take[bank]) begin
        other_word = length_lookup_addr[7:0];
      end else begin
        other_word = time_lookup_word;
      end
    end

    // Field select by case, since a variable part-select on the left reads back
    // wrongly in the Verilog that Yosys writes for its RTL model.
    always_comb begin
      rewrite_data = macro_rdata[bank];
      case (rewrite_field)
        2'd0:    rewrite_data[15:0] = 16'(rewrite_packets);
        2'd1:    rewrite_data[31:16] = 16'(rewrite_packets);
        2'd2:    rewrite_data[47:32] = 16'(rewrite_packets);
        default: rewrite_data[63:48] = 16'(rewrite_packets);
      endcase
    end

    sram_256x64 u_sram (
      .clk    (clk),
      .enable (search_use || rewrite_take[bank] || length_take[bank] || write_take[bank]
               || length_lookup_take[bank] || time_lookup_take[bank]),
      .write  (rewrite_take[bank] || write_take[bank]),
      .addr   (search_use ? search_word : other_word),
      .wdata  (rewrite_take[bank] ? rewrite_data : ix_timestamp),
      .rdata  (macro_rdata[bank])
    );
  end

endmodule
