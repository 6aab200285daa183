// Missouri-RPE top-level testbench
`timescale 1ns / 1ps
module rpe_tb;
  import rpe_ref_pkg::*;
  import rpe_tb_pkg::*;

  random_stream rng;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_PARAMS = 12'h004;
  localparam logic [11:0] REG_CAP_ENABLE = 12'h010;
  localparam logic [11:0] REG_PB_START = 12'h014;
  localparam logic [11:0] REG_PB_STOP = 12'h018;
  localparam logic [11:0] REG_PB_STATUS = 12'h01C;
  localparam logic [11:0] REG_SEEK_TIME_LO = 12'h020;
  localparam logic [11:0] REG_SEEK_TIME_HI = 12'h024;
  localparam logic [11:0] REG_SEEK = 12'h028;
  localparam logic [11:0] REG_SEEK_STATUS = 12'h02C;
  localparam logic [11:0] REG_SEEK_EXTENT = 12'h030;
  localparam logic [11:0] REG_RD_DEADLINE = 12'h040;
  localparam logic [11:0] REG_WR_DEADLINE = 12'h044;
  localparam logic [11:0] REG_CAP_OVERFLOW = 12'h080;
  localparam logic [11:0] REG_CAP_PROTOCOL_ERRORS = 12'h084;
  localparam logic [11:0] REG_CAP_WRITE_ERRORS = 12'h088;
  localparam logic [11:0] REG_PB_UNDERRUNS = 12'h08C;
  localparam logic [11:0] REG_RD_ERRORS = 12'h090;
  localparam logic [11:0] REG_UNEXPECTED = 12'h094;
  localparam logic [11:0] CAP_RING_LO = 12'h000;
  localparam logic [11:0] CAP_RING_HI = 12'h004;
  localparam logic [11:0] CAP_LBA_LO = 12'h008;
  localparam logic [11:0] CAP_LBA_HI = 12'h00C;
  localparam logic [11:0] CAP_REGION = 12'h010;
  localparam logic [11:0] CAP_TS_MISMATCH = 12'h014;
  localparam logic [11:0] CAP_EXTENTS = 12'h018;
  localparam logic [11:0] CAP_SHORT_LENGTH = 12'h01C;
  localparam logic [11:0] PB_RING_LO = 12'h000;
  localparam logic [11:0] PB_RING_HI = 12'h004;
  localparam logic [11:0] PB_EXTENT = 12'h008;
  localparam logic [11:0] PB_STREAM_STATUS = 12'h00C;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  function automatic logic [11:0] cap_reg(int s, logic [11:0] offset);
    return 12'h100 + 12'(s * 32) + offset;
  endfunction

  function automatic logic [11:0] pb_reg(int p, logic [11:0] offset);
    return 12'h400 + 12'(p * 32) + offset;
  endfunction

  function automatic logic [39:0] cap_ring_address(int s);
    return 40'h12_0010_0000 + 40'(s) * 40'h1_0000;
  endfunction

  function automatic logic [39:0] pb_ring_address(int p);
    return 40'h34_0080_0000 + 40'(p) * 40'h1_0000;
  endfunction

  function automatic logic [47:0] cap_lba_address(int s);
    return {16'h0A00 + 16'(s), 32'h0010_0000 * 32'(s + 1)};
  endfunction

  // Stream count of the default build. The fewer run's masks and shares are
  // written for six streams, so +streams=N for another build needs them redone.
  localparam int DEFAULT_STREAMS = 6;
  logic [MAX_STREAMS-1:0] every_stream;

  // Clocks and resets
  real period_ns;
  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;

  initial begin
    clk = 1'b0;
    cfg_clk = 1'b0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      cfg_clk = !cfg_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Ports
  logic         cap_tvalid;
  logic         cap_tready;
  logic [255:0] cap_tdata;
  logic [63:0]  cap_tuser;
  logic [3:0]   cap_tid;
  logic         cap_tlast;
  logic         pb_tvalid;
  logic         pb_tready;
  logic [255:0] pb_tdata;
  logic [63:0]  pb_tuser;
  logic [3:0]   pb_tid;
  logic         pb_tlast;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [39:0]  m_axi_awaddr;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [255:0] m_axi_wdata;
  logic         m_axi_wlast;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [39:0]  m_axi_araddr;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         nvme_cmd_valid;
  logic         nvme_cmd_ready;
  logic [127:0] nvme_cmd_data;
  logic         nvme_cpl_valid;
  logic         nvme_cpl_ready;
  logic [63:0]  nvme_cpl_data;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic [7:0]   scan_out;

  rpe_top dut (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .cap_tvalid     (cap_tvalid),
    .cap_tready     (cap_tready),
    .cap_tdata      (cap_tdata),
    .cap_tuser      (cap_tuser),
    .cap_tid        (cap_tid),
    .cap_tlast      (cap_tlast),
    .pb_tvalid      (pb_tvalid),
    .pb_tready      (pb_tready),
    .pb_tdata       (pb_tdata),
    .pb_tuser       (pb_tuser),
    .pb_tid         (pb_tid),
    .pb_tlast       (pb_tlast),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .nvme_cmd_valid (nvme_cmd_valid),
    .nvme_cmd_ready (nvme_cmd_ready),
    .nvme_cmd_data  (nvme_cmd_data),
    .nvme_cpl_valid (nvme_cpl_valid),
    .nvme_cpl_ready (nvme_cpl_ready),
    .nvme_cpl_data  (nvme_cpl_data),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp)
  );

  // Models
  cap_source u_cap_source (
    .clk    (clk),
    .rst_n  (rst_n),
    .tvalid (cap_tvalid),
    .tready (cap_tready),
    .tdata  (cap_tdata),
    .tuser  (cap_tuser),
    .tid    (cap_tid),
    .tlast  (cap_tlast)
  );

  pb_sink u_pb_sink (
    .clk    (clk),
    .rst_n  (rst_n),
    .tvalid (pb_tvalid),
    .tready (pb_tready),
    .tdata  (pb_tdata),
    .tuser  (pb_tuser),
    .tid    (pb_tid),
    .tlast  (pb_tlast)
  );

  dram_model u_dram (
    .clk     (clk),
    .rst_n   (rst_n),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .awaddr  (m_axi_awaddr),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .wdata   (m_axi_wdata),
    .wlast   (m_axi_wlast),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .bresp   (m_axi_bresp),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .araddr  (m_axi_araddr),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast)
  );

  ssd_model u_ssd (
    .clk       (clk),
    .rst_n     (rst_n),
    .cmd_valid (nvme_cmd_valid),
    .cmd_ready (nvme_cmd_ready),
    .cmd_data  (nvme_cmd_data),
    .cpl_valid (nvme_cpl_valid),
    .cpl_ready (nvme_cpl_ready),
    .cpl_data  (nvme_cpl_data)
  );

  axil_driver u_axil (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .rst_n     (rst_n),
    .awvalid   (s_axil_awvalid),
    .awready   (s_axil_awready),
    .awaddr    (s_axil_awaddr),
    .wvalid    (s_axil_wvalid),
    .wready    (s_axil_wready),
    .wdata     (s_axil_wdata),
    .wstrb     (s_axil_wstrb),
    .bvalid    (s_axil_bvalid),
    .bready    (s_axil_bready),
    .bresp     (s_axil_bresp),
    .arvalid   (s_axil_arvalid),
    .arready   (s_axil_arready),
    .araddr    (s_axil_araddr),
    .rvalid    (s_axil_rvalid),
    .rready    (s_axil_rready),
    .rdata     (s_axil_rdata),
    .rresp     (s_axil_rresp)
  );

  config_copy u_config_copy (
    .clk     (clk),
    .cfg_clk (cfg_clk),
    .rst_n   (rst_n)
  );

  // Channel rules
  handshake_check #(.WIDTH(325), .NAME("cap")) u_check_cap (
    .clk (clk), .in_reset (!rst_n), .valid (cap_tvalid), .ready (cap_tready),
    .payload ({cap_tlast, cap_tid, cap_tuser, cap_tdata}));
  handshake_check #(.WIDTH(325), .NAME("pb")) u_check_pb (
    .clk (clk), .in_reset (!rst_n), .valid (pb_tvalid), .ready (pb_tready),
    .payload ({pb_tlast, pb_tid, pb_tuser, pb_tdata}));
  handshake_check #(.WIDTH(40), .NAME("m_axi_aw")) u_check_aw (
    .clk (clk), .in_reset (!rst_n), .valid (m_axi_awvalid), .ready (m_axi_awready), .payload (m_axi_awaddr));
  handshake_check #(.WIDTH(257), .NAME("m_axi_w")) u_check_w (
    .clk (clk), .in_reset (!rst_n), .valid (m_axi_wvalid), .ready (m_axi_wready), .payload ({m_axi_wlast, m_axi_wdata}));
  handshake_check #(.WIDTH(2), .NAME("m_axi_b")) u_check_b (
    .clk (clk), .in_reset (!rst_n), .valid (m_axi_bvalid), .ready (m_axi_bready), .payload (m_axi_bresp));
  handshake_check #(.WIDTH(40), .NAME("m_axi_ar")) u_check_ar (
    .clk (clk), .in_reset (!rst_n), .valid (m_axi_arvalid), .ready (m_axi_arready), .payload (m_axi_araddr));
  handshake_check #(.WIDTH(259), .NAME("m_axi_r")) u_check_r (
    .clk (clk), .in_reset (!rst_n), .valid (m_axi_rvalid), .ready (m_axi_rready),
    .payload ({m_axi_rlast, m_axi_rresp, m_axi_rdata}));
  handshake_check #(.WIDTH(128), .NAME("nvme_cmd")) u_check_cmd (
    .clk (clk), .in_reset (!rst_n), .valid (nvme_cmd_valid), .ready (nvme_cmd_ready), .payload (nvme_cmd_data));
  handshake_check #(.WIDTH(64), .NAME("nvme_cpl")) u_check_cpl (
    .clk (clk), .in_reset (!rst_n), .valid (nvme_cpl_valid), .ready (nvme_cpl_ready), .payload (nvme_cpl_data));
  handshake_check #(.WIDTH(12), .NAME("s_axil_aw")) u_check_axil_aw (
    .clk (cfg_clk), .in_reset (!cfg_rst_n), .valid (s_axil_awvalid), .ready (s_axil_awready), .payload (s_axil_awaddr));
  handshake_check #(.WIDTH(36), .NAME("s_axil_w")) u_check_axil_w (
    .clk (cfg_clk), .in_reset (!cfg_rst_n), .valid (s_axil_wvalid), .ready (s_axil_wready),
    .payload ({s_axil_wstrb, s_axil_wdata}));
  handshake_check #(.WIDTH(2), .NAME("s_axil_b")) u_check_axil_b (
    .clk (cfg_clk), .in_reset (!cfg_rst_n), .valid (s_axil_bvalid), .ready (s_axil_bready), .payload (s_axil_bresp));
  handshake_check #(.WIDTH(12), .NAME("s_axil_ar")) u_check_axil_ar (
    .clk (cfg_clk), .in_reset (!cfg_rst_n), .valid (s_axil_arvalid), .ready (s_axil_arready), .payload (s_axil_araddr));
  handshake_check #(.WIDTH(34), .NAME("s_axil_r")) u_check_axil_r (
    .clk (cfg_clk), .in_reset (!cfg_rst_n), .valid (s_axil_rvalid), .ready (s_axil_rready),
    .payload ({s_axil_rresp, s_axil_rdata}));

  // Port gating in reset and readies that never fall outside it
  int out_of_reset;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      out_of_reset <= 0;
      if (m_axi_awvalid || m_axi_wvalid || m_axi_arvalid || pb_tvalid || nvme_cmd_valid) begin
        fail("a valid output of the clk domain is high while rst_n is low");
      end
      if (cap_tready || m_axi_bready || m_axi_rready || nvme_cpl_ready) begin
        fail("a ready output of the clk domain is high while rst_n is low");
      end
    end else begin
      out_of_reset <= out_of_reset + 1;
      if (out_of_reset > 8 && !(cap_tready && m_axi_bready && m_axi_rready && nvme_cpl_ready)) begin
        fail($sformatf("ready low out of reset (cap_tready %0d bready %0d rready %0d cpl_ready %0d)",
                       cap_tready, m_axi_bready, m_axi_rready, nvme_cpl_ready));
      end
    end
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n && (s_axil_awready || s_axil_wready || s_axil_arready)) begin
      fail("an AXI4-Lite ready is high while cfg_rst_n is low");
    end
  end

  // Read-ahead level as R beats taken minus playback beats sent
  longint unsigned level_base_r[STREAM_IDS];
  longint unsigned level_base_pb[STREAM_IDS];
  longint level_min_stream[STREAM_IDS];

  always @(posedge clk) begin
    if (level_on) begin
      for (int p = 0; p < streams; p++) begin
        if (level_mask[p]) begin
          longint level;
          level = longint'(r_beats[p] - level_base_r[p]) - longint'(pb_beats[p] - level_base_pb[p]);
          if (level < level_min) level_min = level;
          if (level < level_min_stream[p]) level_min_stream[p] = level;
        end
      end
    end
  end

  // Ring slots with read-ahead bursts in flight
  // A stream whose 16 ring slots all have bursts in flight has brought its read
  // pointer round the ring to a slot that is still being copied.
  int slot_bursts[longint unsigned];
  longint unsigned burst_slots[$];
  int ring_laps[STREAM_IDS];

  always @(posedge clk) begin
    if (!rst_n) begin
      slot_bursts.delete();
      burst_slots.delete();
    end else begin
      if (m_axi_rvalid && m_axi_rready && m_axi_rlast && burst_slots.size() > 0) begin
        slot_bursts[burst_slots.pop_front()]--;
      end
      if (m_axi_arvalid && m_axi_arready) begin
        int p;
        int busy;
        longint unsigned key;
        key = slot_key(m_axi_araddr);
        burst_slots.push_back(key);
        if (slot_bursts.exists(key)) slot_bursts[key]++;
        else slot_bursts[key] = 1;
        p = scoreboard.playback_stream_of(m_axi_araddr);
        busy = 0;
        for (int slot = 0; p >= 0 && slot < RING_SLOTS; slot++) begin
          key = slot_key(scoreboard.pb_ring_base[p] + 40'(slot * 4096));
          if (slot_bursts.exists(key) && slot_bursts[key] > 0) busy++;
        end
        if (busy == RING_SLOTS) ring_laps[p]++;
      end
    end
  end

  // Watchdog
  longint unsigned watchdog_cycles = 200000;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
      $display("BENCH FAIL: %0d failures", fail_count);
      $finish;
    end
  end

  // Register access
  function automatic axil_request post_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                                             int aw_delay = 0, int w_delay = 0);
    axil_request request;
    request = new;
    request.write = 1;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.aw_delay = aw_delay;
    request.w_delay = w_delay;
    if (axil_skew > 0) begin
      request.aw_delay += rng.range(0, axil_skew);
      request.w_delay += rng.range(0, axil_skew);
    end
    axil_write_queue.push_back(request);
    return request;
  endfunction

  function automatic axil_request post_read(logic [11:0] address, int delay = 0);
    axil_request request;
    request = new;
    request.write = 0;
    request.address = address;
    request.aw_delay = delay;
    if (axil_skew > 0) request.aw_delay += rng.range(0, axil_skew);
    axil_read_queue.push_back(request);
    return request;
  endfunction

  task automatic wait_done(axil_request request);
    while (!request.done) @(posedge clk);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [1:0] expected = OKAY, logic [3:0] strobe = 4'hF);
    axil_request request;
    request = post_write(address, data, strobe);
    wait_done(request);
    if (request.aborted) fail($sformatf("write of 0x%03h aborted", address));
    else if (request.resp != expected) fail($sformatf("write of 0x%08h to 0x%03h answered %0d, expected %0d", data, address, request.resp, expected));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data, input logic [1:0] expected = OKAY);
    axil_request request;
    request = post_read(address);
    wait_done(request);
    data = request.read_data;
    if (request.aborted) fail($sformatf("read of 0x%03h aborted", address));
    else if (request.resp != expected) fail($sformatf("read of 0x%03h answered %0d, expected %0d", address, request.resp, expected));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", name, address, value, expected));
  endtask

  task automatic reg_expect_masked(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string name);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== expected) fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h under mask 0x%08h", name, address, value, expected, mask));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Configuration
  task automatic configure(int region);
    axil_request requests[$];
    for (int s = 0; s < streams; s++) begin
      logic [39:0] ring;
      logic [47:0] lba;
      logic [39:0] pb_ring;
      ring = cap_ring_address(s);
      lba = cap_lba_address(s);
      pb_ring = pb_ring_address(s);
      requests.push_back(post_write(cap_reg(s, CAP_RING_LO), ring[31:0]));
      requests.push_back(post_write(cap_reg(s, CAP_RING_HI), {24'd0, ring[39:32]}));
      requests.push_back(post_write(cap_reg(s, CAP_LBA_LO), lba[31:0]));
      requests.push_back(post_write(cap_reg(s, CAP_LBA_HI), {16'd0, lba[47:32]}));
      requests.push_back(post_write(cap_reg(s, CAP_REGION), 32'(region)));
      requests.push_back(post_write(pb_reg(s, PB_RING_LO), pb_ring[31:0]));
      requests.push_back(post_write(pb_reg(s, PB_RING_HI), {24'd0, pb_ring[39:32]}));
      scoreboard.cap_ring_base[s] = ring;
      scoreboard.cap_lba_base[s] = lba;
      scoreboard.cap_region[s] = region;
      scoreboard.pb_ring_base[s] = pb_ring;
    end
    foreach (requests[i]) begin
      wait_done(requests[i]);
      if (requests[i].aborted || requests[i].resp != OKAY) begin
        fail($sformatf("configuration write to 0x%03h answered %0d", requests[i].address, requests[i].resp));
      end
    end
  endtask

  task automatic set_region(int s, int region);
    reg_write(cap_reg(s, CAP_REGION), 32'(region));
    scoreboard.cap_region[s] = region;
  endtask

  // Enable changes are made while the streams concerned send nothing, so the
  // order of the write against their packets is known.
  logic [MAX_STREAMS-1:0] enable_mask = '0;

  task automatic set_capture(logic [MAX_STREAMS-1:0] mask);
    logic [MAX_STREAMS-1:0] changed;
    logic [MAX_STREAMS-1:0] keep;
    changed = mask ^ enable_mask;
    keep = cap_auto_mask & ~changed;
    cap_auto_mask = keep;
    while (cap_busy_stream >= 0 && changed[cap_busy_stream]) @(posedge clk);
    wait_cycles(8);
    reg_write(REG_CAP_ENABLE, 32'(mask));
    scoreboard.enable_changed(mask);
    enable_mask = mask;
    cap_auto_mask = keep | (mask & changed);
  endtask

  task automatic start_capture(logic [MAX_STREAMS-1:0] mask, logic [63:0] first_user);
    for (int s = 0; s < streams; s++) begin
      if (mask[s] && !enable_mask[s]) cap_next_user[s] = first_user;
    end
    set_capture(enable_mask | mask);
  endtask

  // Seeks
  int seek_cycles_max = 0;
  bit stale_case = 0;

  task automatic seek(int p, int source, logic [63:0] target, bit playing_stream = 0);
    axil_request request;
    axil_request status_read;
    logic [31:0] status;
    logic [31:0] extent_value;
    bit out_of_range;
    int unsigned extent;
    int block;
    int tries;
    int latency;
    reg_write(REG_SEEK_TIME_LO, target[31:0]);
    reg_write(REG_SEEK_TIME_HI, target[63:32]);
    request = post_write(REG_SEEK, {20'd0, 4'(source), 4'd0, 4'(p)});
    wait_done(request);
    if (request.aborted || request.resp != OKAY) begin
      fail($sformatf("SEEK write for stream %0d answered %0d", p, request.resp));
      return;
    end
    scoreboard.seek_accepted(p, source, target, out_of_range, extent, block);
    if (playing_stream && stale_case) ssd_delay_request = p;
    tries = 0;
    do begin
      status_read = post_read(REG_SEEK_STATUS);
      wait_done(status_read);
      tries++;
    end while (!status_read.read_data[0] && tries < 40);
    status = status_read.read_data;
    latency = int'(status_read.accept_cycle - request.response_cycle);
    if (!status[0]) begin
      fail($sformatf("seek of stream %0d never reported done", p));
      return;
    end
    if (latency > seek_cycles_max) seek_cycles_max = latency;
    if (status[1] != out_of_range || status[7:4] != 4'(p) || status[11:8] != 4'(source)
        || status[23:16] != 8'(block)) begin
      fail($sformatf("seek of stream %0d to source %0d at %016h: SEEK_STATUS 0x%08h, expected out of range %0d block %0d",
                     p, source, target, status, out_of_range, block));
    end
    $display("seek of stream %0d to source %0d: out of range %0d, extent %0d, block %0d, %0d cycles",
             p, source, out_of_range, extent, block, latency);
    reg_read(REG_SEEK_EXTENT, extent_value);
    if (extent_value != extent) begin
      fail($sformatf("seek of stream %0d: SEEK_EXTENT %0d, expected %0d", p, extent_value, extent));
    end
  endtask

  // Playback control
  task automatic playback_start(logic [MAX_STREAMS-1:0] mask);
    reg_write(REG_PB_START, 32'(mask));
    scoreboard.playback_started(mask);
    for (int p = 0; p < streams; p++) begin
      level_base_r[p] = r_beats[p];
      level_base_pb[p] = pb_beats[p];
    end
  endtask

  task automatic playback_stop(logic [MAX_STREAMS-1:0] mask);
    reg_write(REG_PB_STOP, 32'(mask));
    scoreboard.playback_stopped(mask);
  endtask

  task automatic wait_playing(logic [MAX_STREAMS-1:0] mask, int limit = 30000);
    longint unsigned start;
    bit all;
    start = cycle;
    do begin
      @(posedge clk);
      all = 1;
      for (int p = 0; p < streams; p++) begin
        if (mask[p] && scoreboard.playback[p].current.beats == 0) all = 0;
      end
    end while (!all && cycle < start + limit);
    if (!all) begin
      fail($sformatf("playback streams 0x%02h did not leave preroll within %0d cycles", mask, limit));
      dump_state();
    end
  endtask

  task automatic dump_state();
    logic [31:0] value;
    $display("state: %0d NVMe commands, %0d capture beats, %0d playback beats", ssd_commands, cap_beats_total, pb_beats_total);
    for (int p = 0; p < streams; p++) begin
      $display("  stream %0d: R beats %0d, playback beats %0d, written end %0d, bursts waiting %0d, blocks waiting %0d",
               p, r_beats[p], pb_beats[p], scoreboard.written_end(p), scoreboard.capture[p].bursts.size(),
               scoreboard.capture[p].waiting_command.size());
    end
    reg_read(REG_PB_STATUS, value);
    $display("  PB_STATUS 0x%08h", value);
    reg_read(REG_PB_UNDERRUNS, value);
    $display("  PB_UNDERRUNS %0d", value);
    for (int p = 0; p < streams; p++) begin
      reg_read(pb_reg(p, PB_STREAM_STATUS), value);
      $display("  PB_STREAM_STATUS(%0d) 0x%08h", p, value);
    end
  endtask

  task automatic level_start(logic [MAX_STREAMS-1:0] mask);
    level_mask = mask;
    level_min = 1 << 30;
    for (int p = 0; p < STREAM_IDS; p++) level_min_stream[p] = 1 << 30;
    level_on = 1;
  endtask

  function automatic real level_pct();
    if (scoreboard.share_beats == 0) return 0.0;
    return 100.0 * real'(level_min) / real'(scoreboard.share_beats);
  endfunction

  // Resets
  // Each pulse lasts the specification's minimum: 32 clk cycles for rst_n and
  // 16 cfg_clk cycles for cfg_rst_n, which are the same 40 ns at 800 MHz.
  task automatic clk_domain_reset_effects();
    @(posedge clk);
    #(period_ns / 10.0);
    scoreboard.reset();
    configure_mirror();
    for (int p = 0; p < streams; p++) begin
      r_beats[p] = 0;
      pb_beats[p] = 0;
      level_base_r[p] = 0;
      level_base_pb[p] = 0;
    end
    enable_mask = '0;
    cap_auto_mask = '0;
    level_on = 0;
  endtask

  function automatic void configure_mirror();
    scoreboard.check_write_order = 1;
  endfunction

  task automatic pulse_reset(bit clk_domain, bit cfg_domain, real phase);
    if (clk_domain) rst_n = 1'b0;
    if (cfg_domain) cfg_rst_n = 1'b0;
    if (clk_domain) clk_domain_reset_effects();
    #(32.0 * period_ns - (clk_domain ? period_ns / 10.0 + phase : 0.0));
    if (clk_domain) rst_n = 1'b1;
    if (cfg_domain) cfg_rst_n = 1'b1;
  endtask

  task automatic reset_at_random_phase(bit clk_domain, bit cfg_domain, int phase_pct = -1);
    real phase;
    @(posedge clk);
    if (phase_pct < 0) phase_pct = rng.range(5, 95);
    phase = period_ns * real'(phase_pct) / 100.0;
    #(phase);
    pulse_reset(clk_domain, cfg_domain, period_ns - phase);
  endtask

  // Resets at power-up: both low for the minimum length
  task automatic power_up();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    scoreboard.reset();
    wait_cycles(40);
    #(period_ns / 3.0);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_cycles(8);
    check_build();
  endtask

  // The runs are written for the stream count of the default build. A build
  // with another count stops the run at once, because every mask and share
  // below would be wrong for it.
  task automatic check_build();
    logic [31:0] params;
    reg_read(REG_PARAMS, params);
    if (params[3:0] != 4'(streams) || params[15:8] != 8'(index_entries) || params[23:16] != 8'(queue_entries)) begin
      fail($sformatf("PARAMS 0x%08h, the bench expects %0d streams, %0d index and %0d queue entries per stream",
                     params, streams, index_entries, queue_entries));
      $display("BENCH FAIL: %0d failures", fail_count);
      $finish;
    end
  endtask

  // Counters against the scoreboard
  task automatic check_counters(int write_errors, int read_errors, int unexpected);
    reg_expect(REG_CAP_PROTOCOL_ERRORS, scoreboard.protocol_errors, "CAP_PROTOCOL_ERRORS");
    reg_expect(REG_CAP_OVERFLOW, scoreboard.overflow_drops, "CAP_OVERFLOW");
    reg_expect(REG_CAP_WRITE_ERRORS, 32'(write_errors), "CAP_WRITE_ERRORS");
    reg_expect(REG_RD_ERRORS, 32'(read_errors), "RD_ERRORS");
    reg_expect(REG_UNEXPECTED, 32'(unexpected), "UNEXPECTED_COMPLETIONS");
    for (int s = 0; s < streams; s++) begin
      reg_expect(cap_reg(s, CAP_TS_MISMATCH), scoreboard.capture[s].ts_mismatch, $sformatf("CAP_TS_MISMATCH(%0d)", s));
      reg_expect(cap_reg(s, CAP_EXTENTS), scoreboard.capture[s].extent_count, $sformatf("CAP_EXTENTS(%0d)", s));
      reg_expect(cap_reg(s, CAP_SHORT_LENGTH), scoreboard.capture[s].short_length, $sformatf("CAP_SHORT_LENGTH(%0d)", s));
    end
  endtask

  task automatic check_playback_status(logic [MAX_STREAMS-1:0] playing, int active);
    reg_expect(REG_PB_STATUS, {4'd0, 4'(active), 12'd0, 12'(playing)}, "PB_STATUS");
  endtask

  task automatic finish_run();
    $display("run ended at cycle %0d, %0d NVMe commands, %0d capture beats, %0d playback beats",
             cycle, ssd_commands, cap_beats_total, pb_beats_total);
    $display("checked since the last reset: %0d write bursts, %0d NVMe writes (%0d with data), %0d NVMe reads (%0d not against the written end), %0d playback beats, %0d write order comparisons",
             scoreboard.bursts_checked, scoreboard.writes_checked, scoreboard.write_data_checked, scoreboard.reads_checked,
             scoreboard.unchecked_reads, scoreboard.beats_checked, scoreboard.order_checks);
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", fail_count);
    end
    $finish;
  endtask

  // Common start: record every stream, then seek and play
  logic [63:0] first_user;

  task automatic record_and_play(logic [MAX_STREAMS-1:0] capture_mask, logic [MAX_STREAMS-1:0] play_mask,
                                 int record_cycles, int block_offset);
    start_capture(capture_mask, first_user);
    wait_cycles(record_cycles);
    for (int p = 0; p < streams; p++) begin
      if (play_mask[p]) seek(p, p, first_user + 64'((p % 2 + block_offset) * 128 + p * 3));
    end
    playback_start(play_mask);
    wait_playing(play_mask);
  endtask

  // Run: workload
  task automatic run_workload();
    longint unsigned window_start;
    longint unsigned capture_start;
    longint unsigned playback_start_beats;
    logic [31:0] underruns_before;
    logic [31:0] underruns_after;
    real capture_gbps;
    real playback_gbps;
    int window;
    window = 40000;
    watchdog_cycles = 70000;
    power_up();
    configure(64);
    record_and_play(every_stream, every_stream, 3500, 0);
    wait_cycles(256);
    reg_read(REG_PB_UNDERRUNS, underruns_before);
    level_start(every_stream);
    window_gaps = 0;
    @(posedge clk);
    capture_start = cap_beats_total;
    playback_start_beats = pb_beats_total;
    window_start = cycle;
    window_on = 1;
    wait_cycles(window);
    window_on = 0;
    level_on = 0;
    capture_gbps = real'(cap_beats_total - capture_start) * 32.0 / (real'(window) * period_ns);
    playback_gbps = real'(pb_beats_total - playback_start_beats) * 32.0 / (real'(window) * period_ns);
    reg_read(REG_PB_UNDERRUNS, underruns_after);
    $display("window of %0d cycles from cycle %0d; PB_UNDERRUNS %0d before, %0d after", window, window_start,
             underruns_before, underruns_after);
    $display("FIGURE capture_gbps %.3f", capture_gbps);
    $display("FIGURE playback_gbps %.3f", playback_gbps);
    $display("FIGURE underruns %0d", (window_gaps + 1) / 2);
    $display("FIGURE readahead_min_level_pct %.1f", level_pct());
    for (int p = 0; p < streams; p++) begin
      $display("stream %0d: lowest read-ahead level %0d beats, %.1f%% of the %0d-beat share", p, level_min_stream[p],
               100.0 * real'(level_min_stream[p]) / real'(scoreboard.share_beats), scoreboard.share_beats);
    end
    $display("FIGURE seek_cycles_max %0d", seek_cycles_max);
    check_playback_status(every_stream, streams);
    for (int p = 0; p < streams; p++) begin
      // At the recorded end (bit 2) depends on how far the NVMe reads have run ahead
      reg_expect_masked(pb_reg(p, PB_STREAM_STATUS), 32'h1, 32'h3, $sformatf("PB_STREAM_STATUS(%0d)", p));
    end
    check_counters(0, 0, 0);
    scoreboard.final_check(0);
  endtask

  // Run: seeks
  task automatic run_seeks();
    axil_request requests[$];
    logic [31:0] status;
    longint unsigned hold_start;
    int between_max;
    int last;
    watchdog_cycles = 60000;
    first_user = 64'h7FFF_FBFF_FFFF_F800;
    power_up();
    configure(64);
    start_capture(every_stream, first_user);
    wait_cycles(3500);

    // Out of range and rejected seeks
    last = streams - 1;
    seek(last, last, first_user - 64'd1);
    seek(last, last, 64'd0);
    seek(last, last, first_user ^ 64'h0000_0400_0000_0000);
    seek(last, last, first_user + 64'd300);
    reg_write(REG_SEEK, {20'd0, 4'd2, 4'd0, 4'(streams)}, SLVERR);
    reg_write(REG_SEEK, {20'd0, 4'(streams), 4'd0, 4'd2}, SLVERR);
    reg_write(REG_SEEK, {20'd0, 4'd2, 4'd0, 4'd15}, SLVERR);
    reg_expect(REG_SEEK_STATUS, {8'd0, 8'd2, 4'd0, 4'(last), 4'(last), 4'b0001}, "SEEK_STATUS after rejected seeks");

    // One seek per stream written back to back, 4 to 6 cycles apart
    reg_write(REG_SEEK_TIME_LO, (first_user + 64'd200) & 32'hFFFF_FFFF);
    reg_write(REG_SEEK_TIME_HI, (first_user + 64'd200) >> 32);
    for (int p = 0; p < streams; p++) begin
      requests.push_back(post_write(REG_SEEK, {20'd0, 4'(p), 4'd0, 4'(p)}, 4'hF, rng.range(2, 3), rng.range(2, 3)));
    end
    between_max = 0;
    foreach (requests[i]) begin
      bit out_of_range;
      int unsigned extent;
      int block;
      wait_done(requests[i]);
      if (requests[i].aborted || requests[i].resp != OKAY) fail($sformatf("back-to-back SEEK %0d answered %0d", i, requests[i].resp));
      scoreboard.seek_accepted(i, i, first_user + 64'd200, out_of_range, extent, block);
      if (i > 0 && int'(requests[i].response_cycle - requests[i - 1].response_cycle) > between_max) begin
        between_max = int'(requests[i].response_cycle - requests[i - 1].response_cycle);
      end
    end
    do begin
      reg_read(REG_SEEK_STATUS, status);
    end while (!status[0]);
    if (status[23:0] != {8'd1, 4'd0, 4'(last), 4'(last), 4'b0001}) fail($sformatf("SEEK_STATUS 0x%08h after the back-to-back seeks", status));
    $display("back-to-back seeks: longest interval between SEEK write responses %0d cycles", between_max);
    if (between_max > 26) fail($sformatf("back-to-back seeks %0d cycles apart at the port", between_max));

    // Every stream plays from its own result
    playback_start(every_stream);
    wait_playing(every_stream);
    level_start(every_stream);
    wait_cycles(2000);

    // Seeks under full traffic. A read of stream 3 is held in the SSD so that one is
    // outstanding at its seek, and old reads are then made to land late.
    ssd_hold_stream = 3;
    hold_start = cycle;
    while (ssd_held_reads == 0 && cycle < hold_start + 4000) @(posedge clk);
    ssd_hold_stream = -1;
    if (ssd_held_reads == 0) fail("stream 3 issued no NVMe read to hold before its seek");
    stale_case = 1;
    ssd_delay_old_reads = 1;
    $display("read-ahead level before the seeks under traffic: %.1f%% of the share", level_pct());
    level_start(every_stream & ~MAX_STREAMS'('b10_1000));
    seek(3, 3, first_user + 64'd40, 1);
    seek(5, 0, first_user + 64'd300, 1);
    wait_playing(MAX_STREAMS'('b10_1000));
    for (int i = 0; i < 10; i++) begin
      wait_cycles(rng.range(100, 700));
      seek(5, 5, first_user + 64'(rng.range(0, 400)), 1);
    end
    wait_playing(MAX_STREAMS'('b10_0000));
    wait_cycles(2500);
    level_on = 0;
    $display("seeks under traffic: lowest level of the other streams %.1f%% of the share, %0d old reads held back",
             level_pct(), ssd_old_reads_delayed);
    if (ssd_old_reads_delayed == 0) fail("no old-epoch NVMe read was outstanding at the seeks under traffic");
    if (level_pct() < 25.0) fail($sformatf("read-ahead level fell to %.1f%% of the share during seeks", level_pct()));
    reg_expect(REG_PB_UNDERRUNS, 0, "PB_UNDERRUNS");
    $display("seek_cycles_max %0d", seek_cycles_max);
    if (seek_cycles_max > 24) fail($sformatf("a seek took %0d cycles", seek_cycles_max));
    check_counters(0, 0, 0);
    scoreboard.final_check(0);
  endtask

  // Run: back-pressure on every port
  task automatic run_backpressure();
    watchdog_cycles = 60000;
    power_up();
    configure(64);

    // Deadlines 2^23 cycles out, keeping the usual 4096-cycle spacing, so that
    // the high deadline bits take part in the ordering of the backlog below
    reg_write(REG_RD_DEADLINE, 32'h0080_1000);
    reg_write(REG_WR_DEADLINE, 32'h0080_2000);
    cap_gap_pct = 30;
    pb_ready_pct = 70;
    dram_aw_ready_pct = 75;
    dram_w_ready_pct = 88;
    dram_ar_ready_pct = 75;
    dram_b_valid_pct = 70;
    dram_r_valid_pct = 92;
    ssd_cmd_ready_pct = 70;
    axil_bready_pct = 50;
    axil_rready_pct = 50;
    axil_skew = 3;
    record_and_play(every_stream, every_stream, 4500, 0);
    wait_cycles(2000);

    // Command port held off for 2,000 cycles
    ssd_holdoff_until = cycle + 2000;
    wait_cycles(4500);

    // Two separate write stalls at the capture rate
    dram_write_stall_until = cycle + 150;
    wait_cycles(1500);
    dram_write_stall_until = cycle + 150;
    wait_cycles(2000);

    // Quiet capture, then count
    cap_auto_mask = '0;
    wait_cycles(3000);
    scoreboard.resolve_all_dropped();
    $display("back-pressure: %0d packets dropped for overflow", scoreboard.overflow_drops);
    check_counters(0, 0, 0);
    scoreboard.final_check(1);
  endtask

  // Run: write queue pushes beside write issues
  // The command port is held off until each stream has several writes queued, and
  // the B responses are held over the end of the hold-off, so blocks complete back
  // to back while the queues drain and some pushes meet the refused cycles after an
  // issue. The B release moves a little each round.
  task automatic run_queues();
    watchdog_cycles = 40000;
    power_up();
    configure(64);
    start_capture(every_stream, first_user);
    wait_cycles(1000);
    for (int round = 0; round < 8; round++) begin
      ssd_holdoff_until = cycle + 2500;
      wait_cycles(2000);
      dram_b_valid_pct = 0;
      wait_cycles(460 + 10 * round);
      dram_b_valid_pct = 100;
      wait_cycles(1200);
    end
    cap_auto_mask = '0;
    wait_cycles(2000);
    check_counters(0, 0, 0);
    scoreboard.final_check(1);
  endtask

  // Run: protocol errors
  task automatic register_map_checks();
    logic [31:0] value;
    axil_request write_request;
    axil_request read_request;
    logic [11:0] unmapped[$];
    logic [11:0] read_only[$];
    logic [11:0] read_write[$];
    logic [31:0] field_mask[$];

    // Identity and reset values
    reg_expect(REG_ID, 32'h5250_4501, "ID");
    reg_expect(REG_PARAMS, {8'd0, 8'(queue_entries), 8'(index_entries), 4'd0, 4'(streams)}, "PARAMS");
    reg_expect(REG_CAP_ENABLE, 0, "CAP_ENABLE");
    reg_expect(REG_RD_DEADLINE, 4096, "RD_DEADLINE");
    reg_expect(REG_WR_DEADLINE, 8192, "WR_DEADLINE");
    reg_expect(REG_PB_STATUS, 0, "PB_STATUS");
    reg_expect(REG_SEEK_STATUS, 0, "SEEK_STATUS");

    // Field widths of the read-write registers
    reg_write(REG_RD_DEADLINE, 32'hFFFF_FFFF);
    reg_expect(REG_RD_DEADLINE, 32'hFFFF_FFFF, "RD_DEADLINE");
    reg_write(REG_RD_DEADLINE, 4096);
    reg_write(REG_SEEK_TIME_HI, 32'hFFFF_FFFF);
    reg_expect(REG_SEEK_TIME_HI, 32'hFFFF_FFFF, "SEEK_TIME_HI");
    reg_write(cap_reg(streams - 1, CAP_RING_LO), 32'hFFFF_FFFF);
    reg_expect(cap_reg(streams - 1, CAP_RING_LO), 32'hFFFF_F000, "CAP_RING_BASE_LO of the last stream");
    reg_write(cap_reg(streams - 1, CAP_RING_HI), 32'hFFFF_FFFF);
    reg_expect(cap_reg(streams - 1, CAP_RING_HI), 32'h0000_00FF, "CAP_RING_BASE_HI of the last stream");
    reg_write(cap_reg(streams - 1, CAP_LBA_HI), 32'hFFFF_FFFF);
    reg_expect(cap_reg(streams - 1, CAP_LBA_HI), 32'h0000_FFFF, "CAP_LBA_BASE_HI of the last stream");
    reg_write(cap_reg(streams - 1, CAP_REGION), 32'hFFFF_FFFF);
    reg_expect(cap_reg(streams - 1, CAP_REGION), 32'h0000_FFFF, "CAP_REGION of the last stream");
    reg_write(pb_reg(streams - 1, PB_RING_LO), 32'hFFFF_FFFF);
    reg_expect(pb_reg(streams - 1, PB_RING_LO), 32'hFFFF_F000, "PB_RING_BASE_LO of the last stream");
    reg_write(pb_reg(streams - 1, PB_RING_HI), 32'hFFFF_FFFF);
    reg_expect(pb_reg(streams - 1, PB_RING_HI), 32'h0000_00FF, "PB_RING_BASE_HI of the last stream");

    // Alternating patterns through every read-write field
    read_write = '{REG_CAP_ENABLE, REG_SEEK_TIME_LO, REG_SEEK_TIME_HI, REG_RD_DEADLINE, REG_WR_DEADLINE,
                   cap_reg(2, CAP_RING_LO), cap_reg(2, CAP_RING_HI), cap_reg(2, CAP_LBA_LO), cap_reg(2, CAP_LBA_HI),
                   cap_reg(2, CAP_REGION), pb_reg(5, PB_RING_LO), pb_reg(5, PB_RING_HI)};
    field_mask = '{32'(every_stream), 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                   32'hFFFF_F000, 32'h0000_00FF, 32'hFFFF_FFFF, 32'h0000_FFFF,
                   32'h0000_FFFF, 32'hFFFF_F000, 32'h0000_00FF};
    foreach (read_write[i]) begin
      reg_write(read_write[i], 32'h5555_5555);
      reg_expect(read_write[i], 32'h5555_5555 & field_mask[i], $sformatf("register 0x%03h", read_write[i]));
      reg_write(read_write[i], 32'hAAAA_AAAA);
      reg_expect(read_write[i], 32'hAAAA_AAAA & field_mask[i], $sformatf("register 0x%03h", read_write[i]));
      reg_write(read_write[i], 32'h0);
      reg_expect(read_write[i], 32'h0, $sformatf("register 0x%03h", read_write[i]));
    end
    reg_write(REG_RD_DEADLINE, 4096);
    reg_write(REG_WR_DEADLINE, 8192);
    scoreboard.enable_changed('0);

    // Unmapped addresses
    unmapped = '{12'h008, 12'h00C, 12'h034, 12'h048, 12'h098, 12'h0FC, 12'h200, 12'h3E0, 12'h410, 12'h500, 12'h7FC, 12'hFFC};
    if (streams < MAX_STREAMS) begin
      unmapped.push_back(cap_reg(streams, CAP_RING_LO));
      unmapped.push_back(cap_reg(streams, CAP_EXTENTS));
      unmapped.push_back(pb_reg(streams, PB_RING_LO));
      unmapped.push_back(pb_reg(streams, PB_STREAM_STATUS));
    end
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], value, DECERR);
      if (value != 0) fail($sformatf("unmapped read of 0x%03h returned 0x%08h", unmapped[i], value));
      reg_write(unmapped[i], 32'hFFFF_FFFF, DECERR);
    end

    // Partial strobes are ignored
    reg_write(REG_WR_DEADLINE, 32'h0000_1234, SLVERR, 4'h1);
    reg_write(REG_WR_DEADLINE, 32'h0000_1234, SLVERR, 4'h7);
    reg_expect(REG_WR_DEADLINE, 8192, "WR_DEADLINE after partial writes");

    // Read-only registers refuse writes
    read_only = '{REG_ID, REG_PARAMS, REG_PB_STATUS, REG_SEEK_STATUS, REG_SEEK_EXTENT, REG_CAP_OVERFLOW,
                  REG_CAP_PROTOCOL_ERRORS, REG_CAP_WRITE_ERRORS, REG_PB_UNDERRUNS, REG_RD_ERRORS, REG_UNEXPECTED,
                  cap_reg(3, CAP_TS_MISMATCH), cap_reg(3, CAP_EXTENTS), cap_reg(3, CAP_SHORT_LENGTH),
                  pb_reg(3, PB_EXTENT), pb_reg(3, PB_STREAM_STATUS)};
    foreach (read_only[i]) reg_write(read_only[i], 32'h0000_0055, SLVERR);
    reg_expect(REG_ID, 32'h5250_4501, "ID after a write");
    reg_expect(REG_CAP_OVERFLOW, 0, "CAP_OVERFLOW after a write");

    // Write-only registers read as zero
    reg_expect(REG_PB_START, 0, "PB_START");
    reg_expect(REG_PB_STOP, 0, "PB_STOP");
    reg_expect(REG_SEEK, 0, "SEEK");

    // An empty start mask is refused
    reg_write(REG_PB_START, 0, SLVERR);

    // A read and a write of one register on one edge: the write goes first
    reg_write(REG_SEEK_TIME_LO, 32'h1111_1111);
    wait_cycles(4);
    @(posedge cfg_clk);
    write_request = post_write(REG_SEEK_TIME_LO, 32'h2222_2222);
    read_request = post_read(REG_SEEK_TIME_LO);
    wait_done(write_request);
    wait_done(read_request);
    if (read_request.read_data != 32'h2222_2222 || read_request.resp != OKAY) begin
      fail($sformatf("read beside a write of SEEK_TIME_LO returned 0x%08h, expected the new value", read_request.read_data));
    end
  endtask

  task automatic run_errors();
    logic [63:0] user;
    int last;
    watchdog_cycles = 60000;
    first_user = 64'h0000_0000_0010_0000;
    power_up();
    register_map_checks();
    configure(64);

    // The last stream stays disabled and does not play
    last = streams - 1;
    record_and_play(every_stream >> 1, every_stream >> 1, 3500, 0);
    wait_cycles(500);

    // Malformed capture packets between good ones
    cap_queue.push_back(new_packet(PACKET_BAD_TID, 9, 64'h0));
    cap_queue.push_back(new_packet(PACKET_BAD_TID, 15, 64'h0));
    cap_queue.push_back(new_packet(PACKET_SHORT, 2, cap_next_user[2]));
    cap_queue.push_back(new_packet(PACKET_NO_TLAST, 3, cap_next_user[3]));
    cap_queue.push_back(new_packet(PACKET_TID_CHANGE, 4, cap_next_user[4]));
    cap_queue.push_back(new_packet(PACKET_GOOD, last, 64'h0));
    cap_queue.push_back(new_packet(PACKET_GOOD, streams, 64'h0));
    wait_cycles(1000);

    // Completions the engine did not ask for, and error status
    // Reserved CID bit, a stream past the last, a read and a write for the idle last stream
    ssd_spurious.push_back({32'h0, 15'h0, 1'b0, 16'h4103});
    ssd_spurious.push_back({32'h0, 15'h0, 1'b1, 16'h0902});
    ssd_spurious.push_back({32'h0, 15'h0, 1'b0, 4'h0, 4'(streams), 8'h01});
    ssd_spurious.push_back({32'h0, 15'h0, 1'b0, 4'h0, 4'(last), 8'h03});
    ssd_spurious.push_back({32'h0, 15'h0, 1'b0, 4'h8, 4'(last), 8'h02});
    ssd_write_status_errors = 2;
    ssd_read_status_errors = 2;
    dram_bresp_errors = 2;
    dram_rresp_errors = 3;
    wait_cycles(2500);

    // Staging overflow behind a long write stall
    cap_may_drop = 1;
    dram_write_stall_until = cycle + 1200;
    wait_cycles(2700);
    cap_may_drop = 0;
    wait_cycles(2000);

    // Quiet capture, then count
    cap_auto_mask = '0;
    wait_cycles(3000);
    scoreboard.resolve_all_dropped();
    if (scoreboard.overflow_drops == 0) fail("the write stall caused no overflow");
    if (ssd_write_status_errors != 0 || ssd_read_status_errors != 0 || dram_bresp_errors != 0 || dram_rresp_errors != 0) begin
      fail("not every injected error was delivered");
    end
    check_counters(2 + 2 + 1, 3 + 2, 3 + 1);
    reg_expect(REG_PB_UNDERRUNS, 0, "PB_UNDERRUNS");
    scoreboard.final_check(1);
  endtask

  // Run: resets
  int sweep_outcome[3][3];

  task automatic reset_sweep_step(int kind, int offset, bit write_access);
    axil_request request;
    axil_request first;
    logic [31:0] previous_value;
    logic [31:0] value;
    bit clk_domain;
    bit cfg_domain;
    real phase;
    clk_domain = (kind != 1);
    cfg_domain = (kind != 0);
    reg_read(REG_RD_DEADLINE, previous_value);
    @(posedge cfg_clk);
    if (write_access) request = post_write(REG_RD_DEADLINE, 32'h0000_3000 + 32'(offset));
    else request = post_read(REG_RD_DEADLINE);
    wait_cycles(offset);
    phase = period_ns * real'(rng.range(5, 95)) / 100.0;
    #(phase);
    pulse_reset(clk_domain, cfg_domain, period_ns - phase);

    // Access in the first cycle after the reset ends
    first = post_read(REG_RD_DEADLINE);
    wait_done(first);
    wait_done(request);
    sweep_outcome[kind][request.aborted ? 2 : (request.resp == OKAY ? 0 : 1)]++;
    if (clk_domain && !cfg_domain && request.aborted) fail($sformatf("access at offset %0d lost across rst_n", offset));
    if (!cfg_domain && !request.aborted && request.resp != OKAY && request.resp != SLVERR) begin
      fail($sformatf("access at offset %0d across a reset answered %0d", offset, request.resp));
    end
    if (first.aborted || first.resp != OKAY) begin
      fail($sformatf("first access after reset kind %0d offset %0d answered %0d", kind, offset, first.resp));
    end else if (clk_domain) begin
      if (first.read_data != 4096) fail($sformatf("RD_DEADLINE 0x%08h after rst_n (kind %0d offset %0d)", first.read_data, kind, offset));
    end else if (write_access) begin
      if (first.read_data != previous_value && first.read_data != 32'h0000_3000 + 32'(offset)) begin
        fail($sformatf("RD_DEADLINE 0x%08h after cfg_rst_n during its write (offset %0d)", first.read_data, offset));
      end
    end else if (first.read_data != previous_value) begin
      fail($sformatf("RD_DEADLINE 0x%08h after cfg_rst_n during a read (offset %0d)", first.read_data, offset));
    end
    wait_cycles(4);
  endtask

  // The second SEEK is taken by the port while the search unit still serves the
  // first, so it waits for the clk side when the reset is seen. It must be
  // answered with SLVERR and leave nothing behind.
  task automatic seek_across_reset(int delay);
    axil_request first;
    axil_request second;
    logic [63:0] target;
    configure(64);
    start_capture(every_stream, first_user);
    wait_cycles(1200);
    target = first_user + 64'd300;
    reg_write(REG_SEEK_TIME_LO, target[31:0]);
    reg_write(REG_SEEK_TIME_HI, target[63:32]);
    first = post_write(REG_SEEK, {20'd0, 4'd0, 4'd0, 4'd0});
    second = post_write(REG_SEEK, {20'd0, 4'd1, 4'd0, 4'd1});
    wait_done(first);
    if (first.aborted || first.resp != OKAY) fail($sformatf("first SEEK answered %0d", first.resp));
    while (second.accept_cycle == 0 && !second.done) @(posedge clk);
    wait_cycles(delay);
    if (second.done) begin
      fail($sformatf("second SEEK answered %0d cycles after the first, before the reset (delay %0d)",
                     second.response_cycle - first.response_cycle, delay));
    end
    reset_at_random_phase(1, 0);
    wait_done(second);
    $display("SEEK waiting across rst_n, reset %0d cycles after the port took it: answered %0d",
             delay, second.resp);
    if (second.aborted || second.resp != SLVERR) begin
      fail($sformatf("SEEK waiting across rst_n answered %0d (aborted %0d), expected SLVERR, delay %0d",
                     second.resp, second.aborted, delay));
    end
    reg_expect(REG_SEEK_STATUS, 0, "SEEK_STATUS after a SEEK waiting across rst_n");
    reg_expect(REG_SEEK_EXTENT, 0, "SEEK_EXTENT after a SEEK waiting across rst_n");
    reg_expect(pb_reg(1, PB_EXTENT), 0, "PB_EXTENT(1) after a SEEK waiting across rst_n");

    // Neither stream holds a position, so a start plays nothing
    reg_write(REG_PB_START, 32'b11);
    wait_cycles(40);
    reg_expect_masked(REG_PB_STATUS, 0, 32'hFFF, "PB_STATUS playing mask after a start with no position");
    reg_expect(REG_PB_UNDERRUNS, 0, "PB_UNDERRUNS after a start with no position");
  endtask

  task automatic run_resets();
    axil_request request;
    axil_request first;
    logic [31:0] value;
    int cfg_phase, clk_phase, skew;
    watchdog_cycles = 90000;
    first_user = 64'h3333_3333_3333_3000;
    sweep_outcome = '{default: '{default: 0}};
    power_up();
    configure(64);
    reg_write(REG_RD_DEADLINE, 5000);
    record_and_play(every_stream, every_stream, 3500, 0);
    wait_cycles(1500);

    // cfg_rst_n alone in mid-traffic with a read in flight
    request = post_read(REG_PB_STATUS);
    wait_cycles(rng.range(1, 6));
    reset_at_random_phase(0, 1);
    first = post_read(REG_RD_DEADLINE);
    wait_done(first);
    if (first.aborted || first.resp != OKAY || first.read_data != 5000) begin
      fail($sformatf("first access after cfg_rst_n: resp %0d RD_DEADLINE %0d", first.resp, first.read_data));
    end
    check_playback_status(every_stream, streams);
    wait_cycles(1500);
    reg_expect(REG_PB_UNDERRUNS, 0, "PB_UNDERRUNS after cfg_rst_n");
    check_counters(0, 0, 0);

    // rst_n alone in mid-traffic with a write in flight and a capture packet on the first cycle after
    request = post_write(REG_WR_DEADLINE, 9000);
    wait_cycles(rng.range(0, 8));
    reset_at_random_phase(1, 0);
    first = post_read(REG_RD_DEADLINE);
    cap_queue.push_back(new_packet(PACKET_GOOD, 1, 64'h77));
    wait_done(first);
    wait_done(request);
    if (request.aborted) fail("write in flight lost across rst_n");
    if (first.aborted || first.resp != OKAY || first.read_data != 4096) begin
      fail($sformatf("first access after rst_n: resp %0d RD_DEADLINE %0d", first.resp, first.read_data));
    end
    reg_expect(REG_WR_DEADLINE, 8192, "WR_DEADLINE after rst_n");
    for (int s = 0; s < streams; s++) begin
      reg_expect(cap_reg(s, CAP_RING_LO), 0, $sformatf("CAP_RING_BASE_LO(%0d) after rst_n", s));
      reg_expect(cap_reg(s, CAP_RING_HI), 0, $sformatf("CAP_RING_BASE_HI(%0d) after rst_n", s));
      reg_expect(cap_reg(s, CAP_LBA_LO), 0, $sformatf("CAP_LBA_BASE_LO(%0d) after rst_n", s));
      reg_expect(cap_reg(s, CAP_LBA_HI), 0, $sformatf("CAP_LBA_BASE_HI(%0d) after rst_n", s));
      reg_expect(cap_reg(s, CAP_REGION), 0, $sformatf("CAP_REGION(%0d) after rst_n", s));
      reg_expect(pb_reg(s, PB_RING_LO), 0, $sformatf("PB_RING_BASE_LO(%0d) after rst_n", s));
      reg_expect(pb_reg(s, PB_RING_HI), 0, $sformatf("PB_RING_BASE_HI(%0d) after rst_n", s));
    end
    reg_expect(REG_SEEK_TIME_LO, 0, "SEEK_TIME_LO after rst_n");
    reg_expect(REG_SEEK_TIME_HI, 0, "SEEK_TIME_HI after rst_n");
    reg_expect(REG_CAP_ENABLE, 0, "CAP_ENABLE after rst_n");
    check_playback_status('0, 0);
    reg_expect(REG_SEEK_STATUS, 0, "SEEK_STATUS after rst_n");
    wait_cycles(50);
    check_counters(0, 0, 0);

    // Both resets, overlapping, in mid-traffic
    configure(64);
    record_and_play(every_stream, every_stream, 3500, 0);
    wait_cycles(800);
    // The draws are made ahead of the fork, so that the two branches never draw in
    // the same cycle, where their order is the simulator's choice.
    cfg_phase = rng.range(5, 95);
    skew = rng.range(0, 3);
    clk_phase = rng.range(5, 95);
    fork
      reset_at_random_phase(0, 1, cfg_phase);
      begin
        wait_cycles(skew);
        reset_at_random_phase(1, 0, clk_phase);
      end
    join
    first = post_read(REG_ID);
    wait_done(first);
    if (first.aborted || first.resp != OKAY || first.read_data != 32'h5250_4501) fail("first access after both resets");
    reg_expect(cap_reg(0, CAP_EXTENTS), 0, "CAP_EXTENTS(0) after both resets");

    // Sweep the reset over every cycle of one access
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 14; offset++) begin
        reset_sweep_step(kind, offset, 1);
        reset_sweep_step(kind, offset, 0);
      end
    end

    for (int kind = 0; kind < 3; kind++) begin
      $display("reset sweep, %s: %0d accesses answered OKAY, %0d SLVERR, %0d dropped by cfg_rst_n",
               kind == 0 ? "rst_n" : (kind == 1 ? "cfg_rst_n" : "both"),
               sweep_outcome[kind][0], sweep_outcome[kind][1], sweep_outcome[kind][2]);
    end

    // A SEEK waiting behind another one when rst_n alone falls
    for (int delay = 0; delay < 6; delay += 2) seek_across_reset(delay);

    // The engine works after all of it
    configure(64);
    record_and_play(every_stream, every_stream, 3500, 1);
    wait_cycles(1500);
    reg_expect(REG_PB_UNDERRUNS, 0, "PB_UNDERRUNS after the resets");
    check_counters(0, 0, 0);
    scoreboard.final_check(0);
  endtask

  // Run: reset race
  // A read is accepted at the cfg_clk edge where cfg_rst_n falls. The design gets
  // cfg_rst_n just before and just after that edge. The configuration copy gets it
  // just after, and then every flop of its front end resolves bit by bit to its
  // value from before or after the edge. Either way the read must have no effect.
  typedef struct {
    logic [11:0] address;
    logic [31:0] mask;
    string name;
  } config_word;

  config_word race_words[$];
  logic [31:0] race_expected[logic [11:0]];

  function automatic void add_word(logic [11:0] address, logic [31:0] mask, string name);
    config_word word;
    word.address = address;
    word.mask = mask;
    word.name = name;
    race_words.push_back(word);
  endfunction

  function automatic void list_words();
    race_words.delete();
    for (int s = 0; s < streams; s++) begin
      add_word(cap_reg(s, CAP_RING_LO), 32'hFFFF_F000, $sformatf("CAP_RING_BASE_LO(%0d)", s));
      add_word(cap_reg(s, CAP_RING_HI), 32'h0000_00FF, $sformatf("CAP_RING_BASE_HI(%0d)", s));
      add_word(cap_reg(s, CAP_LBA_LO), 32'hFFFF_FFFF, $sformatf("CAP_LBA_BASE_LO(%0d)", s));
      add_word(cap_reg(s, CAP_LBA_HI), 32'h0000_FFFF, $sformatf("CAP_LBA_BASE_HI(%0d)", s));
      add_word(cap_reg(s, CAP_REGION), 32'h0000_FFFF, $sformatf("CAP_REGION(%0d)", s));
      add_word(pb_reg(s, PB_RING_LO), 32'hFFFF_F000, $sformatf("PB_RING_BASE_LO(%0d)", s));
      add_word(pb_reg(s, PB_RING_HI), 32'h0000_00FF, $sformatf("PB_RING_BASE_HI(%0d)", s));
    end
    add_word(REG_CAP_ENABLE, 32'(every_stream), "CAP_ENABLE");
    add_word(REG_SEEK_TIME_LO, 32'hFFFF_FFFF, "SEEK_TIME_LO");
    add_word(REG_SEEK_TIME_HI, 32'hFFFF_FFFF, "SEEK_TIME_HI");
    add_word(REG_RD_DEADLINE, 32'hFFFF_FFFF, "RD_DEADLINE");
    add_word(REG_WR_DEADLINE, 32'hFFFF_FFFF, "WR_DEADLINE");
  endfunction

  // Design values from the configure task
  function automatic logic [31:0] design_value(int index);
    int s;
    s = index / 7;
    if (index < 7 * streams) begin
      case (index % 7)
        0: return scoreboard.cap_ring_base[s][31:0];
        1: return 32'(scoreboard.cap_ring_base[s][39:32]);
        2: return scoreboard.cap_lba_base[s][31:0];
        3: return 32'(scoreboard.cap_lba_base[s][47:32]);
        4: return 32'(scoreboard.cap_region[s]);
        5: return scoreboard.pb_ring_base[s][31:0];
        default: return 32'(scoreboard.pb_ring_base[s][39:32]);
      endcase
    end
    case (index - 7 * streams)
      0: return 32'(enable_mask);
      1, 2: return 0;
      3: return 4096;
      default: return 8192;
    endcase
  endfunction

  task automatic design_race(bit late);
    axil_request request;
    reg_write(REG_CAP_ENABLE, 32'(enable_mask));
    request = post_read(cap_reg(2, CAP_LBA_LO));
    do begin
      @(posedge cfg_clk);
      #0.001;
    end while (!s_axil_arready);
    if (late) begin
      @(posedge cfg_clk);
      #0.001;
    end else begin
      #(2.0 * period_ns - 0.006);
    end
    cfg_rst_n = 1'b0;
    repeat (16) @(posedge cfg_clk);
    #(period_ns / 3.0);
    cfg_rst_n = 1'b1;
    wait_cycles(8);
    if (!request.aborted) fail($sformatf("read across cfg_rst_n answered %0d", request.resp));
    foreach (race_words[i]) begin
      reg_expect_masked(race_words[i].address, design_value(i) & race_words[i].mask, race_words[i].mask,
                        $sformatf("%s after cfg_rst_n %s the accepting edge", race_words[i].name, late ? "at" : "before"));
    end
  endtask

  // Copy access with its answer checked
  task automatic copy_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] value);
    logic [1:0] resp;
    u_config_copy.access(write, address, data, resp, value);
    if (resp != OKAY) fail($sformatf("copy: %s of 0x%03h answered %0d", write ? "write" : "read", address, resp));
  endtask

  task automatic copy_configure();
    logic [31:0] value;
    logic [31:0] answer;
    foreach (race_words[i]) begin
      value = rng.next() & race_words[i].mask;
      if (race_words[i].address == REG_CAP_ENABLE) value = 32'(every_stream);
      race_expected[race_words[i].address] = value;
      copy_access(1, race_words[i].address, value, answer);
    end
  endtask

  // Outputs first, then every word through the port. A word found changed is
  // written back so that the next trial starts from the written configuration.
  task automatic copy_check(int trial, string mix, output bit disturbed);
    logic [31:0] value;
    logic [31:0] held[logic [11:0]];
    int s;
    disturbed = 0;
    for (int index = 0; index < race_words.size(); index++) begin
      s = index / 7;
      if (index < 7 * streams) begin
        case (index % 7)
          0: value = {u_config_copy.cap_ring_base[s][19:0], 12'h000};
          1: value = 32'(u_config_copy.cap_ring_base[s][27:20]);
          2: value = u_config_copy.cap_lba_base[s][31:0];
          3: value = 32'(u_config_copy.cap_lba_base[s][47:32]);
          4: value = 32'(u_config_copy.cap_region_extents[s]);
          5: value = {u_config_copy.pb_ring_base[s][19:0], 12'h000};
          default: value = 32'(u_config_copy.pb_ring_base[s][27:20]);
        endcase
      end else begin
        case (index - 7 * streams)
          0: value = 32'(u_config_copy.cap_enable);
          1: value = u_config_copy.seek_time[31:0];
          2: value = u_config_copy.seek_time[63:32];
          3: value = u_config_copy.rd_deadline;
          default: value = u_config_copy.wr_deadline;
        endcase
      end
      held[race_words[index].address] = value;
    end
    foreach (race_words[i]) begin
      logic [11:0] address;
      address = race_words[i].address;
      copy_access(0, address, 0, value);
      if (held[address] !== race_expected[address] || (value & race_words[i].mask) !== race_expected[address]) begin
        fail($sformatf("copy trial %0d: %s (0x%03h) holds 0x%08h and reads 0x%08h, written 0x%08h; the racing edge left %s",
                       trial, race_words[i].name, address, held[address], value, race_expected[address], mix));
        disturbed = 1;
        copy_access(1, address, race_expected[address], value);
      end
    end
  endtask

  localparam int RACE_TRIALS = 64;

  task automatic run_reset_race();
    int disturbed_trials;
    int raised_trials;
    int commands_before;
    int requests_before;
    watchdog_cycles = 150000;
    first_user = 64'h5555_5555_5555_5000;
    list_words();
    power_up();
    configure(64);
    start_capture(every_stream, first_user);
    wait_cycles(1500);

    // The design, while it records
    design_race(0);
    design_race(1);
    wait_cycles(500);
    check_counters(0, 0, 0);

    // The copy, trial by trial
    u_config_copy.cfg_rst_n = 1'b1;
    wait_cycles(8);
    copy_configure();
    disturbed_trials = 0;
    raised_trials = 0;
    for (int trial = 0; trial < RACE_TRIALS; trial++) begin
      config_word previous;
      config_word target;
      front_bits pick;
      bit seen;
      bit disturbed;
      string mix;
      logic [31:0] value;
      logic [63:0] bits;

      // The first two trials are the mix that the old front end fails on: the
      // state, req_valid, req_addr and the readies take the accept while
      // req_write and req_wdata keep the answered write to CAP_ENABLE.
      if (trial < 2) begin
        previous = race_words[7 * streams];
        target = race_words[2 * 7 + 2];
        pick = '1;
        pick.req_write = 1'b0;
        pick.req_wdata = '0;
        seen = trial[0];
      end else begin
        previous = race_words[rng.range(0, race_words.size() - 1)];
        target = race_words[rng.range(0, race_words.size() - 1)];
        bits = {rng.next(), rng.next()};
        pick = bits[$bits(front_bits)-1:0];
        seen = rng.next() % 2;
      end

      copy_access(1, previous.address, race_expected[previous.address], value);
      commands_before = u_config_copy.commands;
      requests_before = u_config_copy.requests;
      u_config_copy.race(target.address, pick, seen, mix);
      repeat (15) @(posedge cfg_clk);
      #(period_ns / 3.0);
      u_config_copy.cfg_rst_n = 1'b1;
      wait_cycles(8);
      if (u_config_copy.requests != requests_before) raised_trials++;

      if (u_config_copy.commands != commands_before) begin
        fail($sformatf("copy trial %0d: a playback or seek command was raised; the racing edge left %s", trial, mix));
      end
      copy_check(trial, mix, disturbed);
      if (disturbed) disturbed_trials++;
      if (trace) $display("copy trial %0d, read of %s: %s", trial, target.name, mix);
    end
    $display("reset race: %0d trials on the copy, %0d with a request sent to clk after the racing edge, %0d left the configuration changed",
             RACE_TRIALS, raised_trials, disturbed_trials);

    // The design kept recording throughout
    wait_cycles(1500);
    check_counters(0, 0, 0);
    foreach (race_words[i]) begin
      reg_expect_masked(race_words[i].address, design_value(i) & race_words[i].mask, race_words[i].mask, race_words[i].name);
    end
    scoreboard.final_check(0);
  endtask

  // Run: fewer playing streams than STREAMS
  task automatic fewer_session(logic [MAX_STREAMS-1:0] mask, int block, int source_offset, int share, int cycles_count,
                               logic [MAX_STREAMS-1:0] stop_mask);
    logic [31:0] underruns;
    int count;
    count = $countones(mask);
    for (int p = 0; p < streams; p++) begin
      if (mask[p]) seek(p, (p + source_offset) % streams, first_user + 64'(block * 128 + p * 5));
    end
    playback_start(mask);
    wait_playing(mask);
    check_playback_status(mask, count);
    if (scoreboard.share_beats != share) fail($sformatf("share of %0d beats at %0d streams", scoreboard.share_beats, count));
    level_start(mask);
    wait_cycles(cycles_count);
    if (stop_mask != 0) begin
      playback_stop(stop_mask);
      level_mask = mask & ~stop_mask;
      wait_cycles(cycles_count / 2);
      check_playback_status(mask & ~stop_mask, count);
      for (int p = 0; p < streams; p++) begin
        if (stop_mask[p]) reg_expect_masked(pb_reg(p, PB_STREAM_STATUS), 0, 32'h1, $sformatf("PB_STREAM_STATUS(%0d) after its stop", p));
      end
    end
    level_on = 0;
    $display("%0d streams: lowest level %0d beats, %.1f%% of the %0d-beat share", count, level_min, level_pct(), scoreboard.share_beats);
    if (level_pct() < 25.0) fail($sformatf("read-ahead level fell to %.1f%% of the share at %0d streams", level_pct(), count));
    reg_read(REG_PB_UNDERRUNS, underruns);
    if (underruns != 0) fail($sformatf("%0d underruns with %0d streams playing", underruns, count));

    // The next start follows the stop closely, so data still in flight for the
    // stopped streams must be dropped and never land in the new regions.
    playback_stop(mask & ~stop_mask);
    wait_cycles(20);
    check_playback_status('0, 0);
  endtask

  // A stop written just behind a seek of the same playing stream. Over the
  // delays the stop lands before, with and after the seek result, and the stream
  // must end stopped and not silent in every case.
  task automatic stop_beside_seek(int p, int delay);
    axil_request seek_request;
    axil_request stop_request;
    logic [MAX_STREAMS-1:0] mask;
    logic [63:0] target;
    bit out_of_range;
    int unsigned extent;
    int block;
    mask = MAX_STREAMS'(1) << p;
    seek(p, p, first_user + 64'd256);
    playback_start(mask);
    target = first_user + 64'(128 * (delay % 3) + 7);
    reg_write(REG_SEEK_TIME_LO, target[31:0]);
    reg_write(REG_SEEK_TIME_HI, target[63:32]);
    seek_request = post_write(REG_SEEK, {20'd0, 4'(p), 4'd0, 4'(p)});
    stop_request = post_write(REG_PB_STOP, 32'(mask), 4'hF, delay, delay);
    wait_done(seek_request);
    scoreboard.seek_accepted(p, p, target, out_of_range, extent, block);
    wait_done(stop_request);
    scoreboard.playback_stopped(mask);
    if (seek_request.resp != OKAY || stop_request.resp != OKAY) fail($sformatf("SEEK and PB_STOP answered %0d and %0d", seek_request.resp, stop_request.resp));
    wait_cycles(40);
    reg_expect_masked(pb_reg(p, PB_STREAM_STATUS), 0, 32'h7, $sformatf("PB_STREAM_STATUS(%0d) after a stop beside a seek, delay %0d", p, delay));
    check_playback_status('0, 0);
  endtask

  task automatic run_fewer();
    watchdog_cycles = 80000;
    first_user = 64'h0000_0400_FFFF_FF00;
    power_up();
    configure(64);
    start_capture(every_stream, first_user);
    wait_cycles(4500);
    if (streams == DEFAULT_STREAMS) begin
      fewer_session(MAX_STREAMS'('b11_1110), 0, 2, 204, 5000, '0);
      fewer_session(MAX_STREAMS'('b10_1101), 2, 0, 256, 4000, MAX_STREAMS'('b10_0001));
      fewer_session(MAX_STREAMS'('b01_0110), 3, 1, 340, 4000, '0);
    end else if (streams == MAX_STREAMS) begin
      // P = 11, 10 with two of them stopped, and 9, at the widest build
      fewer_session(MAX_STREAMS'('hFFE), 0, 2, 92, 5000, '0);
      fewer_session(MAX_STREAMS'('hDFB), 2, 0, 100, 4000, MAX_STREAMS'('h801));
      fewer_session(MAX_STREAMS'('h7D7), 3, 1, 112, 4000, '0);
    end else begin
      fail($sformatf("the fewer run has no sessions for %0d streams", streams));
    end
    for (int p = 0; p < streams; p++) begin
      for (int delay = 2; delay < 12; delay++) stop_beside_seek(p, delay);
    end
    check_counters(0, 0, 0);
    scoreboard.final_check(0);
  endtask

  // Run: capture gaps, timestamp jumps, a stop in mid-extent and the index window
  task automatic run_gaps();
    logic [63:0] user;
    int unsigned count;
    watchdog_cycles = 260000;
    first_user = 64'hFEDC_BA98_7654_0000;
    power_up();
    configure(64);
    set_region(5, 3);
    dram_b_latency_min = 20;
    dram_b_latency_max = 160;
    ssd_exec_min = 20;
    ssd_exec_max = 80;
    ssd_cpl_min = 5;
    ssd_cpl_max = 40;
    cap_gap_pct = 12;
    seek(4, 5, first_user);
    start_capture(MAX_STREAMS'('h3F), first_user);
    wait_cycles(2500);

    // Timestamp jumps on streams 0 and 2, stop and restart of streams 0 and 3
    cap_next_user[2] += 64'd5000;
    cap_next_user[0] += 64'd2000;
    wait_cycles(1500);
    set_capture(MAX_STREAMS'('h37));
    wait_cycles(800);
    cap_next_user[3] += 64'd3000;
    set_capture(MAX_STREAMS'('h3F));
    wait_cycles(600);
    set_capture(MAX_STREAMS'('h3E));
    wait_cycles(300);
    cap_next_user[0] += 64'd1000;
    set_capture(MAX_STREAMS'('h3F));
    wait_cycles(1500);

    // Stream 5 alone opens 300 one-packet extents
    cap_auto_mask = '0;
    wait_cycles(300);
    user = cap_next_user[5];
    for (int i = 0; i < 300; i++) begin
      user += 64'd48 + 64'(i % 5) * 16;
      cap_queue.push_back(new_packet(PACKET_GOOD, 5, user));
    end
    while (cap_queue.size() > 0) @(posedge clk);
    cap_next_user[5] = user + 64'd16;
    wait_cycles(1500);
    cap_auto_mask = MAX_STREAMS'('h1F);
    set_capture(MAX_STREAMS'('h1F));
    wait_cycles(1000);

    // Seeks against the index
    count = scoreboard.capture[5].extent_count;
    $display("stream 5 opened %0d extents", count);
    seek(4, 5, scoreboard.extent_ts[{32'd5, count - index_entries - 12}]);
    seek(4, 5, scoreboard.extent_ts[{32'd5, count - index_entries - 1}] + 64'd3);
    seek(4, 5, scoreboard.extent_ts[{32'd5, count - index_entries}] - 64'd1);
    seek(4, 5, scoreboard.extent_ts[{32'd5, count - index_entries}]);
    seek(4, 5, scoreboard.extent_ts[{32'd5, count - 100}] + 64'd20);
    seek(4, 5, scoreboard.extent_ts[{32'd5, count - 1}] + 64'd5);
    seek(4, 5, 64'hFFFF_FFFF_0000_0000);
    seek(4, 2, first_user + 64'd5000 - 64'd1);
    seek(4, 2, scoreboard.extent_ts[{32'd2, 32'd1}] + 64'd700);
    seek(5, 3, scoreboard.extent_ts[{32'd3, 32'd1}] - 64'd200);
    seek(5, 4, first_user + 64'd100000);

    // Play across the short extents of streams 2 and 3
    seek(0, 2, scoreboard.extent_ts[{32'd2, 32'd1}] - 64'd300);
    seek(1, 3, scoreboard.extent_ts[{32'd3, 32'd1}] - 64'd3300);
    seek(2, 0, scoreboard.extent_ts[{32'd0, 32'd1}] - 64'd400);
    playback_start(MAX_STREAMS'('h07));
    wait_playing(MAX_STREAMS'('h07));
    wait_cycles(4000);
    cap_auto_mask = '0;
    wait_cycles(1500);

    // End of each recording, stopped and still enabled
    recording_ends();
    check_counters(0, 0, 0);
    scoreboard.final_check(1);
  endtask

  // End of recording
  // A packet that may have overflowed is resolved by a later burst of its stream,
  // and no burst follows the last packets of a recording. Once capture is idle,
  // everything else is on the SSD and no burst has come for DRAIN_CYCLES, we take
  // the rest as dropped, and CAP_OVERFLOW must agree. A packet taken wrongly still
  // fails when its burst arrives, because the model then expects none.
  localparam int DRAIN_CYCLES = 1000;

  task automatic wait_all_written(int limit = 8000);
    longint unsigned start;
    int unsigned bursts;
    int unsigned taken;
    int quiet;
    bit all;
    bit drained;
    start = cycle;
    bursts = scoreboard.bursts_checked;
    quiet = 0;
    do begin
      @(posedge clk);
      all = 1;
      drained = cap_auto_mask == 0 && cap_queue.size() == 0 && cap_busy_stream < 0 && cycle >= dram_write_stall_until;
      taken = 0;
      for (int s = 0; s < streams; s++) begin
        if (!scoreboard.all_written(s)) all = 0;
        if (!scoreboard.blocks_written(s)) drained = 0;
        taken += scoreboard.unresolved(s);
      end
      quiet = (drained && scoreboard.bursts_checked == bursts) ? quiet + 1 : 0;
      bursts = scoreboard.bursts_checked;

      // Packets at the end taken as dropped
      if (taken > 0 && quiet >= DRAIN_CYCLES) begin
        scoreboard.resolve_all_dropped();
        $display("%0d packets at the end of the recording taken as dropped at cycle %0d", taken, cycle);
        reg_expect(REG_CAP_OVERFLOW, scoreboard.overflow_drops,
                   $sformatf("CAP_OVERFLOW after %0d packets at the end of the recording were taken as dropped", taken));
        quiet = 0;
      end
    end while (!all && cycle < start + limit);
    if (!all) fail($sformatf("the stopped recording was not all written to the SSD within %0d cycles", limit));
  endtask

  // The target is checked against the bench's own search first, so a block
  // that no seek can reach fails here and is not skipped.
  task automatic seek_block(int p, int source, longint unsigned position);
    logic [63:0] target;
    logic [63:0] timestamp;
    bit out_of_range;
    int unsigned extent;
    int block;
    target = scoreboard.extent_ts[{32'(source), 32'(position / EXTENT_BLOCKS)}] + 64'((position % EXTENT_BLOCKS) * 128 + 3);
    scoreboard.predict_seek(source, target, out_of_range, extent, block, timestamp);
    if (out_of_range || extent != position / EXTENT_BLOCKS || block != position % EXTENT_BLOCKS) begin
      fail($sformatf("no seek reaches source %0d extent %0d block %0d", source, position / EXTENT_BLOCKS, position % EXTENT_BLOCKS));
    end
    seek(p, source, target);
  endtask

  task automatic wait_each(logic [MAX_STREAMS-1:0] mask, longint unsigned wanted[STREAM_IDS], int limit, string what);
    longint unsigned start;
    bit all;
    start = cycle;
    do begin
      @(posedge clk);
      all = 1;
      for (int p = 0; p < streams; p++) begin
        if (mask[p] && scoreboard.playback[p].current.beats < wanted[p]) all = 0;
      end
    end while (!all && cycle < start + limit);
    for (int p = 0; p < streams; p++) begin
      if (mask[p] && scoreboard.playback[p].current.beats < wanted[p]) begin
        fail($sformatf("%s: stream %0d played %0d of %0d beats within %0d cycles", what, p,
                       scoreboard.playback[p].current.beats, wanted[p], limit));
      end
    end
  endtask

  task automatic wait_beats(logic [MAX_STREAMS-1:0] mask, int wanted, int limit, string what);
    longint unsigned each[STREAM_IDS];
    for (int p = 0; p < STREAM_IDS; p++) each[p] = longint'(wanted);
    wait_each(mask, each, limit, what);
  endtask

  // Streams that have played all they were expected to must stay at the recorded
  // end, silent, with nothing more sent and no underrun counted
  task automatic expect_played_out(logic [MAX_STREAMS-1:0] mask, longint unsigned wanted[STREAM_IDS],
                                   logic [31:0] underruns, string what);
    longint unsigned most;
    most = 0;
    for (int p = 0; p < streams; p++) begin
      if (mask[p] && wanted[p] > most) most = wanted[p];
    end
    wait_each(mask, wanted, 4000 + int'(most) * $countones(mask), what);
    wait_cycles(800);
    for (int p = 0; p < streams; p++) begin
      if (mask[p]) begin
        if (scoreboard.playback[p].current.beats != wanted[p]) begin
          fail($sformatf("%s: stream %0d played %0d beats, expected %0d", what, p,
                         scoreboard.playback[p].current.beats, wanted[p]));
        end
        reg_expect_masked(pb_reg(p, PB_STREAM_STATUS), 32'h7, 32'h7, $sformatf("PB_STREAM_STATUS(%0d), %s", p, what));
      end
    end
    reg_expect(REG_PB_UNDERRUNS, underruns, $sformatf("PB_UNDERRUNS, %s", what));
  endtask

  // Last recorded block of a stopped source
  function automatic longint unsigned last_recorded_block(int source);
    int unsigned extent;
    int length;
    extent = scoreboard.capture[source].extent_count - 1;
    length = scoreboard.extent_length[{32'(source), 32'(extent)}];
    return longint'(extent) * EXTENT_BLOCKS + longint'((length + BLOCK_PACKETS - 1) / BLOCK_PACKETS - 1);
  endfunction

  // A seek less than one share before the end of a stopped recording plays out
  // to the end of its last extent and then stays silent at the recorded end.
  task automatic stopped_end_session(logic [MAX_STREAMS-1:0] mask, int source_offset, int blocks);
    logic [31:0] underruns;
    longint unsigned wanted[STREAM_IDS];
    int share;
    share = (RA_BEATS / $countones(mask)) & ~3;
    reg_read(REG_PB_UNDERRUNS, underruns);
    for (int p = 0; p < streams; p++) begin
      if (mask[p]) begin
        int source;
        longint unsigned last;
        longint unsigned position;
        source = (p + source_offset) % streams;
        last = last_recorded_block(source);
        position = last - last % EXTENT_BLOCKS;
        if (last % EXTENT_BLOCKS >= longint'(blocks - 1)) position = last - longint'(blocks - 1);
        seek_block(p, source, position);
        wanted[p] = scoreboard.recorded_beats_from(source, position);
        if (wanted[p] == 0 || wanted[p] >= longint'(share)) begin
          fail($sformatf("%0d beats before the end of source %0d is not between 0 and one share", wanted[p], source));
        end
      end
    end
    playback_start(mask);
    expect_played_out(mask, wanted, underruns, "end of a stopped recording");
    playback_stop(mask);
    wait_cycles(20);
  endtask

  // Recordings that are still enabled keep their readers silent until the share fills
  task automatic idle_end_check();
    logic [31:0] underruns;
    longint unsigned start;
    longint unsigned beats[STREAM_IDS];
    bit pending;
    set_capture(every_stream);
    cap_auto_mask = every_stream;
    wait_cycles(2000);
    cap_auto_mask = '0;
    start = cycle;
    do begin
      @(posedge clk);
      pending = 0;
      for (int s = 0; s < streams; s++) begin
        void'(scoreboard.written_end(s));
        if (scoreboard.capture[s].written_order.size() > 0) pending = 1;
      end
    end while (pending && cycle < start + 5000);
    if (pending) fail("closed blocks of the idle recordings not written to the SSD within 5000 cycles");
    reg_read(REG_PB_UNDERRUNS, underruns);

    // Every reader against every source, the last round against its own
    for (int rotation = 1; rotation <= streams; rotation++) begin
      for (int p = 0; p < streams; p++) begin
        seek_block(p, (p + rotation) % streams, scoreboard.written_end((p + rotation) % streams) - 1);
      end
      playback_start(every_stream);
      for (int p = 0; p < streams; p++) beats[p] = pb_beats[p];
      wait_cycles(2200);
      for (int p = 0; p < streams; p++) begin
        if (pb_beats[p] != beats[p]) begin
          fail($sformatf("stream %0d played %0d beats of the enabled recording of source %0d before its share filled",
                         p, pb_beats[p] - beats[p], (p + rotation) % streams));
        end
        reg_expect_masked(pb_reg(p, PB_STREAM_STATUS), 32'h7, 32'h7, $sformatf("PB_STREAM_STATUS(%0d) at the end of an enabled recording", p));
      end
      if (rotation < streams) begin
        playback_stop(every_stream);
        wait_cycles(20);
      end
    end

    // More recording fills the shares
    cap_auto_mask = every_stream;
    wait_playing(every_stream, 8000);
    wait_cycles(200);
    cap_auto_mask = '0;
    playback_stop(every_stream);
    wait_cycles(20);
    reg_expect(REG_PB_UNDERRUNS, underruns, "PB_UNDERRUNS after the end of an enabled recording");
  endtask

  // Every extent's last recorded block plays, partial blocks included, and
  // playback goes on into the next extent
  task automatic last_block_sessions(int newest);
    longint unsigned positions[$];
    int sources[$];
    logic [31:0] underruns;
    reg_read(REG_PB_UNDERRUNS, underruns);
    for (int s = 0; s < streams; s++) begin
      int unsigned count;
      int unsigned first;
      count = scoreboard.capture[s].extent_count;
      first = (count > index_entries) ? count - index_entries : 0;
      if (count > newest && count - newest > first) first = count - newest;
      for (int unsigned n = first; n < count; n++) begin
        if (!scoreboard.extent_last_block.exists({32'(s), 32'(n)})) begin
          fail($sformatf("source %0d extent %0d has no recorded block", s, n));
          continue;
        end
        sources.push_back(s);
        positions.push_back(longint'(n) * EXTENT_BLOCKS + scoreboard.extent_last_block[{32'(s), 32'(n)}]);
      end
    end
    $display("last recorded block of %0d extents", positions.size());
    while (positions.size() > 0) begin
      logic [MAX_STREAMS-1:0] mask;
      longint unsigned wanted[STREAM_IDS];
      mask = '0;
      for (int p = 0; p < streams && positions.size() > 0; p++) begin
        int source;
        longint unsigned position;
        source = sources.pop_front();
        position = positions.pop_front();
        seek_block(p, source, position);
        wanted[p] = scoreboard.recorded_beats_from(source, position);
        if (wanted[p] > BLOCK_BEATS) wanted[p] = BLOCK_BEATS;
        mask[p] = 1'b1;
      end
      playback_start(mask);
      wait_each(mask, wanted, 8000, "last recorded block");
      playback_stop(mask);
      wait_cycles(20);
    end
    reg_expect(REG_PB_UNDERRUNS, underruns, "PB_UNDERRUNS after the last recorded blocks");
  endtask

  // Stops at a block boundary, with the last block's NVMe write completion held
  // and released one cycle later in each step than in the one before. The swept
  // block is kept in ring slots 0 to 7.
  task automatic record_packets(int source, int packets);
    set_capture(enable_mask | (MAX_STREAMS'(1) << source));
    cap_auto_mask = '0;
    for (int i = 0; i < packets; i++) begin
      cap_queue.push_back(new_packet(PACKET_GOOD, source, cap_next_user[source]));
      cap_next_user[source] += 64'd16;
    end
    while (cap_queue.size() > 0 || cap_busy_stream >= 0) @(posedge clk);
  endtask

  task automatic record_blocks(int source, int blocks);
    record_packets(source, blocks * BLOCK_PACKETS);
  endtask

  task automatic wait_written(int source, int limit = 3000);
    longint unsigned start;
    start = cycle;
    void'(scoreboard.written_end(source));
    while (scoreboard.capture[source].written_order.size() > 0 && cycle < start + limit) begin
      @(posedge clk);
      void'(scoreboard.written_end(source));
    end
    if (scoreboard.capture[source].written_order.size() > 0) begin
      fail($sformatf("closed blocks of stream %0d not written to the SSD within %0d cycles", source, limit));
    end
  endtask

  task automatic boundary_stop_sweep(int source, int steps);
    logic [MAX_STREAMS-1:0] stopped;
    axil_request request;
    longint unsigned start;
    for (int step = 0; step < steps; step++) begin
      if (scoreboard.capture[source].slot >= 8) begin
        record_blocks(source, RING_SLOTS - scoreboard.capture[source].slot);
        set_capture(enable_mask & ~(MAX_STREAMS'(1) << source));
        cap_auto_mask = '0;
      end
      cap_next_user[source] += 64'd1000;

      // Earlier writes complete first, so that the write held is this step's block
      // and not one whose B responses came late
      wait_written(source);
      ssd_hold_write_stream = source;
      record_blocks(source, 1);
      start = cycle;
      while (ssd_held_writes == 0 && cycle < start + 3000) @(posedge clk);
      ssd_hold_write_stream = -1;
      if (ssd_held_writes == 0) fail($sformatf("no NVMe write of stream %0d to hold at sweep step %0d", source, step));
      void'(scoreboard.written_end(source));
      if (scoreboard.capture[source].written_order.size() != 1) begin
        fail($sformatf("sweep step %0d stops with %0d blocks of stream %0d not yet written", step,
                       scoreboard.capture[source].written_order.size(), source));
      end
      wait_cycles(ssd_exec_max + 4);
      stopped = enable_mask & ~(MAX_STREAMS'(1) << source);
      @(posedge cfg_clk);
      ssd_write_release = cycle + 64'(step);
      request = post_write(REG_CAP_ENABLE, 32'(stopped));
      wait_done(request);
      if (request.aborted || request.resp != OKAY) fail($sformatf("CAP_ENABLE write at sweep step %0d answered %0d", step, request.resp));
      scoreboard.enable_changed(stopped);
      enable_mask = stopped;
      start = cycle;
      while (ssd_held_writes > 0 && cycle < start + 1000) @(posedge clk);
      ssd_write_release = 0;
      wait_cycles(30);
    end
  endtask

  // The streams drain at the end of a stopped recording whose last NVMe write is
  // still held. When the write completes, the written end moves on and each
  // stream must stay silent, with no underrun, until the held block has landed,
  // and then play exactly that block.
  task automatic late_end_session(logic [MAX_STREAMS-1:0] mask, int source);
    logic [31:0] underruns;
    longint unsigned start;
    int wanted;
    reg_read(REG_PB_UNDERRUNS, underruns);

    // Block 0 of a new extent written through, block 1 held in the SSD
    record_blocks(source, 1);
    wait_written(source);
    ssd_hold_write_stream = source;
    record_blocks(source, 1);
    start = cycle;
    while (ssd_held_writes == 0 && cycle < start + 3000) @(posedge clk);
    ssd_hold_write_stream = -1;
    if (ssd_held_writes == 0) fail($sformatf("no NVMe write of stream %0d to hold before the late end", source));
    set_capture(enable_mask & ~(MAX_STREAMS'(1) << source));

    // Every stream plays block 0 out and drains at the written end
    for (int p = 0; p < streams; p++) begin
      if (mask[p]) seek_block(p, source, scoreboard.written_end(source) - 1);
    end
    playback_start(mask);
    wanted = BLOCK_BEATS;
    if (wanted >= scoreboard.share_beats) fail($sformatf("one block is not less than the %0d-beat share", scoreboard.share_beats));
    wait_beats(mask, wanted, 6000, "block before a held write");
    wait_cycles(800);
    for (int p = 0; p < streams; p++) begin
      if (mask[p]) begin
        if (scoreboard.playback[p].current.beats != wanted) begin
          fail($sformatf("stream %0d played %0d beats before the held write of source %0d, expected %0d",
                         p, scoreboard.playback[p].current.beats, source, wanted));
        end
        reg_expect_masked(pb_reg(p, PB_STREAM_STATUS), 32'h7, 32'h7, $sformatf("PB_STREAM_STATUS(%0d) before the held write completes", p));
      end
    end

    // The held block follows, and the extent ends with it
    ssd_write_release = cycle;
    start = cycle;
    while (ssd_held_writes > 0 && cycle < start + 1000) @(posedge clk);
    ssd_write_release = 0;
    wanted = int'(scoreboard.recorded_beats_from(source, last_recorded_block(source) - 1));
    if (wanted != 2 * BLOCK_BEATS) fail($sformatf("the late end recording holds %0d beats, not two blocks", wanted));
    wait_beats(mask, wanted, 6000, "playback after a late write completion");
    wait_cycles(800);
    for (int p = 0; p < streams; p++) begin
      if (mask[p] && scoreboard.playback[p].current.beats != wanted) begin
        fail($sformatf("stream %0d played %0d beats of a two-block recording", p, scoreboard.playback[p].current.beats));
      end
    end
    reg_expect(REG_PB_UNDERRUNS, underruns, "PB_UNDERRUNS after the written end moved under drained streams");
    playback_stop(mask);
    wait_cycles(20);
  endtask

  task automatic recording_ends();
    playback_stop(MAX_STREAMS'('h07));
    wait_cycles(20);
    idle_end_check();
    set_capture('0);
    wait_all_written();
    last_block_sessions(8);
    stopped_end_session(every_stream, 0, 1);
    boundary_stop_sweep(2, 80);
    wait_all_written();
    stopped_end_session(MAX_STREAMS'('b00_0101), 2, 3);
    late_end_session(every_stream, 1);
    wait_all_written();
  endtask

  // Run: replay across short extents
  // Stream 2 records 100 packets, stops, and starts again later as a new extent.
  // Its second extent stops on a block boundary and its third holds one packet.
  longint unsigned replay_wanted[STREAM_IDS];
  longint unsigned replay_position[STREAM_IDS];

  task automatic replay_seek(int p, int source, logic [63:0] target);
    bit out_of_range;
    int unsigned extent;
    int block;
    logic [63:0] timestamp;
    scoreboard.predict_seek(source, target, out_of_range, extent, block, timestamp);
    if (out_of_range) fail($sformatf("replay target %016h of source %0d is out of range", target, source));
    seek(p, source, target);
    replay_position[p] = longint'(extent) * EXTENT_BLOCKS + block;
    replay_wanted[p] = scoreboard.recorded_beats_from(source, replay_position[p]);
    $display("stream %0d from source %0d extent %0d block %0d: %0d beats to the recorded end",
             p, source, extent, block, replay_wanted[p]);
  endtask

  task automatic run_replay();
    int lengths[$];
    logic [63:0] ts[$];
    logic [31:0] underruns;
    logic [MAX_STREAMS-1:0] lost;
    int unsigned opened[STREAM_IDS];
    logic [63:0] short_ts[$];
    logic [31:0] value;
    watchdog_cycles = 140000;
    first_user = 64'h0000_5A5A_0000_0400;
    power_up();
    configure(64);
    dram_b_latency_min = 10;
    dram_b_latency_max = 120;

    lengths = '{100, 40, 1, 30};
    cap_next_user[2] = first_user;
    foreach (lengths[i]) begin
      if (i > 0) cap_next_user[2] += 64'd50000 + 64'(i) * 64'd4096;
      ts.push_back(cap_next_user[2]);
      record_packets(2, lengths[i]);
      set_capture(enable_mask & ~MAX_STREAMS'('b100));
    end
    wait_all_written();
    foreach (lengths[i]) begin
      if (scoreboard.extent_length[{32'd2, 32'(i)}] != lengths[i] || scoreboard.extent_ts[{32'd2, 32'(i)}] != ts[i]) begin
        fail($sformatf("source 2 extent %0d recorded as %0d packets at %016h", i, scoreboard.extent_length[{32'd2, 32'(i)}],
                       scoreboard.extent_ts[{32'd2, 32'(i)}]));
      end
    end
    check_counters(0, 0, 0);

    // Before the stop to the end, from inside the partial last block, and from
    // the gaps behind the first two extents
    reg_read(REG_PB_UNDERRUNS, underruns);
    replay_seek(0, 2, ts[0] + 64'd10 * 128 + 64'd3);
    replay_seek(1, 2, ts[0] + 64'd100 * 16 + 64'd2000);
    replay_seek(2, 2, ts[0] + 64'd12 * 128 + 64'd100);
    replay_seek(3, 2, ts[1] + 64'd5 * 128 + 64'd7);
    replay_seek(4, 2, ts[3] - 64'd1);
    playback_start(MAX_STREAMS'('b1_1111));
    expect_played_out(MAX_STREAMS'('b1_1111), replay_wanted, underruns, "replay of source 2");
    playback_stop(MAX_STREAMS'('b1_1111));
    wait_cycles(20);

    // One stream alone, so that its turns come every other cycle
    replay_seek(5, 2, ts[0] + 64'd11 * 128);
    playback_start(MAX_STREAMS'('b10_0000));
    expect_played_out(MAX_STREAMS'('b10_0000), replay_wanted, underruns, "replay of source 2 at P = 1");
    playback_stop(MAX_STREAMS'('b10_0000));
    wait_cycles(20);

    // Seeks into the gap behind the newest extent wait for the next one
    cap_next_user[2] += 64'd70000;
    ts.push_back(cap_next_user[2]);
    record_packets(2, 20);
    set_capture(enable_mask & ~MAX_STREAMS'('b100));
    wait_all_written();
    replay_seek(0, 2, ts[4] + 64'd20 * 16 + 64'd900);
    replay_seek(1, 2, ts[4] + 64'd20 * 16 + 64'd5000);
    playback_start(MAX_STREAMS'('b11));
    wait_cycles(3000);
    for (int p = 0; p < 2; p++) begin
      if (scoreboard.playback[p].current.beats != 0) begin
        fail($sformatf("stream %0d played %0d beats from the gap behind the newest extent", p, scoreboard.playback[p].current.beats));
      end
      reg_expect_masked(pb_reg(p, PB_STREAM_STATUS), 32'h7, 32'h7, $sformatf("PB_STREAM_STATUS(%0d) in the gap behind the newest extent", p));
    end
    cap_next_user[2] += 64'd30000;
    record_packets(2, 48);
    set_capture(enable_mask & ~MAX_STREAMS'('b100));
    for (int p = 0; p < 2; p++) replay_wanted[p] = scoreboard.recorded_beats_from(2, replay_position[p]);
    if (replay_wanted[0] != 48 * PACKET_BEATS) fail($sformatf("%0d beats after the gap, expected 48 packets", replay_wanted[0]));
    expect_played_out(MAX_STREAMS'('b11), replay_wanted, underruns, "replay of an extent written after the seek");
    playback_stop(MAX_STREAMS'('b11));
    wait_cycles(20);

    // One-packet extents of stream 3, each ending in a length lookup and a
    // timestamp reload, with seeks of playing streams among them
    cap_next_user[3] = cap_next_user[2] + 64'd2000;
    set_capture(enable_mask | MAX_STREAMS'('b1000));
    cap_auto_mask = '0;
    short_ts.delete();
    // Every one-packet extent takes a ring slot of its own, so the 16 slots fill
    // and staging can overflow at a moment that depends on the SSD model's
    // completions. Those packets may be dropped, and the model learns from the
    // later bursts which ones were, or from CAP_OVERFLOW for the last ones.
    cap_may_drop = 1;
    for (int i = 0; i < 64; i++) begin
      cap_next_user[3] += 64'd48 + 64'(i % 3) * 16;
      short_ts.push_back(cap_next_user[3]);
      cap_queue.push_back(new_packet(PACKET_GOOD, 3, cap_next_user[3]));
    end
    cap_next_user[3] += 64'd16;
    while (cap_queue.size() > 0 || cap_busy_stream >= 0) @(posedge clk);
    set_capture(enable_mask & ~MAX_STREAMS'('b1000));
    wait_all_written();
    cap_may_drop = 0;
    reg_read(REG_PB_UNDERRUNS, underruns);
    for (int p = 0; p < streams; p++) replay_seek(p, 3, short_ts[4 * p] + 64'(p));
    playback_start(every_stream);
    for (int i = 0; i < 8; i++) begin
      int p;
      wait_cycles(rng.range(60, 400));
      p = rng.range(0, streams - 1);
      replay_seek(p, 3, short_ts[rng.range(0, 40)] + 64'(rng.range(0, 15)));
    end
    reg_read(REG_PB_UNDERRUNS, value);
    $display("replay: %0d underruns among one-packet extents", value - underruns);
    expect_played_out(every_stream, replay_wanted, value, "replay of one-packet extents");
    playback_stop(every_stream);
    wait_cycles(20);

    // A full extent of stream 4 at the whole link rate, replayed into the next
    cap_next_user[4] = cap_next_user[3] + 64'd2000;
    set_capture(enable_mask | MAX_STREAMS'('b1_0000));
    cap_auto_mask = MAX_STREAMS'('b1_0000);
    while (scoreboard.capture[4].extent_count < 2 || scoreboard.capture[4].packet_in_extent < 200) @(posedge clk);
    set_capture(enable_mask & ~MAX_STREAMS'('b1_0000));
    wait_all_written();
    if (scoreboard.extent_length[{32'd4, 32'd0}] != EXTENT_PACKETS) fail("stream 4 closed its first extent short");
    reg_read(REG_PB_UNDERRUNS, underruns);
    replay_seek(0, 4, scoreboard.extent_ts[{32'd4, 32'd0}] + 64'd254 * 128);
    playback_start(MAX_STREAMS'('b1));
    expect_played_out(MAX_STREAMS'('b1), replay_wanted, underruns, "replay across the end of a full extent");
    playback_stop(MAX_STREAMS'('b1));
    wait_cycles(20);

    // Packets lost to staging overflow in mid-extent. Capture pauses after the
    // stall so that staging drains before packets must be written again.
    start_capture(every_stream, cap_next_user[2] + 64'd100000);
    wait_cycles(2500);
    for (int s = 0; s < streams; s++) opened[s] = scoreboard.capture[s].extent_count;
    cap_may_drop = 1;
    dram_write_stall_until = cycle + 560;
    wait_cycles(620);
    cap_auto_mask = '0;
    wait_cycles(700);
    cap_may_drop = 0;
    cap_auto_mask = every_stream;
    wait_cycles(1500);
    set_capture('0);
    wait_all_written();
    $display("replay: %0d packets lost to overflow", scoreboard.overflow_drops);
    check_counters(0, 0, 0);

    // Each source that lost a packet plays from two blocks before its gap
    lost = '0;
    reg_read(REG_PB_UNDERRUNS, underruns);
    for (int s = 0; s < streams; s++) begin
      if (scoreboard.capture[s].extent_count > opened[s]) begin
        int unsigned extent;
        int length;
        int block;
        extent = opened[s] - 1;
        length = scoreboard.extent_length[{32'(s), 32'(extent)}];
        block = (length - 1) / BLOCK_PACKETS - 1;
        if (block < 0) block = 0;
        replay_seek(s, s, scoreboard.extent_ts[{32'(s), 32'(extent)}] + 64'(block * BLOCK_BEATS));
        lost[s] = 1'b1;
      end
    end
    if (lost == 0) fail("no source lost a packet in mid-extent to the write stall");
    playback_start(lost);
    expect_played_out(lost, replay_wanted, underruns, "replay across overflow gaps");
    playback_stop(lost);
    wait_cycles(20);
    check_counters(0, 0, 0);
    scoreboard.final_check(1);
  endtask

  // Run: one stream close behind capture
  // With P = 1 the stream drains six times faster than its source records, so it
  // waits at the written end. Back-pressure then lets capture run ahead until
  // the stream's ring is full, which takes it off the written end.
  task automatic poll_stream_status(int p, int polls, int spacing, output int at_end, output int waiting);
    logic [31:0] value;
    at_end = 0;
    waiting = 0;
    for (int i = 0; i < polls; i++) begin
      wait_cycles(spacing);
      reg_read(pb_reg(p, PB_STREAM_STATUS), value);
      if (value[0] !== 1'b1) fail($sformatf("PB_STREAM_STATUS(%0d) 0x%08h while it plays", p, value));
      if (value[2]) at_end++;
      if (value[2:1] == 2'b11) waiting++;
    end
  endtask

  task automatic run_follow();
    logic [31:0] underruns;
    longint unsigned beats;
    longint unsigned start;
    logic [31:0] value;
    int at_end;
    int waiting;
    watchdog_cycles = 80000;
    power_up();
    configure(64);
    start_capture(every_stream, first_user);
    wait_cycles(3200);
    reg_read(REG_PB_UNDERRUNS, underruns);
    seek_block(0, 0, scoreboard.written_end(0) - 2);
    playback_start(MAX_STREAMS'('b1));

    // At the written end
    poll_stream_status(0, 120, 100, at_end, waiting);
    $display("follow: %0d of 120 polls at the recorded end, %0d of them silent, %0d beats played",
             at_end, waiting, scoreboard.playback[0].current.beats);
    if (waiting == 0) fail("stream 0 was never seen silent at the recorded end");
    if (scoreboard.playback[0].current.beats < scoreboard.share_beats) begin
      fail($sformatf("stream 0 played %0d beats behind capture", scoreboard.playback[0].current.beats));
    end
    reg_expect(REG_PB_UNDERRUNS, underruns, "PB_UNDERRUNS at the written end");

    // Off the written end while the sink holds the port
    pb_ready_pct = 0;
    wait_cycles(22000);
    poll_stream_status(0, 10, 200, at_end, waiting);
    $display("follow: %0d of 10 polls at the recorded end under back-pressure", at_end);
    if (at_end != 0) fail("stream 0 shows at recorded end with its ring full and capture ahead");

    // Back at the written end once the sink takes the beats again
    pb_ready_pct = 100;
    beats = scoreboard.playback[0].current.beats;
    start = cycle;
    do begin
      wait_cycles(50);
      reg_read(pb_reg(0, PB_STREAM_STATUS), value);
    end while (value[2:0] != 3'b111 && cycle < start + 12000);
    $display("follow: %0d beats played before the stream was back at the written end", scoreboard.playback[0].current.beats - beats);
    if (value[2:0] != 3'b111) fail($sformatf("stream 0 not back at the recorded end, PB_STREAM_STATUS(0) 0x%08h", value));
    reg_expect(REG_PB_UNDERRUNS, underruns, "PB_UNDERRUNS after back-pressure");
    playback_stop(MAX_STREAMS'('b1));
    set_capture('0);
    wait_all_written();
    check_counters(0, 0, 0);
    scoreboard.final_check(1);
  endtask

  // Run: read-ahead laps of a small ring
  // Extents of one to nine packets leave the 16 ring slots holding fewer beats
  // than the share, and a long DRAM read latency keeps a whole lap of the ring in
  // flight, so the read pointer comes back to slots whose bursts have not landed.
  task automatic record_extents(int source, int lengths[$], int packets);
    logic [63:0] user;
    int count;
    set_capture(enable_mask | (MAX_STREAMS'(1) << source));
    cap_auto_mask = '0;
    user = cap_next_user[source];
    count = 0;
    for (int n = 0; packets > 0 && n < index_entries; n++) begin
      for (int i = 0; i < lengths[n % lengths.size()] && packets > 0; i++) begin
        cap_queue.push_back(new_packet(PACKET_GOOD, source, user));
        user += 64'd16;
        packets--;
      end
      user += 64'(rng.range(1, 50));
      count++;
    end
    while (cap_queue.size() > 0 || cap_busy_stream >= 0) @(posedge clk);
    cap_next_user[source] = user;
    set_capture(enable_mask & ~(MAX_STREAMS'(1) << source));
    $display("source %0d recorded %0d extents", source, count);
  endtask

  // Streams with a source below 0 are started without a position, so they count
  // in P and take no part.
  task automatic lap_session(logic [MAX_STREAMS-1:0] mask, int sources[$], int firsts[$], int latency);
    logic [MAX_STREAMS-1:0] playing;
    longint unsigned wanted[STREAM_IDS];
    logic [31:0] underruns;
    logic [31:0] value;
    int unsigned failures;
    string what;
    int laps;
    int stream;
    int latency_before;
    what = $sformatf("laps at P = %0d, DRAM read latency %0d", $countones(mask), latency);
    failures = fail_count;
    playing = '0;
    stream = 0;
    for (int i = 0; i < sources.size(); i++) begin
      while (!mask[stream]) stream++;
      if (sources[i] >= 0) begin
        seek(stream, sources[i], scoreboard.extent_ts[{32'(sources[i]), 32'(firsts[i])}]);
        wanted[stream] = scoreboard.recorded_beats_from(sources[i], longint'(firsts[i]) * EXTENT_BLOCKS);
        playing[stream] = 1'b1;
      end
      ring_laps[stream] = 0;
      stream++;
    end
    reg_read(REG_PB_UNDERRUNS, underruns);
    latency_before = dram_read_latency;
    dram_read_latency = latency;
    playback_start(mask);
    wait_each(playing, wanted, 40000, what);
    wait_cycles(800);

    // Played out, silent at the recorded end
    laps = 0;
    for (int p = 0; p < streams; p++) begin
      if (playing[p]) begin
        if (scoreboard.playback[p].current.beats != wanted[p]) begin
          fail($sformatf("%s: stream %0d played %0d beats, expected %0d", what, p,
                         scoreboard.playback[p].current.beats, wanted[p]));
        end
        reg_expect_masked(pb_reg(p, PB_STREAM_STATUS), 32'h7, 32'h7, $sformatf("PB_STREAM_STATUS(%0d), %s", p, what));
        $display("%s: stream %0d played %0d beats, %0d read-ahead bursts issued with its whole ring in flight",
                 what, p, scoreboard.playback[p].current.beats, ring_laps[p]);
        laps += ring_laps[p];
      end
    end
    reg_read(REG_PB_UNDERRUNS, value);
    $display("%s: %0d underruns, %0d failures", what, value - underruns, fail_count - failures);
    if (laps == 0) fail($sformatf("%s: no stream had its whole ring in flight", what));
    playback_stop(mask);
    wait_cycles(20);
    dram_read_latency = latency_before;
  endtask

  task automatic run_laps();
    int quarter;
    int mixed_quarter;
    watchdog_cycles = 150000;
    power_up();
    configure(64);
    ssd_exec_min = 5;
    ssd_exec_max = 20;
    ssd_cpl_min = 0;
    ssd_cpl_max = 10;

    // Short extents of four sources
    record_extents(0, '{1}, 120);
    record_extents(1, '{9, 1, 1, 1, 1, 1, 1}, 120);
    record_extents(2, '{2, 1, 1}, 120);
    record_extents(3, '{1, 1, 1, 2}, 120);
    wait_all_written();
    check_counters(0, 0, 0);
    quarter = int'(scoreboard.capture[0].extent_count / 4);
    mixed_quarter = int'(scoreboard.capture[2].extent_count / 4);

    // One-packet extents at P = 1, then short blocks at P = 2, 3 and 4
    lap_session(MAX_STREAMS'('b1), '{0}, '{0}, 300);
    lap_session(MAX_STREAMS'('b11), '{1, 2}, '{0, 0}, 1000);
    lap_session(MAX_STREAMS'('b111), '{3, 2, -1}, '{0, mixed_quarter, 0}, 1000);
    lap_session(MAX_STREAMS'('b1111), '{0, 0, 0, -1}, '{0, quarter, 2 * quarter, 0}, 1100);
    check_counters(0, 0, 0);
    scoreboard.final_check(1);
  endtask

  // Test selection
  string test_name;

  initial begin
    int count;
    if (!$value$plusargs("streams=%d", count)) count = DEFAULT_STREAMS;
    set_streams(count);
    every_stream = MAX_STREAMS'((1 << count) - 1);
    rng = new("rpe_tb");
    scoreboard = new;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace = $test$plusargs("trace");
    first_user = 64'h0123_4567_FFFF_F000 + 64'(rng.next() % 4096);
    for (int s = 0; s < streams; s++) begin
      r_beats[s] = 0;
      pb_beats[s] = 0;
      cap_next_user[s] = first_user;
    end
    case (test_name)
      "workload": run_workload();
      "seeks": run_seeks();
      "backpressure": run_backpressure();
      "errors": run_errors();
      "resets": run_resets();
      "fewer": run_fewer();
      "gaps": run_gaps();
      "queues": run_queues();
      "replay": run_replay();
      "follow": run_follow();
      "laps": run_laps();
      "reset_race": run_reset_race();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
