// Shared state of the Missouri-RPE testbench models
package rpe_tb_pkg;
  import rpe_ref_pkg::*;

  rpe_ref_model scoreboard;
  bit trace = 0;

  // AXI4-Lite accesses
  class axil_request;
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int aw_delay;
    int w_delay;
    bit done;
    bit aborted;
    logic [1:0] resp;
    logic [31:0] read_data;
    longint unsigned accept_cycle;
    longint unsigned response_cycle;
    bit accepted_in_reset;
  endclass

  // Front-end flops of the reset race, as one vector to mix bit by bit
  typedef struct packed {
    logic [7:0]  state;
    logic        req_valid;
    logic        req_write;
    logic [11:0] req_addr;
    logic [31:0] req_wdata;
    logic        req_full_strobe;
    logic [2:0]  ready;
  } front_bits;

  axil_request axil_write_queue[$];
  axil_request axil_read_queue[$];
  int axil_bready_pct = 100;
  int axil_rready_pct = 100;
  int axil_skew = 0;

  // Capture source
  cap_packet cap_queue[$];
  logic [MAX_STREAMS-1:0] cap_auto_mask = '0;
  logic [63:0] cap_next_user[STREAM_IDS];
  int cap_gap_pct = 0;
  bit cap_may_drop = 0;
  longint unsigned cap_serial = 0;
  int cap_busy_stream = -1;

  // Playback sink
  int pb_ready_pct = 100;

  // DRAM model
  int dram_aw_ready_pct = 100;
  int dram_w_ready_pct = 100;
  int dram_ar_ready_pct = 100;
  int dram_b_valid_pct = 100;
  int dram_r_valid_pct = 100;
  longint unsigned dram_write_stall_until = 0;
  int dram_b_latency_min = 3;
  int dram_b_latency_max = 24;
  int dram_read_latency = 640;
  int dram_bresp_errors = 0;
  int dram_rresp_errors = 0;
  logic [255:0] dram_mem[longint unsigned];
  int dram_pending_slot[longint unsigned];
  bit dram_copied[longint unsigned];

  // SSD model
  int ssd_cmd_ready_pct = 100;
  longint unsigned ssd_holdoff_until = 0;
  int ssd_exec_min = 40;
  int ssd_exec_max = 400;
  int ssd_cpl_min = 10;
  int ssd_cpl_max = 200;
  int ssd_write_status_errors = 0;
  int ssd_read_status_errors = 0;
  bit ssd_delay_old_reads = 0;
  int ssd_old_read_delay = 1500;
  int ssd_old_reads_delayed = 0;
  int ssd_delay_request = -1;
  int ssd_hold_stream = -1;
  int ssd_held_reads = 0;
  int ssd_hold_write_stream = -1;
  longint unsigned ssd_write_release = 0;
  int ssd_held_writes = 0;
  logic [63:0] ssd_spurious[$];
  logic [255:0] ssd_mem[longint unsigned];
  int ssd_write_outstanding[longint unsigned];
  int ssd_read_outstanding[longint unsigned];
  bit ssd_slot_filled[longint unsigned];
  int ssd_commands = 0;

  // Measurement
  longint unsigned r_beats[STREAM_IDS];
  longint unsigned pb_beats[STREAM_IDS];
  longint unsigned cap_beats_total = 0;
  longint unsigned pb_beats_total = 0;
  bit window_on = 0;
  longint unsigned window_gaps = 0;
  bit level_on = 0;
  logic [MAX_STREAMS-1:0] level_mask = '0;
  longint level_min = 1 << 30;

  // Packets are built with their tags so that the scoreboard knows every beat sent
  function automatic cap_packet new_packet(packet_kind_t kind, int stream, logic [63:0] user);
    cap_packet packet;
    packet = new;
    packet.kind = kind;
    packet.stream = stream;
    packet.user = user;
    packet.beats = PACKET_BEATS;
    packet.last_beat = PACKET_BEATS - 1;
    packet.change_beat = -1;
    packet.change_stream = stream;
    case (kind)
      PACKET_SHORT: begin
        packet.beats = 5;
        packet.last_beat = 4;
      end
      PACKET_NO_TLAST: begin
        packet.beats = 2 * PACKET_BEATS;
        packet.last_beat = 2 * PACKET_BEATS - 1;
      end
      PACKET_TID_CHANGE: begin
        packet.change_beat = 8;
        packet.change_stream = (stream + 1) % streams;
      end
      default: ;
    endcase
    for (int i = 0; i < packet.beats; i++) begin
      packet.tags.push_back(capture_tag((packet.change_beat >= 0 && i >= packet.change_beat) ? packet.change_stream : stream, cap_serial));
      cap_serial++;
    end
    return packet;
  endfunction

  function automatic longint unsigned slot_key(logic [39:0] address);
    return 64'(address >> 12);
  endfunction

  function automatic logic [255:0] dram_read(logic [39:0] address);
    longint unsigned key;
    key = 64'(address >> 5);
    if (dram_mem.exists(key)) return dram_mem[key];
    return beat_data(dram_fill_tag(key));
  endfunction

  function automatic logic [255:0] ssd_read(logic [47:0] lba, int beat);
    longint unsigned key;
    key = {9'd0, lba, 7'(beat)};
    if (ssd_mem.exists(key)) return ssd_mem[key];
    return beat_data(ssd_fill_tag(lba, beat));
  endfunction

  // Random streams
  // Every bench process draws from a stream of its own, seeded from +seed and the
  // stream's name. With one shared generator, the order in which the simulator ran
  // the processes of a cycle decided which process drew which number, and that
  // order differs between the RTL and a netlist, so the two saw different stimulus.
  class random_stream;
    local longint unsigned state;

    function new(string name);
      int seed;
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      state = 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
      for (int i = 0; i < name.len(); i++) begin
        state = (state ^ 64'(name[i])) * 64'h0000_0100_0000_01B3;
      end
      if (state == 0) state = 1;
    endfunction

    // xorshift64
    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int pct();
      return int'(next() % 100);
    endfunction

    function int range(int low, int high);
      return low + int'(next() % unsigned'(high - low + 1));
    endfunction
  endclass

endpackage
