// A second configuration path (cfg_clk reset synchronizer, AXI4-Lite front end and
// register file) on the bench's clocks, with its own master. The reset race run
// writes the flops of this copy to model a cfg_rst_n that falls inside their setup
// window. We do this here and not in the design because sign-off builds the same
// bench around the flat netlist, where the front end's flops keep no RTL names.
module config_copy
  import rpe_ref_pkg::*;
  import rpe_tb_pkg::*;
(
  input logic clk,
  input logic cfg_clk,
  input logic rst_n
);

  localparam int STREAMS = 6;

  // Held in reset outside the reset race run
  logic cfg_rst_n = 1'b0;

  // Resets
  // The cfg_clk synchronizer and the front end are connected with .*, so that the
  // copy builds with and without the reset_seen port.
  logic scan_mode;
  logic reset_seen;
  logic cfg_reset_now;
  logic cfg_reset_seen;
  logic cfg_reset;
  logic clk_reset_now;
  logic clk_reset;

  assign scan_mode = 1'b0;
  assign cfg_reset_seen = reset_seen;

  rst_sync u_cfg_rst_sync (
    .clk       (cfg_clk),
    .arst_n    (cfg_rst_n),
    .reset_now (cfg_reset_now),
    .reset     (cfg_reset),
    .*
  );

  rst_sync u_rst_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .scan_mode (1'b0),
    .reset_now (clk_reset_now),
    .reset     (clk_reset)
  );

  // Front end
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = 4'hF;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b1;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b1;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        req_valid;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        req_full_strobe;
  logic        req_done;
  logic [31:0] req_rdata;
  logic [1:0]  req_resp;

  cfg_axil u_cfg_axil (.*);

  // Register file
  logic [STREAMS-1:0]        cap_enable;
  logic [STREAMS-1:0][27:0]  cap_ring_base;
  logic [STREAMS-1:0][47:0]  cap_lba_base;
  logic [STREAMS-1:0][15:0]  cap_region_extents;
  logic [STREAMS-1:0][27:0]  pb_ring_base;
  logic [31:0]               rd_deadline;
  logic [31:0]               wr_deadline;
  logic                      pb_start_valid;
  logic [STREAMS-1:0]        pb_start_mask;
  logic                      pb_stop_valid;
  logic [STREAMS-1:0]        pb_stop_mask;
  logic                      seek_valid;
  logic [3:0]                seek_pb_stream;
  logic [3:0]                seek_src_stream;
  logic [63:0]               seek_time;

  cfg_regs #(
    .STREAMS (STREAMS)
  ) u_cfg_regs (
    .clk                      (clk),
    .reset                    (clk_reset),
    .scan_en                  (1'b0),
    .cfg_reset                (cfg_reset),
    .req_valid                (req_valid),
    .req_write                (req_write),
    .req_addr                 (req_addr),
    .req_wdata                (req_wdata),
    .req_full_strobe          (req_full_strobe),
    .req_done                 (req_done),
    .req_rdata                (req_rdata),
    .req_resp                 (req_resp),
    .cap_enable               (cap_enable),
    .cap_ring_base            (cap_ring_base),
    .cap_lba_base             (cap_lba_base),
    .cap_region_extents       (cap_region_extents),
    .pb_ring_base             (pb_ring_base),
    .rd_deadline              (rd_deadline),
    .wr_deadline              (wr_deadline),
    .pb_start_valid           (pb_start_valid),
    .pb_start_mask            (pb_start_mask),
    .pb_stop_valid            (pb_stop_valid),
    .pb_stop_mask             (pb_stop_mask),
    .seek_valid               (seek_valid),
    .seek_ready               (1'b1),
    .seek_pb_stream           (seek_pb_stream),
    .seek_src_stream          (seek_src_stream),
    .seek_time                (seek_time),
    .result_valid             (1'b0),
    .result_pb_stream         (4'd0),
    .result_src_stream        (4'd0),
    .result_out_of_range      (1'b0),
    .result_extent            (32'd0),
    .result_block             (8'd0),
    .cap_overflow_count       (32'd0),
    .cap_protocol_error_count (32'd0),
    .cap_write_error_count    (32'd0),
    .cap_ts_mismatch_count    ('0),
    .cap_extent_count         ('0),
    .cap_short_length         ('0),
    .sched_bad_cid_count      (32'd0),
    .ra_read_error_count      (32'd0),
    .ra_unexpected_count      (32'd0),
    .pb_playing               ('0),
    .pb_silent                ('0),
    .pb_at_end                ('0),
    .pb_extent                ('0),
    .pb_active_count          (4'd0),
    .pb_underrun_count        (32'd0)
  );

  // Requests sent to clk, and commands that no configuration write may raise
  int requests;
  int commands;
  logic request_seen;

  always @(posedge clk) begin
    if (req_valid && !request_seen) requests++;
    if (pb_start_valid || pb_stop_valid || seek_valid) commands++;
    request_seen <= req_valid;
  end

  // Master, one access at a time
  // The master drives and samples 0.1 ns after a cfg_clk edge, never at it,
  // because under Verilator a valid driven from a task at the edge can reach the
  // front end at that same edge. A valid or ready seen high is taken at the next edge.
  localparam int ANSWER_LIMIT = 200;

  task automatic step();
    @(posedge cfg_clk);
    #0.1;
  endtask

  task automatic access(bit write, logic [11:0] address, logic [31:0] data, output logic [1:0] resp,
                        output logic [31:0] read_data);
    int waited;
    step();
    present(write, address, data);
    waited = 0;
    while (!(write ? s_axil_awready && s_axil_wready : s_axil_arready) && waited < ANSWER_LIMIT) begin
      step();
      waited++;
    end
    step();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    while (!(write ? s_axil_bvalid : s_axil_rvalid) && waited < ANSWER_LIMIT) begin
      step();
      waited++;
    end
    resp = write ? s_axil_bresp : s_axil_rresp;
    read_data = s_axil_rdata;
    step();
    if (waited >= ANSWER_LIMIT) begin
      fail($sformatf("copy: %s of 0x%03h never answered", write ? "write" : "read", address));
      resp = 2'bxx;
    end
  endtask

  task automatic present(bit write, logic [11:0] address, logic [31:0] data);
    if (write) begin
      s_axil_awvalid = 1'b1;
      s_axil_awaddr = address;
      s_axil_wvalid = 1'b1;
      s_axil_wdata = data;
      s_axil_wstrb = 4'hF;
    end else begin
      s_axil_arvalid = 1'b1;
      s_axil_araddr = address;
    end
  endtask

  // Race at an accepting edge
  // A read of address is presented. At the edge after the front end raises
  // arready, cfg_rst_n is dropped 1 ps late, so the zero-delay flops take the
  // accept. Each bit of the front end's flops then gets its value from before the
  // edge or after it, as pick says (1 for after), and the synchronizer's first
  // assertion flop gets seen. The mix is returned as text for the failure lines.
  function automatic front_bits sample();
    front_bits value;
    value.state = 8'(u_cfg_axil.state);
    value.req_valid = u_cfg_axil.req_valid;
    value.req_write = u_cfg_axil.req_write;
    value.req_addr = u_cfg_axil.req_addr;
    value.req_wdata = u_cfg_axil.req_wdata;
    value.req_full_strobe = u_cfg_axil.req_full_strobe;
    value.ready = {u_cfg_axil.aw_ready_reg, u_cfg_axil.w_ready_reg, u_cfg_axil.ar_ready_reg};
    return value;
  endfunction

  task automatic race(logic [11:0] address, front_bits pick, bit seen, output string mix);
    front_bits held;
    front_bits taken;
    front_bits value;
    int waited;
    step();
    present(0, address, 0);
    waited = 0;
    while (!s_axil_arready && waited < ANSWER_LIMIT) begin
      step();
      waited++;
    end
    held = sample();

    @(posedge cfg_clk);
    #0.001;
    cfg_rst_n = 1'b0;
    taken = sample();
    value = (held & ~pick) | (taken & pick);
    $cast(u_cfg_axil.state, value.state);
    u_cfg_axil.req_valid = value.req_valid;
    u_cfg_axil.req_write = value.req_write;
    u_cfg_axil.req_addr = value.req_addr;
    u_cfg_axil.req_wdata = value.req_wdata;
    u_cfg_axil.req_full_strobe = value.req_full_strobe;
    {u_cfg_axil.aw_ready_reg, u_cfg_axil.w_ready_reg, u_cfg_axil.ar_ready_reg} = value.ready;
    u_cfg_rst_sync.assert_stage[0] = seen;
    mix = $sformatf("state %0d->%0d, req_valid %0d, req_write %0d, req_addr 0x%03h, req_wdata 0x%08h, full strobe %0d, readies %03b, reset seen %0d",
                    held.state, 8'(u_cfg_axil.state), value.req_valid, value.req_write, value.req_addr, value.req_wdata,
                    value.req_full_strobe, value.ready, seen);
    if (waited >= ANSWER_LIMIT || taken.state == held.state) begin
      fail($sformatf("copy: the front end took no read at the racing edge (%s)", mix));
    end

    // The master drops its read with the reset
    step();
    s_axil_arvalid = 1'b0;
  endtask

endmodule
