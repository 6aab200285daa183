// Four-state reset check of the rpe_top netlist
`timescale 1ns/1ps

module reset_4state_tb;

  localparam real HALF_PERIOD = 0.625;
  localparam real RESET_TIME = 40.0;
  localparam real DRIVE_DELAY = 0.3;
  localparam real SAMPLE_DELAY = 1.15;
  localparam int RUN_CYCLES = 300;
  localparam int ACCESS_LIMIT = 64;

  // Clocks
  // cfg_clk toggles on every clk rise, so its rising edges fall on clk rising edges.
  reg clk = 1'b0;
  reg cfg_clk = 1'b0;

  always begin
    #HALF_PERIOD;
    clk = 1'b1;
    cfg_clk = !cfg_clk;
    #HALF_PERIOD;
    clk = 1'b0;
  end

  // Ports
  reg          rst_n = 1'b1;
  reg          cfg_rst_n = 1'b1;
  reg          scan_mode = 1'b0;
  reg          scan_en = 1'b0;
  reg  [7:0]   scan_in = 8'h00;
  wire [7:0]   scan_out;

  reg          cap_tvalid = 1'b0;
  wire         cap_tready;
  reg  [255:0] cap_tdata = {8{32'h5a5a_a5a5}};
  reg  [63:0]  cap_tuser = 64'h0000_0000_0000_1000;
  reg  [3:0]   cap_tid = 4'h0;
  reg          cap_tlast = 1'b0;

  wire         pb_tvalid;
  reg          pb_tready = 1'b1;
  wire [255:0] pb_tdata;
  wire [63:0]  pb_tuser;
  wire [3:0]   pb_tid;
  wire         pb_tlast;

  wire         m_axi_awvalid;
  reg          m_axi_awready = 1'b1;
  wire [39:0]  m_axi_awaddr;
  wire         m_axi_wvalid;
  reg          m_axi_wready = 1'b1;
  wire [255:0] m_axi_wdata;
  wire         m_axi_wlast;
  reg          m_axi_bvalid = 1'b0;
  wire         m_axi_bready;
  reg  [1:0]   m_axi_bresp = 2'b00;
  wire         m_axi_arvalid;
  reg          m_axi_arready = 1'b1;
  wire [39:0]  m_axi_araddr;
  reg          m_axi_rvalid = 1'b0;
  wire         m_axi_rready;
  reg  [255:0] m_axi_rdata = {8{32'h3c3c_c3c3}};
  reg  [1:0]   m_axi_rresp = 2'b00;
  reg          m_axi_rlast = 1'b0;

  wire         nvme_cmd_valid;
  reg          nvme_cmd_ready = 1'b1;
  wire [127:0] nvme_cmd_data;
  reg          nvme_cpl_valid = 1'b0;
  wire         nvme_cpl_ready;
  reg  [63:0]  nvme_cpl_data = 64'h0;

  reg          s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  reg  [11:0]  s_axil_awaddr = 12'h000;
  reg          s_axil_wvalid = 1'b0;
  wire         s_axil_wready;
  reg  [31:0]  s_axil_wdata = 32'h0;
  reg  [3:0]   s_axil_wstrb = 4'hf;
  wire         s_axil_bvalid;
  reg          s_axil_bready = 1'b1;
  wire [1:0]   s_axil_bresp;
  reg          s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  reg  [11:0]  s_axil_araddr = 12'h000;
  wire         s_axil_rvalid;
  reg          s_axil_rready = 1'b1;
  wire [31:0]  s_axil_rdata;
  wire [1:0]   s_axil_rresp;

  rpe_top dut (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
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

  // Control outputs
  // These are the valid, ready, last, id and response outputs of every port. The
  // data, address, user and command buses are left out: their registers carry no
  // reset by design and the macros start unknown, so they may stay unknown until
  // the first transfer, and a receiver ignores them while valid is low. scan_out
  // is a data output of the scan chains and is used in shift only.
  localparam int CONTROLS = 19;

  wire [CONTROLS-1:0] control_known = {
    ^cap_tready !== 1'bx,
    ^pb_tvalid !== 1'bx,
    ^pb_tlast !== 1'bx,
    ^pb_tid !== 1'bx,
    ^m_axi_awvalid !== 1'bx,
    ^m_axi_wvalid !== 1'bx,
    ^m_axi_wlast !== 1'bx,
    ^m_axi_bready !== 1'bx,
    ^m_axi_arvalid !== 1'bx,
    ^m_axi_rready !== 1'bx,
    ^nvme_cmd_valid !== 1'bx,
    ^nvme_cpl_ready !== 1'bx,
    ^s_axil_awready !== 1'bx,
    ^s_axil_wready !== 1'bx,
    ^s_axil_bvalid !== 1'bx,
    ^s_axil_bresp !== 1'bx,
    ^s_axil_arready !== 1'bx,
    ^s_axil_rvalid !== 1'bx,
    ^s_axil_rresp !== 1'bx
  };

  wire [CONTROLS*4-1:0] control_value = {
    3'b000, cap_tready,
    3'b000, pb_tvalid,
    3'b000, pb_tlast,
    pb_tid,
    3'b000, m_axi_awvalid,
    3'b000, m_axi_wvalid,
    3'b000, m_axi_wlast,
    3'b000, m_axi_bready,
    3'b000, m_axi_arvalid,
    3'b000, m_axi_rready,
    3'b000, nvme_cmd_valid,
    3'b000, nvme_cpl_ready,
    3'b000, s_axil_awready,
    3'b000, s_axil_wready,
    3'b000, s_axil_bvalid,
    2'b00, s_axil_bresp,
    3'b000, s_axil_arready,
    3'b000, s_axil_rvalid,
    2'b00, s_axil_rresp
  };

  string control_name [CONTROLS] = '{
    "cap_tready", "pb_tvalid", "pb_tlast", "pb_tid", "m_axi_awvalid", "m_axi_wvalid",
    "m_axi_wlast", "m_axi_bready", "m_axi_arvalid", "m_axi_rready", "nvme_cmd_valid",
    "nvme_cpl_ready", "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp",
    "s_axil_arready", "s_axil_rvalid", "s_axil_rresp"
  };

  int control_width [CONTROLS] = '{1, 1, 1, 4, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 2, 1, 1, 2};

  // Check before every clk edge
  // Outputs of the domain in reset are checked through the reset too, because its
  // valids and readies are closed at once by the port gating.
  reg checking = 1'b0;
  reg [CONTROLS-1:0] reported = '0;
  int unknown_cycles [CONTROLS];
  realtime last_unknown [CONTROLS];
  int checked_cycles = 0;
  int unknown_outputs = 0;
  int access_errors = 0;
  string phase = "power-up";

  always @(posedge clk) begin
    #SAMPLE_DELAY;
    if (checking) begin
      checked_cycles++;
      for (int index = 0; index < CONTROLS; index++) begin
        if (!control_known[CONTROLS-1-index]) begin
          unknown_cycles[index]++;
          last_unknown[index] = $realtime;
          if (!reported[index]) begin
            string value;
            reported[index] = 1'b1;
            unknown_outputs++;
            value = $sformatf("%b", control_value[(CONTROLS-index)*4-1 -: 4]);
            $display("reset_4state_tb: unknown %s = %s at %0.3f ns, %s", control_name[index],
                     value.substr(4 - control_width[index], 3), $realtime, phase);
          end
        end
      end
    end
  end

  // Resets
  // The pulse is 40 ns, the minimum of both resets (32 clk or 16 cfg_clk cycles).
  // Both edges are placed between clock edges.
  task automatic reset_pulse(input bit clk_domain, input bit cfg_domain, input string name);
    realtime start;
    @(posedge clk);
    #DRIVE_DELAY;
    start = $realtime;
    phase = {"during ", name};
    if (clk_domain) rst_n = 1'b0;
    if (cfg_domain) cfg_rst_n = 1'b0;
    #RESET_TIME;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    phase = {"after ", name};
    $display("reset_4state_tb: reset %s low from %0.3f to %0.3f ns", name, start, $realtime);
  endtask

  // AXI4-Lite accesses
  // Readies and valids are sampled at the cfg_clk edge, before the flops change.
  task automatic axil_read(input [11:0] address, input [31:0] expected);
    int cycles;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (s_axil_arready !== 1'b1 && cycles < ACCESS_LIMIT);
    #DRIVE_DELAY;
    s_axil_arvalid = 1'b0;
    if (cycles >= ACCESS_LIMIT) begin
      access_errors++;
      $display("reset_4state_tb: error read of 0x%03h not accepted in %0d cfg_clk cycles, %s", address, cycles, phase);
      return;
    end
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (s_axil_rvalid !== 1'b1 && cycles < 2 * ACCESS_LIMIT);
    if (cycles >= 2 * ACCESS_LIMIT) begin
      access_errors++;
      $display("reset_4state_tb: error read of 0x%03h not answered, %s", address, phase);
    end else if (^{s_axil_rdata, s_axil_rresp} === 1'bx || s_axil_rresp !== 2'b00 || s_axil_rdata !== expected) begin
      access_errors++;
      $display("reset_4state_tb: error read of 0x%03h gave data %h resp %b, expected %h OKAY, %s",
               address, s_axil_rdata, s_axil_rresp, expected, phase);
    end else begin
      $display("reset_4state_tb: read 0x%03h gave %h OKAY after %0d cfg_clk cycles at %0.3f ns, %s",
               address, s_axil_rdata, cycles, $realtime, phase);
    end
    #DRIVE_DELAY;
  endtask

  task automatic axil_write(input [11:0] address, input [31:0] data);
    int cycles;
    // A write may be called at a clk edge, which is also a cfg_clk edge. Driving the
    // valids there races the DUT's flops, and on one netlist the ready flop took the
    // new awvalid while the state flop did not.
    #DRIVE_DELAY;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while ((s_axil_awready & s_axil_wready) !== 1'b1 && cycles < ACCESS_LIMIT);
    #DRIVE_DELAY;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    if (cycles >= ACCESS_LIMIT) begin
      access_errors++;
      $display("reset_4state_tb: error write of 0x%03h not accepted in %0d cfg_clk cycles, %s", address, cycles, phase);
      return;
    end
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (s_axil_bvalid !== 1'b1 && cycles < 2 * ACCESS_LIMIT);
    if (cycles >= 2 * ACCESS_LIMIT) begin
      access_errors++;
      $display("reset_4state_tb: error write of 0x%03h not answered, %s", address, phase);
    end else if (s_axil_bresp !== 2'b00) begin
      access_errors++;
      $display("reset_4state_tb: error write of 0x%03h gave resp %b, expected OKAY, %s", address, s_axil_bresp, phase);
    end else begin
      $display("reset_4state_tb: write 0x%03h = %h OKAY at %0.3f ns, %s", address, data, $realtime, phase);
    end
    #DRIVE_DELAY;
  endtask

  // Sequence
  // Every register starts unknown. We reset both domains together, then rst_n alone
  // and cfg_rst_n alone from the running state, and read a register in the first
  // cycle after each reset. RD_DEADLINE (0x040) returns to 0x1000 with rst_n, and
  // WR_DEADLINE (0x044) must keep its written value through cfg_rst_n alone.
  initial begin
    repeat (4) @(posedge clk);

    reset_pulse(1'b1, 1'b1, "rst_n and cfg_rst_n");
    checking = 1'b1;
    $display("reset_4state_tb: checking %0d control outputs from %0.3f ns", CONTROLS, $realtime);
    axil_read(12'h040, 32'h0000_1000);
    repeat (RUN_CYCLES) @(posedge clk);

    axil_write(12'h040, 32'h0000_2345);
    repeat (20) @(posedge clk);
    reset_pulse(1'b1, 1'b0, "rst_n alone");
    axil_read(12'h040, 32'h0000_1000);
    repeat (RUN_CYCLES) @(posedge clk);

    axil_write(12'h044, 32'h0000_3456);
    repeat (20) @(posedge clk);
    reset_pulse(1'b0, 1'b1, "cfg_rst_n alone");
    axil_read(12'h044, 32'h0000_3456);
    repeat (RUN_CYCLES) @(posedge clk);

    @(posedge clk);
    #(SAMPLE_DELAY + 0.05);
    for (int index = 0; index < CONTROLS; index++) begin
      if (reported[index]) begin
        $display("reset_4state_tb: note %s unknown in %0d of %0d checked cycles, last at %0.3f ns",
                 control_name[index], unknown_cycles[index], checked_cycles, last_unknown[index]);
      end
    end
    $display("reset_4state_tb: end at %0.3f ns, %0d cycles checked, %0d unknown outputs, %0d access errors",
             $realtime, checked_cycles, unknown_outputs, access_errors);
    $finish;
  end

endmodule
