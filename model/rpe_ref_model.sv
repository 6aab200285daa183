// Missouri-RPE reference model and scoreboard for the top-level testbench
package rpe_ref_pkg;

  localparam int MAX_STREAMS = 12;

  // Per-stream arrays cover every 4-bit stream id. With 12 entries Verilator
  // 5.046 pops class queues through a bounds-checked copy and loses the update.
  localparam int STREAM_IDS = 16;
  localparam int INDEX_WORDS = 1024;
  localparam int QUEUE_WORDS = 128;
  localparam int PACKET_BEATS = 16;
  localparam int BLOCK_PACKETS = 8;
  localparam int BLOCK_BEATS = 128;
  localparam int EXTENT_BLOCKS = 256;
  localparam int EXTENT_PACKETS = 2048;
  localparam int RING_SLOTS = 16;
  localparam int RA_BEATS = 1024;

  // Stream count of the build, from PARAMS
  int streams = 6;
  int index_entries = 128;
  int queue_entries = 16;

  // Queue memories are split evenly, a power of two per stream
  function automatic int per_stream_words(int words, int count);
    int entries;
    entries = 1;
    while (entries * 2 * count <= words) entries *= 2;
    return entries;
  endfunction

  // The index holds E timestamps and E / 4 length words per stream
  function automatic int index_entries_for(int count);
    int entries;
    entries = 1;
    while (count * entries * 2 * 5 <= INDEX_WORDS * 4) entries *= 2;
    return entries;
  endfunction

  function automatic void set_streams(int count);
    streams = count;
    index_entries = index_entries_for(count);
    queue_entries = per_stream_words(QUEUE_WORDS, count);
  endfunction

  // Failure reporting
  int unsigned fail_count = 0;
  longint unsigned cycle = 0;

  // A kind of failure that repeats prints a few times only, so that the first
  // failures of other kinds still show
  int unsigned fail_kind_count[string];
  int unsigned fail_printed = 0;

  function automatic void fail(string message, string kind = "");
    fail_count++;
    if (kind != "") begin
      if (!fail_kind_count.exists(kind)) fail_kind_count[kind] = 0;
      fail_kind_count[kind]++;
      if (fail_kind_count[kind] > 8) return;
    end
    if (fail_printed < 40) begin
      fail_printed++;
      $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    end
  endfunction

  // Beat contents
  // Every beat carries a 64-bit tag in its low word and a hash of the tag above it,
  // so a beat read back from anywhere names the capture beat or fill pattern it came from.
  function automatic logic [255:0] beat_data(logic [63:0] tag);
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] c;
    a = tag * 64'h9E37_79B9_7F4A_7C15;
    b = (a ^ (a >> 31)) * 64'hBF58_476D_1CE4_E5B9;
    c = (b ^ (b >> 27)) * 64'h94D0_49BB_1331_11EB;
    return {c, b, a ^ 64'h5555_AAAA_3333_CCCC, tag};
  endfunction

  function automatic logic [63:0] capture_tag(int stream, longint unsigned serial);
    return {4'h1, stream[3:0], serial[55:0]};
  endfunction

  function automatic logic [63:0] dram_fill_tag(longint unsigned beat_address);
    return {4'hD, 25'd0, beat_address[34:0]};
  endfunction

  function automatic logic [63:0] ssd_fill_tag(logic [47:0] lba, int beat);
    return {4'h5, 5'd0, lba, beat[6:0]};
  endfunction

  // Capture packets as the source sent them
  typedef enum int {
    PACKET_GOOD,
    PACKET_BAD_TID,
    PACKET_SHORT,
    PACKET_NO_TLAST,
    PACKET_TID_CHANGE
  } packet_kind_t;

  class cap_packet;
    packet_kind_t kind;
    int stream;
    logic [63:0] user;
    int beats;
    int last_beat;
    int change_beat;
    int change_stream;
    logic [63:0] tags[$];
    bit may_drop;
    int resolution;
  endclass

  typedef enum int {
    EVENT_PACKET,
    EVENT_ENABLE,
    EVENT_DISABLE
  } event_kind_t;

  class cap_event;
    event_kind_t kind;
    cap_packet packet;
  endclass

  typedef class nvme_command;

  // One 4 KiB block of a capture ring and its NVMe write
  class block_record;
    int stream;
    int slot;
    int unsigned extent;
    int block;
    logic [47:0] lba;
    logic [39:0] address;
    int packets;
    bit closed;
    bit full;
    logic [63:0] content[BLOCK_BEATS];
    int bursts_done;
    bit b_done;
    longint unsigned last_b_cycle;
    bit completed;
    nvme_command command;
  endclass

  class burst_record;
    logic [39:0] address;
    logic [63:0] tags[PACKET_BEATS];
  endclass

  // NVMe command as seen at the port
  class nvme_command;
    logic [127:0] descriptor;
    bit write;
    logic [15:0] cid;
    int stream;
    int slot;
    logic [47:0] lba;
    logic [39:0] address;
    longint unsigned seen_cycle;
    bit executed;
    logic [255:0] data[BLOCK_BEATS];
    bit completed;
    bit old_epoch;
    block_record block;
  endclass

  // Expected beat sequence of one playback stream after a seek. The cursor names
  // the next packet to play and the timestamp of the next beat.
  class play_sequence;
    bit valid;
    int source;
    longint unsigned start_block;
    logic [63:0] start_user;
    longint unsigned beats;
    longint unsigned deadline;
    int unsigned extent;
    int packet;
    logic [63:0] user;
  endclass

  class capture_stream;
    cap_event events[$];
    bit enabled_now;
    bit enabled;
    bit fresh;
    bit open;
    logic [63:0] expected_user;
    int unsigned extent_count;
    int unsigned current_extent;
    int packet_in_extent;
    int slot;
    int packet_in_block;
    int unsigned ts_mismatch;
    int unsigned short_length;
    block_record current_block;
    block_record slot_block[RING_SLOTS];
    burst_record bursts[$];
    block_record waiting_command[$];
    nvme_command unmatched_command[$];
    block_record written_order[$];
  endclass

  class playback_stream;
    bit playing;
    play_sequence current;
    play_sequence previous;
    // NVMe read order
    bit read_valid;
    int read_source;
    longint unsigned read_next;
    bit read_started;
    bit read_old_valid;
    int read_old_source;
    longint unsigned read_old_next;
    bit slot_known;
    int last_slot;
    longint unsigned seek_cycle;
  endclass

  class rpe_ref_model;

    // Configuration mirror
    logic [39:0] cap_ring_base[STREAM_IDS];
    logic [47:0] cap_lba_base[STREAM_IDS];
    int unsigned cap_region[STREAM_IDS];
    logic [39:0] pb_ring_base[STREAM_IDS];
    int active_count;
    int share_beats;

    capture_stream capture[STREAM_IDS];
    playback_stream playback[STREAM_IDS];

    logic [63:0] extent_ts[longint unsigned];
    int extent_length[longint unsigned];
    int extent_last_block[longint unsigned];
    int ring_packets[longint unsigned];
    logic [63:0] dram_image[longint unsigned];
    logic [63:0] ssd_image[longint unsigned];

    int unsigned protocol_errors;
    int unsigned overflow_drops;
    int unsigned unchecked_reads;
    bit check_write_order;
    int unsigned bursts_checked;
    int unsigned writes_checked;
    int unsigned write_data_checked;
    int unsigned reads_checked;
    int unsigned beats_checked;
    int unsigned order_checks;

    function new();
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < STREAM_IDS; s++) begin
        capture[s] = new;
        capture[s].expected_user = '0;
        playback[s] = new;
        playback[s].current = new;
        playback[s].previous = new;
        cap_ring_base[s] = '0;
        cap_lba_base[s] = '0;
        cap_region[s] = 0;
        pb_ring_base[s] = '0;
      end
      extent_ts.delete();
      extent_length.delete();
      extent_last_block.delete();
      ring_packets.delete();
      dram_image.delete();
      ssd_image.delete();
      protocol_errors = 0;
      overflow_drops = 0;
      unchecked_reads = 0;
      bursts_checked = 0;
      writes_checked = 0;
      write_data_checked = 0;
      reads_checked = 0;
      beats_checked = 0;
      order_checks = 0;
      active_count = 0;
      share_beats = 0;
      check_write_order = 1;
    endfunction

    // Address and LBA helpers
    function automatic int capture_stream_of(logic [39:0] address);
      for (int s = 0; s < streams; s++) begin
        if (address >= cap_ring_base[s] && address < cap_ring_base[s] + 40'h10000) return s;
      end
      return -1;
    endfunction

    function automatic int playback_stream_of(logic [39:0] address);
      for (int s = 0; s < streams; s++) begin
        if (address >= pb_ring_base[s] && address < pb_ring_base[s] + 40'h10000) return s;
      end
      return -1;
    endfunction

    function automatic logic [47:0] lba_of(int source, longint unsigned block_index);
      longint unsigned extent;
      longint unsigned region;
      extent = block_index / EXTENT_BLOCKS;
      region = (cap_region[source] == 0) ? 1 : cap_region[source];
      return cap_lba_base[source] + 48'((extent % region) * EXTENT_BLOCKS + block_index % EXTENT_BLOCKS);
    endfunction

    function automatic logic [63:0] ssd_tag(logic [47:0] lba, int beat);
      longint unsigned key;
      key = {9'd0, lba, beat[6:0]};
      if (ssd_image.exists(key)) return ssd_image[key];
      return ssd_fill_tag(lba, beat);
    endfunction

    function automatic logic [63:0] dram_tag(logic [39:0] address);
      longint unsigned key;
      key = 64'(address >> 5);
      if (dram_image.exists(key)) return dram_image[key];
      return dram_fill_tag(key);
    endfunction

    // Capture input
    function void enable_changed(logic [MAX_STREAMS-1:0] mask);
      for (int s = 0; s < streams; s++) begin
        if (mask[s] != capture[s].enabled_now) begin
          cap_event e;
          e = new;
          e.kind = mask[s] ? EVENT_ENABLE : EVENT_DISABLE;
          capture[s].events.push_back(e);
          capture[s].enabled_now = mask[s];
          process(s);
        end
      end
    endfunction

    function void packet_received(cap_packet packet);
      cap_event e;
      if (packet.kind != PACKET_GOOD) begin
        protocol_errors++;
        return;
      end
      if (packet.stream >= streams || !capture[packet.stream].enabled_now) begin
        protocol_errors++;
        return;
      end
      e = new;
      e.kind = EVENT_PACKET;
      e.packet = packet;
      packet.resolution = packet.may_drop ? 0 : 1;
      capture[packet.stream].events.push_back(e);
      process(packet.stream);
    endfunction

    // Packets that may have overflowed stay unresolved until a later burst of the
    // same stream shows whether they were written.
    function void process(int s);
      capture_stream c;
      c = capture[s];
      while (c.events.size() > 0) begin
        cap_event e;
        e = c.events[0];
        if (e.kind == EVENT_PACKET && e.packet.resolution == 0) break;
        void'(c.events.pop_front());
        case (e.kind)
          EVENT_ENABLE: begin
            c.enabled = 1;
            c.fresh = 1;
          end
          EVENT_DISABLE: begin
            c.enabled = 0;
            if (c.open) close_short(s);
          end
          default: begin
            if (e.packet.resolution == 2) overflow_drops++;
            else apply_packet(s, e.packet);
          end
        endcase
      end
    endfunction

    function void resolve_all_dropped();
      for (int s = 0; s < streams; s++) begin
        foreach (capture[s].events[i]) begin
          if (capture[s].events[i].kind == EVENT_PACKET && capture[s].events[i].packet.resolution == 0) begin
            capture[s].events[i].packet.resolution = 2;
          end
        end
        process(s);
      end
    endfunction

    function int unsigned unresolved(int s);
      int unsigned count;
      count = 0;
      foreach (capture[s].events[i]) begin
        if (capture[s].events[i].kind == EVENT_PACKET && capture[s].events[i].packet.resolution == 0) count++;
      end
      return count;
    endfunction

    function void open_extent(int s, logic [63:0] user);
      capture_stream c;
      c = capture[s];
      c.current_extent = c.extent_count;
      c.extent_count++;
      extent_ts[{32'(s), 32'(c.current_extent)}] = user;
      c.packet_in_extent = 0;
      c.packet_in_block = 0;
      c.open = 1;
    endfunction

    function void apply_packet(int s, cap_packet packet);
      capture_stream c;
      burst_record burst;
      c = capture[s];
      if (!c.fresh && packet.user != c.expected_user) begin
        c.ts_mismatch++;
        if (c.open) close_short(s);
      end
      c.fresh = 0;
      if (!c.open) open_extent(s, packet.user);
      if (c.packet_in_block == 0) begin
        c.current_block = new;
        c.current_block.stream = s;
        c.current_block.slot = c.slot;
        c.current_block.extent = c.current_extent;
        c.current_block.block = c.packet_in_extent / BLOCK_PACKETS;
        c.current_block.address = cap_ring_base[s] + 40'(c.slot * 4096);
        c.slot_block[c.slot] = c.current_block;
      end
      burst = new;
      burst.address = cap_ring_base[s] + 40'(c.slot * 4096 + c.packet_in_block * 512);
      for (int i = 0; i < PACKET_BEATS; i++) begin
        burst.tags[i] = packet.tags[i];
        dram_image[64'(burst.address >> 5) + i] = packet.tags[i];
      end
      c.bursts.push_back(burst);
      c.current_block.packets++;
      c.packet_in_block++;
      c.packet_in_extent++;
      c.expected_user = packet.user + 64'd16;
      if (c.packet_in_block == BLOCK_PACKETS) close_block(s, 1);
      if (c.packet_in_extent == EXTENT_PACKETS) begin
        extent_length[{32'(s), 32'(c.current_extent)}] = EXTENT_PACKETS;
        c.open = 0;
      end
    endfunction

    function void close_block(int s, bit full);
      capture_stream c;
      block_record b;
      c = capture[s];
      b = c.current_block;
      b.closed = 1;
      b.full = full;
      b.lba = lba_of(s, longint'(b.extent) * EXTENT_BLOCKS + b.block);
      for (int i = 0; i < BLOCK_BEATS; i++) begin
        b.content[i] = dram_tag(b.address + 40'(i * 32));
        ssd_image[{9'd0, b.lba, 7'(i)}] = b.content[i];
      end
      if (b.bursts_done == b.packets) b.b_done = 1;
      extent_last_block[{32'(s), 32'(b.extent)}] = b.block;
      c.waiting_command.push_back(b);
      c.written_order.push_back(b);
      c.packet_in_block = 0;
      c.slot = (c.slot + 1) % RING_SLOTS;
      match_writes(s, 0);
    endfunction

    function void close_short(int s);
      capture_stream c;
      c = capture[s];
      if (c.packet_in_block != 0) close_block(s, 0);
      c.short_length = c.packet_in_extent;
      extent_length[{32'(s), 32'(c.current_extent)}] = c.packet_in_extent;
      c.open = 0;
    endfunction

    // DRAM write side
    function void burst_written(logic [39:0] address, logic [255:0] data[PACKET_BEATS]);
      int s;
      int found;
      logic [63:0] tag;
      burst_record expected;
      s = capture_stream_of(address);
      if (s < 0) begin
        fail($sformatf("write burst to 0x%010h outside every capture ring", address));
        return;
      end
      // The packet written may be one that could not be dropped. Either way, every
      // earlier unresolved packet of the stream was dropped.
      tag = data[0][63:0];
      found = -1;
      foreach (capture[s].events[i]) begin
        if (found < 0 && capture[s].events[i].kind == EVENT_PACKET && capture[s].events[i].packet.resolution != 2
            && capture[s].events[i].packet.tags[0] == tag) begin
          found = i;
        end
      end
      if (found >= 0) begin
        for (int i = 0; i < found; i++) begin
          if (capture[s].events[i].kind == EVENT_PACKET && capture[s].events[i].packet.resolution == 0) begin
            capture[s].events[i].packet.resolution = 2;
          end
        end
        capture[s].events[found].packet.resolution = 1;
      end
      process(s);
      if (capture[s].bursts.size() == 0) begin
        fail($sformatf("stream %0d write burst to 0x%010h (first tag %016h) with no packet left to write", s, address, tag));
        return;
      end
      expected = capture[s].bursts.pop_front();
      bursts_checked++;
      if (expected.address != address) begin
        fail($sformatf("stream %0d write burst address 0x%010h, expected 0x%010h", s, address, expected.address));
      end
      for (int i = 0; i < PACKET_BEATS; i++) begin
        if (data[i] != beat_data(expected.tags[i])) begin
          fail($sformatf("stream %0d write burst 0x%010h beat %0d tag %016h, expected %016h", s, address, i, data[i][63:0], expected.tags[i]));
          break;
        end
      end
    endfunction

    function void burst_responded(logic [39:0] address);
      int s;
      int slot;
      block_record b;
      s = capture_stream_of(address);
      if (s < 0) return;
      slot = int'((address - cap_ring_base[s]) >> 12);
      b = capture[s].slot_block[slot];
      if (b == null) return;
      b.bursts_done++;
      b.last_b_cycle = cycle;
      if (b.closed && b.bursts_done == b.packets) b.b_done = 1;
    endfunction

    // NVMe commands
    function void command_seen(nvme_command command);
      logic [127:0] d;
      d = command.descriptor;
      command.seen_cycle = cycle;
      command.cid = d[23:8];
      command.lba = d[79:32];
      command.address = d[119:80];
      command.stream = int'(d[19:16]);
      command.slot = int'(d[11:8]);
      if (d[31:24] != 0 || d[127:120] != 0) fail($sformatf("NVMe descriptor %032h has nonzero reserved bits", d));
      if (command.address[11:0] != 0) fail($sformatf("NVMe descriptor %032h DRAM address not 4 KiB aligned", d));
      if (command.cid[14:12] != 0 || command.cid[7:4] != 0) fail($sformatf("NVMe CID %04h has nonzero reserved bits", command.cid));
      if (command.stream >= streams) begin
        fail($sformatf("NVMe CID %04h names stream %0d", command.cid, command.stream));
        return;
      end
      if (d[7:0] == 8'h01) begin
        command.write = 1;
        if (!command.cid[15]) fail($sformatf("NVMe write CID %04h without the write bit", command.cid));
        capture[command.stream].unmatched_command.push_back(command);
        match_writes(command.stream, 1);
      end else if (d[7:0] == 8'h02) begin
        command.write = 0;
        if (command.cid[15]) fail($sformatf("NVMe read CID %04h with the write bit", command.cid));
        read_seen(command);
      end else begin
        fail($sformatf("NVMe descriptor %032h opcode %02h", d, d[7:0]));
      end
    endfunction

    function void match_writes(int s, bit fresh_command);
      capture_stream c;
      c = capture[s];
      while (c.waiting_command.size() > 0 && c.unmatched_command.size() > 0) begin
        block_record b;
        nvme_command command;
        bit immediate;
        b = c.waiting_command.pop_front();
        command = c.unmatched_command.pop_front();
        immediate = fresh_command && command.seen_cycle == cycle;
        if (command.slot != b.slot || command.address != b.address || command.lba != b.lba) begin
          fail($sformatf("stream %0d NVMe write slot %0d addr 0x%010h LBA 0x%012h, expected slot %0d addr 0x%010h LBA 0x%012h (extent %0d block %0d)",
                         s, command.slot, command.address, command.lba, b.slot, b.address, b.lba, b.extent, b.block));
        end
        b.command = command;
        command.block = b;
        writes_checked++;
        if (immediate && check_write_order) write_order_check(b);
        if (command.executed) check_write_data(command);
        if (command.completed) b.completed = 1;
      end
    endfunction

    // Writes with equal deadline offsets issue in push order, which is the order of
    // their last B responses; a margin covers the scheduler's pipeline.
    function void write_order_check(block_record b);
      if (!b.full || !b.b_done) return;
      for (int t = 0; t < streams; t++) begin
        block_record x;
        if (t == b.stream || capture[t].waiting_command.size() == 0) continue;
        x = capture[t].waiting_command[0];
        if (x.full && x.b_done) order_checks++;
        if (x.full && x.b_done && x.last_b_cycle + 16 < b.last_b_cycle) begin
          fail($sformatf("NVMe write of stream %0d slot %0d (last B at %0d) issued ahead of stream %0d slot %0d (last B at %0d)",
                         b.stream, b.slot, b.last_b_cycle, t, x.slot, x.last_b_cycle));
        end
      end
    endfunction

    function void write_executed(nvme_command command);
      command.executed = 1;
      if (command.block != null) check_write_data(command);
    endfunction

    function void check_write_data(nvme_command command);
      write_data_checked++;
      for (int i = 0; i < BLOCK_BEATS; i++) begin
        if (command.data[i] != beat_data(command.block.content[i])) begin
          fail($sformatf("stream %0d NVMe write LBA 0x%012h beat %0d read tag %016h from DRAM, expected %016h",
                         command.stream, command.lba, i, command.data[i][63:0], command.block.content[i]));
          break;
        end
      end
    endfunction

    function void command_completed(nvme_command command);
      command.completed = 1;
      if (command.write && command.block != null) command.block.completed = 1;
    endfunction

    function longint unsigned written_end(int s);
      capture_stream c;
      c = capture[s];
      while (c.written_order.size() > 0 && c.written_order[0].completed) void'(c.written_order.pop_front());
      if (c.written_order.size() > 0) return longint'(c.written_order[0].extent) * EXTENT_BLOCKS + c.written_order[0].block;
      if (c.open) return longint'(c.current_extent) * EXTENT_BLOCKS + c.packet_in_extent / BLOCK_PACKETS;
      return longint'(c.extent_count) * EXTENT_BLOCKS;
    endfunction

    // Every packet resolved, every closed block written to the SSD and nothing open
    function bit all_written(int s);
      return blocks_written(s) && !capture[s].open && unresolved(s) == 0;
    endfunction

    function bit blocks_written(int s);
      void'(written_end(s));
      return capture[s].waiting_command.size() == 0 && capture[s].written_order.size() == 0 && capture[s].bursts.size() == 0;
    endfunction

    // Recorded extents as playback walks them
    function automatic bit extent_closed(int source, int unsigned extent);
      return extent_length.exists({32'(source), 32'(extent)});
    endfunction

    // A position past the last recorded block of a closed extent moves on to
    // block 0 of the next, without a read
    function automatic longint unsigned read_position(int source, longint unsigned position);
      int unsigned extent;
      longint unsigned block;
      extent = int'(position / EXTENT_BLOCKS);
      block = position % EXTENT_BLOCKS;
      while (extent_closed(source, extent) && block * BLOCK_PACKETS >= longint'(extent_length[{32'(source), 32'(extent)}])) begin
        extent++;
        block = 0;
      end
      return longint'(extent) * EXTENT_BLOCKS + block;
    endfunction

    function automatic int block_packets(int source, longint unsigned position);
      int unsigned extent;
      int left;
      extent = int'(position / EXTENT_BLOCKS);
      if (!extent_closed(source, extent)) return BLOCK_PACKETS;
      left = extent_length[{32'(source), 32'(extent)}] - int'(position % EXTENT_BLOCKS) * BLOCK_PACKETS;
      return (left > BLOCK_PACKETS) ? BLOCK_PACKETS : (left < 0 ? 0 : left);
    endfunction

    // Beats recorded from a block position up to the end of the recording
    function automatic longint unsigned recorded_beats_from(int source, longint unsigned position);
      longint unsigned packets;
      int first;
      int recorded;
      packets = 0;
      first = int'(position % EXTENT_BLOCKS) * BLOCK_PACKETS;
      for (int unsigned n = int'(position / EXTENT_BLOCKS); n < capture[source].extent_count; n++) begin
        if (extent_closed(source, n)) recorded = extent_length[{32'(source), 32'(n)}];
        else recorded = capture[source].packet_in_extent;
        if (recorded > first) packets += longint'(recorded - first);
        first = 0;
      end
      return packets * PACKET_BEATS;
    endfunction

    function void read_seen(nvme_command command);
      playback_stream p;
      longint unsigned position;
      int source;
      bit first;
      p = playback[command.stream];
      if (command.address != pb_ring_base[command.stream] + 40'(command.slot * 4096)) begin
        fail($sformatf("stream %0d NVMe read slot %0d to 0x%010h, expected ring address 0x%010h",
                       command.stream, command.slot, command.address, pb_ring_base[command.stream] + 40'(command.slot * 4096)));
      end
      // Shortly after a seek a read can only belong to the old position, which
      // matters when the old position's next block is the new start block. The
      // result comes within 24 cycles and the new position needs 32 more for
      // its region slot.
      first = 0;
      if (p.read_valid) p.read_next = read_position(p.read_source, p.read_next);
      if (p.read_old_valid) p.read_old_next = read_position(p.read_old_source, p.read_old_next);
      if (p.read_old_valid && cycle < p.seek_cycle + 30 && command.lba == lba_of(p.read_old_source, p.read_old_next)) begin
        position = p.read_old_next;
        source = p.read_old_source;
        p.read_old_next++;
        command.old_epoch = 1;
      end else if (p.read_valid && command.lba == lba_of(p.read_source, p.read_next)) begin
        position = p.read_next;
        source = p.read_source;
        first = !p.read_started;
        p.read_next++;
        p.read_started = 1;
        p.read_old_valid = 0;
      end else if (p.read_old_valid && command.lba == lba_of(p.read_old_source, p.read_old_next)) begin
        position = p.read_old_next;
        source = p.read_old_source;
        p.read_old_next++;
        command.old_epoch = 1;
      end else begin
        fail($sformatf("stream %0d NVMe read LBA 0x%012h, expected 0x%012h (source %0d extent %0d block %0d)",
                       command.stream, command.lba, lba_of(p.read_source, p.read_next), p.read_source,
                       p.read_next / EXTENT_BLOCKS, p.read_next % EXTENT_BLOCKS), "read order");
        return;
      end
      if (!first && p.slot_known && command.slot != (p.last_slot + 1) % RING_SLOTS) begin
        fail($sformatf("stream %0d NVMe read into ring slot %0d after slot %0d", command.stream, command.slot, p.last_slot));
      end
      p.slot_known = 1;
      p.last_slot = command.slot;
      ring_packets[64'(command.address >> 12)] = block_packets(source, position);
      reads_checked++;
      if (unresolved(source)) begin
        unchecked_reads++;
      end else if (position >= written_end(source)) begin
        fail($sformatf("stream %0d NVMe read of source %0d extent %0d block %0d at or past the written end (extent %0d block %0d)",
                       command.stream, source, position / EXTENT_BLOCKS, position % EXTENT_BLOCKS,
                       written_end(source) / EXTENT_BLOCKS, written_end(source) % EXTENT_BLOCKS));
      end
    endfunction

    // Only the recorded packets of a partial last block are copied into the buffer
    function void readahead_burst(logic [39:0] address);
      longint unsigned key;
      int packet;
      key = 64'(address >> 12);
      packet = int'(address[11:9]);
      if (ring_packets.exists(key) && packet >= ring_packets[key]) begin
        fail($sformatf("read-ahead from 0x%010h, packet %0d of a ring slot that holds %0d recorded packets",
                       address, packet, ring_packets[key]), "read-ahead");
      end
    endfunction

    // Index search
    function void predict_seek(int source, logic [63:0] target, output bit out_of_range,
                               output int unsigned extent, output int block, output logic [63:0] timestamp);
      int unsigned count;
      int unsigned oldest;
      logic [63:0] offset;
      out_of_range = 1;
      extent = 0;
      block = 0;
      timestamp = '0;
      if (source >= streams) return;
      count = capture[source].extent_count;
      if (count == 0) return;
      oldest = (count > index_entries) ? count - index_entries : 0;
      if (target < extent_ts[{32'(source), oldest}]) return;
      for (int n = int'(count) - 1; n >= int'(oldest); n--) begin
        if (extent_ts[{32'(source), 32'(n)}] <= target) begin
          extent = n;
          break;
        end
      end
      offset = (target - extent_ts[{32'(source), extent}]) >> 7;
      block = (offset > 255) ? 255 : int'(offset);
      timestamp = extent_ts[{32'(source), extent}] + 64'(block) * 128;
      out_of_range = 0;
    endfunction

    function void seek_accepted(int p, int source, logic [63:0] target, output bit out_of_range,
                                output int unsigned extent, output int block);
      logic [63:0] timestamp;
      playback_stream ps;
      play_sequence next;
      ps = playback[p];
      predict_seek(source, target, out_of_range, extent, block, timestamp);
      if (ps.playing) begin
        ps.previous = ps.current;
        ps.previous.deadline = cycle + 120;
      end
      next = new;
      next.valid = !out_of_range;
      next.source = source;
      next.start_block = longint'(extent) * EXTENT_BLOCKS + block;
      next.start_user = timestamp;
      next.beats = 0;
      next.extent = extent;
      next.packet = block * BLOCK_PACKETS;
      next.user = timestamp;
      ps.current = next;
      if (ps.read_valid) begin
        ps.read_old_valid = 1;
        ps.read_old_source = ps.read_source;
        ps.read_old_next = ps.read_next;
      end
      ps.seek_cycle = cycle;
      ps.read_valid = !out_of_range;
      ps.read_source = source;
      ps.read_next = next.start_block;
      ps.read_started = 0;
      if (ps.playing && out_of_range) ps.playing = 0;
    endfunction

    function void playback_started(logic [MAX_STREAMS-1:0] mask);
      int count;
      count = $countones(mask);
      active_count = count;
      share_beats = (RA_BEATS / count) & ~3;
      for (int p = 0; p < streams; p++) begin
        if (mask[p] && playback[p].current.valid) begin
          playback_stream ps;
          ps = playback[p];
          ps.playing = 1;
          ps.current.beats = 0;
          ps.current.extent = int'(ps.current.start_block / EXTENT_BLOCKS);
          ps.current.packet = int'(ps.current.start_block % EXTENT_BLOCKS) * BLOCK_PACKETS;
          ps.current.user = ps.current.start_user;
        end
      end
    endfunction

    function void playback_stopped(logic [MAX_STREAMS-1:0] mask);
      for (int p = 0; p < streams; p++) begin
        if (mask[p] && playback[p].playing) begin
          playback[p].playing = 0;
          playback[p].previous = playback[p].current;
          playback[p].previous.deadline = cycle + 64;
          playback[p].current = new;
        end
      end
    endfunction

    // Playback goes on to the next extent at the end of a closed one, with the
    // timestamp of its index entry
    function void play_skip_ended(play_sequence q);
      while (extent_closed(q.source, q.extent) && q.packet >= extent_length[{32'(q.source), 32'(q.extent)}]
             && q.extent + 1 < capture[q.source].extent_count) begin
        q.extent++;
        q.packet = 0;
        q.user = extent_ts[{32'(q.source), 32'(q.extent)}];
      end
    endfunction

    function automatic logic [63:0] play_tag(play_sequence q);
      longint unsigned block_index;
      block_index = longint'(q.extent) * EXTENT_BLOCKS + q.packet / BLOCK_PACKETS;
      return ssd_tag(lba_of(q.source, block_index), (q.packet % BLOCK_PACKETS) * PACKET_BEATS + int'(q.beats % PACKET_BEATS));
    endfunction

    function automatic bit play_matches(play_sequence q, logic [255:0] data, logic [63:0] user);
      play_skip_ended(q);
      return user == q.user && data == beat_data(play_tag(q));
    endfunction

    function void play_advance(play_sequence q);
      q.beats++;
      q.user++;
      if (q.beats % PACKET_BEATS == 0) q.packet++;
    endfunction

    function void playback_beat(int id, logic [255:0] data, logic [63:0] user, bit last);
      playback_stream ps;
      play_sequence q;
      if (id >= streams) begin
        fail($sformatf("playback beat with tid %0d", id));
        return;
      end
      ps = playback[id];
      q = ps.current;
      if (ps.playing && q.valid && play_matches(q, data, user)) begin
        if (last != (q.beats % PACKET_BEATS == PACKET_BEATS - 1)) begin
          fail($sformatf("stream %0d playback beat %0d tlast %0d", id, q.beats, last));
        end
        play_advance(q);
        ps.previous.valid = 0;
        beats_checked++;
        return;
      end
      q = ps.previous;
      if (q.valid && cycle <= q.deadline && play_matches(q, data, user)) begin
        if (last != (q.beats % PACKET_BEATS == PACKET_BEATS - 1)) begin
          fail($sformatf("stream %0d playback beat %0d (before seek or stop) tlast %0d", id, q.beats, last));
        end
        play_advance(q);
        beats_checked++;
        return;
      end
      q = ps.current;
      if (!ps.playing || !q.valid) begin
        fail($sformatf("playback beat of stream %0d, which is not playing (tuser %016h tag %016h)", id, user, data[63:0]));
      end else begin
        fail($sformatf("stream %0d playback beat %0d tuser %016h tag %016h, expected tuser %016h tag %016h (source %0d extent %0d packet %0d)",
                       id, q.beats, user, data[63:0], q.user, play_tag(q), q.source, q.extent, q.packet), "playback beat");
      end
    endfunction

    // End of run: every closed block written, nothing left over
    function void final_check(bit expect_all_written);
      for (int s = 0; s < streams; s++) begin
        if (capture[s].unmatched_command.size() > 0) begin
          fail($sformatf("stream %0d NVMe write slot %0d LBA 0x%012h matches no closed block",
                         s, capture[s].unmatched_command[0].slot, capture[s].unmatched_command[0].lba));
        end
        if (expect_all_written && capture[s].bursts.size() > 0) begin
          fail($sformatf("stream %0d: %0d capture packets never written to DRAM", s, capture[s].bursts.size()));
        end
        if (expect_all_written && capture[s].waiting_command.size() > 0) begin
          fail($sformatf("stream %0d: %0d closed blocks never written to the SSD (first slot %0d)",
                         s, capture[s].waiting_command.size(), capture[s].waiting_command[0].slot));
        end
      end
    endfunction

  endclass

endpackage
