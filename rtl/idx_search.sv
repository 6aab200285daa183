// Index search. Each capture stream owns a ring of index entries, one timestamp per
// extent, in four 256x64 macros, and a seek runs a binary search for the newest valid
// extent that starts at or before the target time. A probe takes two cycles, one to
// register the macro output and one to compare it and send the next address, picked
// from two addresses prepared beforehand, straight to the macro. Index writes use the
// macro cycles that the search leaves free.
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

  // Macro and word of a stream's ring position
  function automatic logic [1:0] macro_of(input logic [3:0] stream);
    return 2'((32'(stream) << LOG) >> 8);
  endfunction

  function automatic logic [7:0] word_of(input logic [3:0] stream, input logic [LOG-1:0] position);
    return 8'((32'(stream) << LOG) | 32'(position));
  endfunction

  // Extents written per stream
  logic [STREAMS-1:0][31:0] written;
  logic [STREAMS-1:0]       ix_select;
  logic                     ix_fire;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      ix_select[s] = ix_stream == 4'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      written <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (ix_fire && ix_select[s]) begin
          written[s] <= ix_extent + 32'd1;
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

  search_state_t search_state;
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

  // Index macros, probe first
  logic [7:0]       ix_word;
  logic [7:0]       search_word;
  logic [1:0]       ix_macro;
  logic             ix_known;

  assign ix_word = word_of(ix_stream, ix_extent[LOG-1:0]);
  assign ix_macro = macro_of(ix_stream);
  assign ix_known = |ix_select;
  assign search_word = word_of(source, probe_addr);
  assign ix_ready = !(macro_read && search_macro == ix_macro);
  assign ix_fire = ix_valid && ix_ready && ix_known;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic search_use;
    logic write_use;

    assign search_use = macro_read && search_macro == 2'(bank);
    assign write_use = ix_fire && ix_macro == 2'(bank);

    sram_256x64 u_sram (
      .clk    (clk),
      .enable (search_use || write_use),
      .write  (!search_use),
      .addr   (search_use ? search_word : ix_word),
      .wdata  (ix_timestamp),
      .rdata  (macro_rdata[bank])
    );
  end

endmodule
