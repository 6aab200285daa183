// Lockstep stimulus and output trace for rpe_top, RTL or netlist
`timescale 1ns/1ps

module lockstep_tb;

  localparam real HALF_PERIOD = 0.625;
  localparam real DRIVE_DELAY = 0.3;
  localparam real SAMPLE_DELAY = 1.15;

  // Ports
  // Declarations and the packed input and output vectors are written by run.py
  // from the port list of rpe_top.
  reg clk = 1'b0;
  reg cfg_clk = 1'b0;

  `include "lockstep_ports.svh"

  rpe_top dut (.*);

  // Clocks
  // cfg_clk toggles on every clk rise, so its rising edges fall on even clk edges.
  always begin
    #HALF_PERIOD;
    clk = 1'b1;
    cfg_clk = !cfg_clk;
    #HALF_PERIOD;
    clk = 1'b0;
  end

  // Files
  int cycles = 0;
  int stimulus_file;
  int trace_file;
  string stimulus_name;
  string trace_name;
  reg [`LOCKSTEP_INPUT_BITS-1:0] stimulus_word;
  bit generating = 1'b0;

  initial begin
    `LOCKSTEP_INPUTS = {`LOCKSTEP_INPUT_BITS{1'b0}};
    if (!$value$plusargs("cycles=%d", cycles) || cycles <= 0) begin
      $display("lockstep_tb: error no +cycles given");
      $finish;
    end
    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("trace=%s", trace_name)) begin
      $display("lockstep_tb: error +stimulus and +trace are needed");
      $finish;
    end
`ifdef LOCKSTEP_GENERATOR
    generating = $test$plusargs("generate");
`endif
    stimulus_file = $fopen(stimulus_name, generating ? "w" : "r");
    trace_file = $fopen(trace_name, "w");
    if (stimulus_file == 0 || trace_file == 0) begin
      $display("lockstep_tb: error cannot open %s or %s", stimulus_name, trace_name);
      $finish;
    end
  end

  // Cycle loop
  // Inputs of cycle k are applied 0.3 ns after clk edge k, and the outputs are
  // written 0.1 ns before edge k + 1, as that edge sees them.
  int cycle;

  initial begin
    #0;
    for (cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #DRIVE_DELAY;
`ifdef LOCKSTEP_GENERATOR
      if (generating) begin
        draw_cycle();
        stimulus_word = `LOCKSTEP_INPUTS;
        $fwrite(stimulus_file, "%h\n", stimulus_word);
      end
`endif
      if (!generating) begin
        if ($fscanf(stimulus_file, "%h\n", stimulus_word) != 1) begin
          $display("lockstep_tb: error stimulus ends before cycle %0d", cycle);
          $finish;
        end
        `LOCKSTEP_INPUTS = stimulus_word;
      end
      #(SAMPLE_DELAY - DRIVE_DELAY);
      $fwrite(trace_file, "%b\n", `LOCKSTEP_OUTPUTS);
`ifdef LOCKSTEP_GENERATOR
      if (generating) sample_outputs();
`endif
    end
    $fclose(stimulus_file);
    $fclose(trace_file);
`ifdef LOCKSTEP_GENERATOR
    if (generating) report_accesses();
`endif
    $display("lockstep_tb: end %0d cycles at %0.3f ns", cycles, $realtime);
    $finish;
  end

`ifdef LOCKSTEP_GENERATOR

  // Random numbers
  // A xorshift64* generator of our own keeps the stimulus the same across
  // simulator versions.
  reg [63:0] random_state;

  function automatic [63:0] random64();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return random_state * 64'h2545_f491_4f6c_dd1d;
  endfunction

  function automatic int below(input int limit);
    return int'(random64() >> 33) % limit;
  endfunction

  function automatic bit chance(input int percent);
    return below(100) < percent;
  endfunction

  function automatic [255:0] random256();
    return {random64(), random64(), random64(), random64()};
  endfunction

  // Outputs seen at the coming edge
  reg seen_cap_tready;
  reg seen_m_axi_awvalid;
  reg seen_m_axi_wvalid;
  reg seen_m_axi_bready;
  reg seen_m_axi_arvalid;
  reg seen_m_axi_rready;
  reg seen_nvme_cmd_valid;
  reg [15:0] seen_nvme_cid;
  reg seen_nvme_cpl_ready;
  reg seen_s_axil_awready;
  reg seen_s_axil_wready;
  reg seen_s_axil_bvalid;
  reg seen_s_axil_arready;
  reg seen_s_axil_rvalid;

  task automatic sample_outputs();
    seen_cap_tready = cap_tready;
    seen_m_axi_awvalid = m_axi_awvalid;
    seen_m_axi_wvalid = m_axi_wvalid;
    seen_m_axi_bready = m_axi_bready;
    seen_m_axi_arvalid = m_axi_arvalid;
    seen_m_axi_rready = m_axi_rready;
    seen_nvme_cmd_valid = nvme_cmd_valid;
    seen_nvme_cid = nvme_cmd_data[23:8];
    seen_nvme_cpl_ready = nvme_cpl_ready;
    seen_s_axil_awready = s_axil_awready;
    seen_s_axil_wready = s_axil_wready;
    seen_s_axil_bvalid = s_axil_bvalid;
    seen_s_axil_arready = s_axil_arready;
    seen_s_axil_rvalid = s_axil_rvalid;
  endtask

  // Resets
  // Both resets are held from the start for 40 clk cycles. Later pulses of one or
  // both resets last 32 to 63 clk cycles, above the minimum of 32 clk or 16 cfg_clk
  // cycles, and start at random cycles.
  localparam int FIRST_RELEASE = 40;
  localparam int RESET_EVENTS = 8;

  int reset_start [RESET_EVENTS];
  int reset_length [RESET_EVENTS];
  int reset_kind [RESET_EVENTS];
  int reset_events;

  task automatic plan_resets();
    reset_events = 3 + cycles / 10000;
    if (reset_events > RESET_EVENTS) reset_events = RESET_EVENTS;
    for (int index = 0; index < reset_events; index++) begin
      string name;
      reset_start[index] = FIRST_RELEASE + 200 + below(cycles - FIRST_RELEASE - 300 > 1 ? cycles - FIRST_RELEASE - 300 : 1);
      reset_length[index] = 32 + below(32);
      reset_kind[index] = below(3);
      if (reset_kind[index] == 0) name = "rst_n";
      else if (reset_kind[index] == 1) name = "cfg_rst_n";
      else name = "rst_n and cfg_rst_n";
      $display("lockstep_tb: note reset %s low in cycles %0d to %0d", name, reset_start[index], reset_start[index] + reset_length[index] - 1);
    end
  endtask

  task automatic draw_resets();
    rst_n = cycle >= FIRST_RELEASE;
    cfg_rst_n = cycle >= FIRST_RELEASE;
    for (int index = 0; index < reset_events; index++) begin
      if (cycle >= reset_start[index] && cycle < reset_start[index] + reset_length[index]) begin
        if (reset_kind[index] != 1) rst_n = 1'b0;
        if (reset_kind[index] != 0) cfg_rst_n = 1'b0;
      end
    end
  endtask

  // Capture source
  // Mostly well-formed packets of the enabled streams with the expected
  // timestamps, with a few protocol errors, bad streams and timestamp jumps.
  reg [3:0] packet_stream;
  int packet_beat;
  reg [63:0] stream_time [16];

  task automatic draw_capture();
    if (cap_tvalid && seen_cap_tready) begin
      if (cap_tlast) begin
        stream_time[packet_stream] = stream_time[packet_stream] + 16;
        packet_beat = 0;
      end else begin
        packet_beat++;
      end
    end else if (cap_tvalid) begin
      return;
    end
    cap_tvalid = chance(75);
    cap_tdata = random256();
    if (packet_beat == 0) begin
      packet_stream = chance(94) ? 4'(below(6)) : 4'(random64());
      if (chance(3)) stream_time[packet_stream] = random64();
    end
    cap_tid = chance(99) ? packet_stream : 4'(random64());
    cap_tuser = packet_beat == 0 ? stream_time[packet_stream] : random64();
    cap_tlast = chance(98) ? packet_beat == 15 : packet_beat != 15;
  endtask

  // DRAM slave
  int write_bursts;
  int read_bursts;
  int read_beat;

  task automatic draw_dram();
    if (m_axi_awready && seen_m_axi_awvalid) write_bursts++;
    if (m_axi_arready && seen_m_axi_arvalid) read_bursts++;
    m_axi_awready = chance(70);
    m_axi_wready = chance(70);
    m_axi_arready = chance(70);

    if (!m_axi_bvalid || seen_m_axi_bready) begin
      m_axi_bvalid = 1'b0;
      m_axi_bresp = 2'(random64());
      if (write_bursts > 0 && chance(30)) begin
        m_axi_bvalid = 1'b1;
        m_axi_bresp = chance(95) ? 2'b00 : 2'b10;
        write_bursts--;
      end else if (write_bursts == 0 && chance(1)) begin
        m_axi_bvalid = 1'b1;
      end
    end

    if (m_axi_rvalid && seen_m_axi_rready) begin
      if (m_axi_rlast) begin
        read_bursts--;
        read_beat = 0;
      end else begin
        read_beat++;
      end
    end
    if (!m_axi_rvalid || seen_m_axi_rready) begin
      m_axi_rvalid = 1'b0;
      m_axi_rdata = random256();
      m_axi_rresp = 2'(random64());
      m_axi_rlast = chance(50);
      if (read_bursts > 0 && chance(60)) begin
        m_axi_rvalid = 1'b1;
        m_axi_rresp = chance(97) ? 2'b00 : 2'b10;
        m_axi_rlast = read_beat == 3;
      end
    end
  endtask

  // NVMe device
  // Completions return in random order after a random delay. A few carry an
  // error status or a made-up command identifier.
  localparam int NVME_SLOTS = 64;
  reg [15:0] nvme_pending [NVME_SLOTS];
  int nvme_count;

  task automatic draw_nvme();
    if (nvme_cmd_ready && seen_nvme_cmd_valid && nvme_count < NVME_SLOTS) begin
      nvme_pending[nvme_count] = seen_nvme_cid;
      nvme_count++;
    end
    nvme_cmd_ready = chance(60);

    if (nvme_cpl_valid && !seen_nvme_cpl_ready) return;
    nvme_cpl_valid = 1'b0;
    nvme_cpl_data = random64();
    if (nvme_count > 0 && chance(8)) begin
      int pick;
      pick = below(nvme_count);
      nvme_cpl_valid = 1'b1;
      nvme_cpl_data[15:0] = nvme_pending[pick];
      if (chance(95)) nvme_cpl_data[31:17] = '0;
      nvme_count--;
      nvme_pending[pick] = nvme_pending[nvme_count];
    end else if (chance(1)) begin
      nvme_cpl_valid = 1'b1;
    end
  endtask

  // AXI4-Lite master
  // Write and read channels run independently and obey the AXI4-Lite rules. A
  // written address is mostly read back next. Valids drop and accesses are
  // abandoned while cfg_rst_n is low, because a read then gets no response.
  localparam int ADDRESSES = 4096 / 4;

  reg write_address_pending;
  reg write_data_pending;
  reg write_response_pending;
  reg read_address_pending;
  reg read_response_pending;
  reg readback_pending;
  reg [11:0] readback_address;
  int writes_done [ADDRESSES];
  int reads_done [ADDRESSES];

  // Writable words in a fixed order, walked in turn by half of the writes
  localparam int WRITABLE = 50;
  int next_writable = 0;

  function automatic [11:0] writable_word(input int index);
    if (index < 8) begin
      case (index)
        0: return 12'h010;
        1: return 12'h014;
        2: return 12'h018;
        3: return 12'h020;
        4: return 12'h024;
        5: return 12'h028;
        6: return 12'h040;
        default: return 12'h044;
      endcase
    end
    if (index < 38) return 12'h100 + 12'(32 * ((index - 8) / 5)) + 12'(4 * ((index - 8) % 5));
    return 12'h400 + 12'(32 * ((index - 38) / 2)) + 12'(4 * ((index - 38) % 2));
  endfunction

  function automatic [11:0] pick_address(input bit write);
    int stream;
    int choice;
    if (write && chance(50)) begin
      next_writable = (next_writable + 1) % WRITABLE;
      return writable_word(next_writable);
    end
    stream = chance(95) ? below(6) : 6 + below(2);
    choice = below(100);
    if (choice < 3) return 12'(random64());
    if (choice < 30) begin
      if (write) begin
        case (below(8))
          0: return 12'h010;
          1: return 12'h014;
          2: return 12'h018;
          3: return 12'h020;
          4: return 12'h024;
          5: return 12'h028;
          6: return 12'h040;
          default: return 12'h044;
        endcase
      end
      case (below(20))
        0: return 12'h000;
        1: return 12'h004;
        2: return 12'h010;
        3: return 12'h014;
        4: return 12'h018;
        5: return 12'h01c;
        6: return 12'h020;
        7: return 12'h024;
        8: return 12'h028;
        9: return 12'h02c;
        10: return 12'h030;
        11: return 12'h040;
        12: return 12'h044;
        default: return 12'h080 + 12'(4 * below(6));
      endcase
    end
    if (choice < 75) return 12'h100 + 12'(32 * stream) + 12'(4 * (write ? below(5) : below(8)));
    return 12'h400 + 12'(32 * stream) + 12'(4 * (write && chance(90) ? below(2) : below(8)));
  endfunction

  // Seek targets are mostly a little behind the newest capture timestamp of a
  // stream, so that the index holds them and playback starts.
  function automatic [31:0] pick_data(input [11:0] address);
    reg [63:0] target;
    target = stream_time[below(6)] - 64'(below(4000));
    case (address)
      12'h020: return chance(80) ? target[31:0] : 32'(random64());
      12'h024: return chance(80) ? target[63:32] : 32'(random64());
      12'h010, 12'h014, 12'h018: return chance(80) ? 32'(random64() & 64'h3f) : 32'(random64());
      12'h028: return chance(85) ? {20'h0, 4'(below(6)), 4'h0, 4'(below(6))} : 32'(random64());
      12'h040, 12'h044: return chance(70) ? 32'(below(20000)) : 32'(random64());
      default: begin
        if (address >= 12'h100 && address < 12'h1c0 && address[4:0] == 5'h10) return 32'(below(40));
        return 32'(random64());
      end
    endcase
  endfunction

  task automatic draw_axil();
    if (!cfg_rst_n) begin
      write_address_pending = 1'b0;
      write_data_pending = 1'b0;
      write_response_pending = 1'b0;
      read_address_pending = 1'b0;
      read_response_pending = 1'b0;
      readback_pending = 1'b0;
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_arvalid = 1'b0;
      s_axil_bready = 1'b0;
      s_axil_rready = 1'b0;
      return;
    end

    // Handshakes at this edge
    if (s_axil_awvalid && seen_s_axil_awready) begin
      write_address_pending = 1'b0;
      s_axil_awvalid = 1'b0;
    end
    if (s_axil_wvalid && seen_s_axil_wready) begin
      write_data_pending = 1'b0;
      s_axil_wvalid = 1'b0;
    end
    if (write_response_pending && !write_address_pending && !write_data_pending &&
        s_axil_bready && seen_s_axil_bvalid) begin
      write_response_pending = 1'b0;
      writes_done[s_axil_awaddr[11:2]]++;
      if (chance(85)) begin
        readback_pending = 1'b1;
        readback_address = s_axil_awaddr;
      end
    end
    if (s_axil_arvalid && seen_s_axil_arready) begin
      read_address_pending = 1'b0;
      s_axil_arvalid = 1'b0;
    end
    if (read_response_pending && !read_address_pending && s_axil_rready && seen_s_axil_rvalid) begin
      read_response_pending = 1'b0;
      reads_done[s_axil_araddr[11:2]]++;
    end

    // New accesses
    // A write waits for the read-back of the one before, so that none is lost.
    if (!write_response_pending && !readback_pending && chance(60)) begin
      s_axil_awaddr = pick_address(1'b1);
      s_axil_wdata = pick_data(s_axil_awaddr);
      s_axil_wstrb = 4'hf;
      write_address_pending = 1'b1;
      write_data_pending = 1'b1;
      write_response_pending = 1'b1;
    end
    if (!read_response_pending && (readback_pending || chance(15))) begin
      s_axil_araddr = readback_pending ? readback_address : pick_address(1'b0);
      readback_pending = 1'b0;
      read_address_pending = 1'b1;
      read_response_pending = 1'b1;
    end

    // AW and W may start apart, and valids stay up until taken
    if (write_address_pending && !s_axil_awvalid) s_axil_awvalid = chance(90);
    if (write_data_pending && !s_axil_wvalid) s_axil_wvalid = chance(90);
    if (read_address_pending && !s_axil_arvalid) s_axil_arvalid = chance(90);
    s_axil_bready = chance(90);
    s_axil_rready = chance(90);
  endtask

  // One cycle of inputs
  task automatic draw_cycle();
    if (cycle == 0) begin
      longint seed;
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      random_state = 64'h9e37_79b9_7f4a_7c15 ^ seed;
      if (random_state == 0) random_state = 64'h1;
      for (int index = 0; index < 16; index++) stream_time[index] = random64() >> 40;
      plan_resets();
    end

    draw_resets();
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'(random64());
    pb_tready = chance(85);

    if (!rst_n) begin
      cap_tvalid = 1'b0;
      packet_beat = 0;
      m_axi_bvalid = 1'b0;
      m_axi_rvalid = 1'b0;
      nvme_cpl_valid = 1'b0;
      write_bursts = 0;
      read_bursts = 0;
      read_beat = 0;
      nvme_count = 0;
    end else begin
      draw_capture();
      draw_dram();
      draw_nvme();
    end

    if (!cfg_rst_n || cycle % 2 == 0) draw_axil();
  endtask

  // Access counts
  // Fewest writes of the 50 writable words, fewest reads of the 47 that read back
  task automatic report_accesses();
    int fewest_writes;
    int fewest_reads;
    int total_writes;
    int total_reads;
    reg [11:0] fewest_write_address;
    reg [11:0] fewest_read_address;
    reg [11:0] address;
    fewest_writes = cycles;
    fewest_reads = cycles;
    total_writes = 0;
    total_reads = 0;
    for (int index = 0; index < ADDRESSES; index++) begin
      total_writes += writes_done[index];
      total_reads += reads_done[index];
    end
    for (int index = 0; index < WRITABLE; index++) begin
      address = writable_word(index);
      if (writes_done[address[11:2]] < fewest_writes) begin
        fewest_writes = writes_done[address[11:2]];
        fewest_write_address = address;
      end
      if (address != 12'h014 && address != 12'h018 && address != 12'h028 &&
          reads_done[address[11:2]] < fewest_reads) begin
        fewest_reads = reads_done[address[11:2]];
        fewest_read_address = address;
      end
    end
    $display("lockstep_tb: accesses %0d writes and %0d reads, writable words written at least %0d times (0x%03h) and read at least %0d times (0x%03h)",
             total_writes, total_reads, fewest_writes, fewest_write_address, fewest_reads, fewest_read_address);
  endtask

`endif

endmodule
