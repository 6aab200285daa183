// Missouri-RPE shared sizes and formats
package rpe_pkg;

  // Stream ring and buffer geometry
  localparam int BEAT_BITS = 256;
  localparam int USER_BITS = 64;
  localparam int PACKET_BEATS = 16;
  localparam int BLOCK_BEATS = 128;
  localparam int EXTENT_BLOCKS = 256;
  localparam int EXTENT_PACKETS = 2048;
  localparam int RING_SLOTS = 16;
  localparam int RA_BEATS = 1024;
  localparam int STAGING_PACKETS = 32;
  localparam int INDEX_WORDS = 1024;
  localparam int QUEUE_WORDS = 128;
  localparam int READ_BURSTS_MAX = 192;

  // AXI4 master fixed burst shapes
  localparam int WRITE_BURST_BEATS = 16;
  localparam int READ_BURST_BEATS = 4;

  // NVMe command opcodes
  localparam logic [7:0] NVME_OPCODE_WRITE = 8'h01;
  localparam logic [7:0] NVME_OPCODE_READ = 8'h02;

  // Index ring entries per capture stream
  // The largest power of two whose timestamps and quarter-size length table fit the index
  function automatic int index_entries(input int streams);
    int entries;
    entries = 1;
    while (entries * 2 * streams * 5 <= INDEX_WORDS * 4) begin
      entries = entries * 2;
    end
    return entries;
  endfunction

  // Descriptor queue entries per stream and direction, rounded down to a power of two
  function automatic int queue_entries(input int streams);
    int entries;
    entries = 1;
    while (entries * 2 * streams <= QUEUE_WORDS) begin
      entries = entries * 2;
    end
    return entries;
  endfunction

endpackage
