// Missouri-RPE record and playback engine. The capture path (cap_packer) stages
// packets and writes them to per-stream DRAM rings, the scheduler (edf_sched) moves
// rings to and from the SSDs, and the playback path (ra_engine, ra_buffer, pb_output)
// refills the read-ahead buffer from DRAM and sends the streams out.
module rpe_top #(
  parameter int STREAMS = 6
) (
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         cap_tvalid,
  output logic         cap_tready,
  input  logic [255:0] cap_tdata,
  input  logic [63:0]  cap_tuser,
  input  logic [3:0]   cap_tid,
  input  logic         cap_tlast,

  output logic         pb_tvalid,
  input  logic         pb_tready,
  output logic [255:0] pb_tdata,
  output logic [63:0]  pb_tuser,
  output logic [3:0]   pb_tid,
  output logic         pb_tlast,

  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [39:0]  m_axi_awaddr,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [255:0] m_axi_wdata,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [1:0]   m_axi_bresp,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [39:0]  m_axi_araddr,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  output logic         nvme_cmd_valid,
  input  logic         nvme_cmd_ready,
  output logic [127:0] nvme_cmd_data,
  input  logic         nvme_cpl_valid,
  output logic         nvme_cpl_ready,
  input  logic [63:0]  nvme_cpl_data,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp
);

  // Scan chains are stitched after placement
  assign scan_out = 8'h00;

  // Resets
  logic reset_now;
  logic reset;
  logic cfg_reset_now;
  logic cfg_reset_seen;
  logic cfg_reset;

  rst_sync u_rst_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .scan_mode (scan_mode),
    .reset_now (reset_now),
    .reset_seen (),
    .reset     (reset)
  );

  rst_sync u_cfg_rst_sync (
    .clk       (cfg_clk),
    .arst_n    (cfg_rst_n),
    .scan_mode (scan_mode),
    .reset_now (cfg_reset_now),
    .reset_seen (cfg_reset_seen),
    .reset     (cfg_reset)
  );

  // Configuration and status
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
  logic                      seek_ready;
  logic [3:0]                seek_pb_stream;
  logic [3:0]                seek_src_stream;
  logic [63:0]               seek_time;
  logic                      result_valid;
  logic [3:0]                result_pb_stream;
  logic [3:0]                result_src_stream;
  logic                      result_out_of_range;
  logic [31:0]               result_extent;
  logic [7:0]                result_block;
  logic [63:0]               result_timestamp;

  logic [31:0]               cap_overflow_count;
  logic [31:0]               cap_protocol_error_count;
  logic [31:0]               cap_write_error_count;
  logic [STREAMS-1:0][31:0]  cap_ts_mismatch_count;
  logic [STREAMS-1:0][31:0]  cap_extent_count;
  logic [STREAMS-1:0][11:0]  cap_short_length;
  logic [31:0]               sched_bad_cid_count;
  logic [31:0]               ra_read_error_count;
  logic [31:0]               ra_unexpected_count;
  logic [STREAMS-1:0]        pb_playing;
  logic [STREAMS-1:0]        pb_silent;
  logic [STREAMS-1:0]        pb_at_end;
  logic [STREAMS-1:0][31:0]  pb_extent;
  logic [3:0]                pb_active_count;
  logic [31:0]               pb_underrun_count;

  // AXI4-Lite front end on cfg_clk
  logic        req_valid;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        req_full_strobe;
  logic        req_done;
  logic [31:0] req_rdata;
  logic [1:0]  req_resp;

  cfg_axil u_cfg_axil (
    .cfg_clk         (cfg_clk),
    .cfg_reset       (cfg_reset),
    .cfg_reset_now   (cfg_reset_now),
    .cfg_reset_seen  (cfg_reset_seen),
    .clk_reset       (reset),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_full_strobe (req_full_strobe),
    .req_done        (req_done),
    .req_rdata       (req_rdata),
    .req_resp        (req_resp)
  );

  cfg_regs #(
    .STREAMS (STREAMS)
  ) u_cfg_regs (
    .clk                      (clk),
    .reset                    (reset),
    .scan_en                  (scan_en),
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
    .seek_ready               (seek_ready),
    .seek_pb_stream           (seek_pb_stream),
    .seek_src_stream          (seek_src_stream),
    .seek_time                (seek_time),
    .result_valid             (result_valid),
    .result_pb_stream         (result_pb_stream),
    .result_src_stream        (result_src_stream),
    .result_out_of_range      (result_out_of_range),
    .result_extent            (result_extent),
    .result_block             (result_block),
    .cap_overflow_count       (cap_overflow_count),
    .cap_protocol_error_count (cap_protocol_error_count),
    .cap_write_error_count    (cap_write_error_count),
    .cap_ts_mismatch_count    (cap_ts_mismatch_count),
    .cap_extent_count         (cap_extent_count),
    .cap_short_length         (cap_short_length),
    .sched_bad_cid_count      (sched_bad_cid_count),
    .ra_read_error_count      (ra_read_error_count),
    .ra_unexpected_count      (ra_unexpected_count),
    .pb_playing               (pb_playing),
    .pb_silent                (pb_silent),
    .pb_at_end                (pb_at_end),
    .pb_extent                (pb_extent),
    .pb_active_count          (pb_active_count),
    .pb_underrun_count        (pb_underrun_count)
  );

  // Capture port slice, west edge
  logic         cap_valid;
  logic         cap_ready;
  logic [255:0] cap_data;
  logic [63:0]  cap_user;
  logic [3:0]   cap_id;
  logic         cap_last;

  axi_slice #(
    .WIDTH             (325),
    .SINK_ALWAYS_READY (1'b1)
  ) u_cap_slice (
    .clk     (clk),
    .reset   (reset),
    .hold    (reset_now),
    .s_valid (cap_tvalid),
    .s_ready (cap_tready),
    .s_data  ({cap_tlast, cap_tid, cap_tuser, cap_tdata}),
    .m_valid (cap_valid),
    .m_ready (cap_ready),
    .m_data  ({cap_last, cap_id, cap_user, cap_data})
  );

  // DRAM write channels, east edge
  logic         aw_valid;
  logic         aw_ready;
  logic [39:0]  aw_addr;
  logic         w_valid;
  logic         w_ready;
  logic [255:0] w_data;
  logic         w_last;
  logic         b_valid;
  logic         b_ready;
  logic [1:0]   b_resp;

  axi_slice #(
    .WIDTH (40)
  ) u_aw_slice (
    .clk     (clk),
    .reset   (reset),
    .hold    (reset_now),
    .s_valid (aw_valid),
    .s_ready (aw_ready),
    .s_data  (aw_addr),
    .m_valid (m_axi_awvalid),
    .m_ready (m_axi_awready),
    .m_data  (m_axi_awaddr)
  );

  axi_slice #(
    .WIDTH (257)
  ) u_w_slice (
    .clk     (clk),
    .reset   (reset),
    .hold    (reset_now),
    .s_valid (w_valid),
    .s_ready (w_ready),
    .s_data  ({w_last, w_data}),
    .m_valid (m_axi_wvalid),
    .m_ready (m_axi_wready),
    .m_data  ({m_axi_wlast, m_axi_wdata})
  );

  axi_slice #(
    .WIDTH             (2),
    .SINK_ALWAYS_READY (1'b1)
  ) u_b_slice (
    .clk     (clk),
    .reset   (reset),
    .hold    (reset_now),
    .s_valid (m_axi_bvalid),
    .s_ready (m_axi_bready),
    .s_data  (m_axi_bresp),
    .m_valid (b_valid),
    .m_ready (b_ready),
    .m_data  (b_resp)
  );

  // DRAM read channels, east edge
  logic         ar_valid;
  logic         ar_ready;
  logic [39:0]  ar_addr;
  logic         r_valid;
  logic         r_ready;
  logic [255:0] r_data;
  logic [1:0]   r_resp;
  logic         r_last;

  axi_slice #(
    .WIDTH (40)
  ) u_ar_slice (
    .clk     (clk),
    .reset   (reset),
    .hold    (reset_now),
    .s_valid (ar_valid),
    .s_ready (ar_ready),
    .s_data  (ar_addr),
    .m_valid (m_axi_arvalid),
    .m_ready (m_axi_arready),
    .m_data  (m_axi_araddr)
  );

  axi_slice #(
    .WIDTH             (259),
    .SINK_ALWAYS_READY (1'b1)
  ) u_r_slice (
    .clk     (clk),
    .reset   (reset),
    .hold    (reset_now),
    .s_valid (m_axi_rvalid),
    .s_ready (m_axi_rready),
    .s_data  ({m_axi_rlast, m_axi_rresp, m_axi_rdata}),
    .m_valid (r_valid),
    .m_ready (r_ready),
    .m_data  ({r_last, r_resp, r_data})
  );

  // NVMe ports, north edge
  logic         cmd_valid;
  logic         cmd_ready;
  logic [127:0] cmd_data;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [63:0]  cpl_data;

  axi_slice #(
    .WIDTH (128)
  ) u_cmd_slice (
    .clk     (clk),
    .reset   (reset),
    .hold    (reset_now),
    .s_valid (cmd_valid),
    .s_ready (cmd_ready),
    .s_data  (cmd_data),
    .m_valid (nvme_cmd_valid),
    .m_ready (nvme_cmd_ready),
    .m_data  (nvme_cmd_data)
  );

  axi_slice #(
    .WIDTH             (64),
    .SINK_ALWAYS_READY (1'b1)
  ) u_cpl_slice (
    .clk     (clk),
    .reset   (reset),
    .hold    (reset_now),
    .s_valid (nvme_cpl_valid),
    .s_ready (nvme_cpl_ready),
    .s_data  (nvme_cpl_data),
    .m_valid (cpl_valid),
    .m_ready (cpl_ready),
    .m_data  (cpl_data)
  );

  // Capture packer, staging and index builder
  logic                      wq_valid;
  logic                      wq_ready;
  logic [3:0]                wq_stream;
  logic [3:0]                wq_slot;
  logic [47:0]               wq_lba;
  logic                      wc_valid;
  logic [3:0]                wc_stream;
  logic [3:0]                wc_slot;
  logic                      wc_error;
  logic                      ix_valid;
  logic                      ix_ready;
  logic [3:0]                ix_stream;
  logic [31:0]               ix_extent;
  logic [63:0]               ix_timestamp;
  logic                      length_valid;
  logic                      length_ready;
  logic [3:0]                length_stream;
  logic [31:0]               length_extent;
  logic [11:0]               length_packets;
  logic [STREAMS-1:0][39:0]  written_end;

  cap_packer #(
    .STREAMS (STREAMS)
  ) u_cap_packer (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .cap_enable           (cap_enable),
    .cap_ring_base        (cap_ring_base),
    .cap_lba_base         (cap_lba_base),
    .cap_region_extents   (cap_region_extents),
    .in_valid             (cap_valid),
    .in_ready             (cap_ready),
    .in_data              (cap_data),
    .in_user              (cap_user),
    .in_id                (cap_id),
    .in_last              (cap_last),
    .aw_valid             (aw_valid),
    .aw_ready             (aw_ready),
    .aw_addr              (aw_addr),
    .w_valid              (w_valid),
    .w_ready              (w_ready),
    .w_data               (w_data),
    .w_last               (w_last),
    .b_valid              (b_valid),
    .b_ready              (b_ready),
    .b_resp               (b_resp),
    .wq_valid             (wq_valid),
    .wq_ready             (wq_ready),
    .wq_stream            (wq_stream),
    .wq_slot              (wq_slot),
    .wq_lba               (wq_lba),
    .wc_valid             (wc_valid),
    .wc_stream            (wc_stream),
    .wc_slot              (wc_slot),
    .wc_error             (wc_error),
    .ix_valid             (ix_valid),
    .ix_ready             (ix_ready),
    .ix_stream            (ix_stream),
    .ix_extent            (ix_extent),
    .ix_timestamp         (ix_timestamp),
    .length_valid         (length_valid),
    .length_ready         (length_ready),
    .length_stream        (length_stream),
    .length_extent        (length_extent),
    .length_packets       (length_packets),
    .written_end          (written_end),
    .overflow_count       (cap_overflow_count),
    .protocol_error_count (cap_protocol_error_count),
    .write_error_count    (cap_write_error_count),
    .ts_mismatch_count    (cap_ts_mismatch_count),
    .extent_count         (cap_extent_count),
    .short_length         (cap_short_length)
  );

  // Index search beside the index macros, with the lookups of the playback side
  logic                      length_lookup_valid;
  logic                      length_lookup_ready;
  logic [3:0]                length_lookup_source;
  logic [31:0]               length_lookup_extent;
  logic                      length_answer_valid;
  logic                      length_answer_written;
  logic [11:0]               length_answer_packets;
  logic                      time_lookup_valid;
  logic                      time_lookup_ready;
  logic [3:0]                time_lookup_source;
  logic [31:0]               time_lookup_extent;
  logic                      time_answer_valid;
  logic                      time_answer_written;
  logic [63:0]               time_answer_timestamp;

  idx_search #(
    .STREAMS (STREAMS)
  ) u_idx_search (
    .clk                 (clk),
    .reset               (reset),
    .ix_valid            (ix_valid),
    .ix_ready            (ix_ready),
    .ix_stream           (ix_stream),
    .ix_extent           (ix_extent),
    .ix_timestamp        (ix_timestamp),
    .length_valid        (length_valid),
    .length_ready        (length_ready),
    .length_stream       (length_stream),
    .length_extent       (length_extent),
    .length_packets      (length_packets),
    .length_lookup_valid   (length_lookup_valid),
    .length_lookup_ready   (length_lookup_ready),
    .length_lookup_source  (length_lookup_source),
    .length_lookup_extent  (length_lookup_extent),
    .length_answer_valid   (length_answer_valid),
    .length_answer_written (length_answer_written),
    .length_answer_packets (length_answer_packets),
    .time_lookup_valid     (time_lookup_valid),
    .time_lookup_ready     (time_lookup_ready),
    .time_lookup_source    (time_lookup_source),
    .time_lookup_extent    (time_lookup_extent),
    .time_answer_valid     (time_answer_valid),
    .time_answer_written   (time_answer_written),
    .time_answer_timestamp (time_answer_timestamp),
    .seek_valid          (seek_valid),
    .seek_ready          (seek_ready),
    .seek_pb_stream      (seek_pb_stream),
    .seek_src_stream     (seek_src_stream),
    .seek_time           (seek_time),
    .result_valid        (result_valid),
    .result_pb_stream    (result_pb_stream),
    .result_src_stream   (result_src_stream),
    .result_out_of_range (result_out_of_range),
    .result_extent       (result_extent),
    .result_block        (result_block),
    .result_timestamp    (result_timestamp)
  );

  // Deadline scheduler and descriptor queues
  logic                      rq_valid;
  logic                      rq_ready;
  logic [3:0]                rq_stream;
  logic [3:0]                rq_slot;
  logic [47:0]               rq_lba;
  logic                      rc_valid;
  logic [3:0]                rc_stream;
  logic [3:0]                rc_slot;
  logic                      rc_error;

  edf_sched #(
    .STREAMS (STREAMS)
  ) u_edf_sched (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .cap_ring_base (cap_ring_base),
    .pb_ring_base  (pb_ring_base),
    .rd_deadline   (rd_deadline),
    .wr_deadline   (wr_deadline),
    .wq_valid      (wq_valid),
    .wq_ready      (wq_ready),
    .wq_stream     (wq_stream),
    .wq_slot       (wq_slot),
    .wq_lba        (wq_lba),
    .rq_valid      (rq_valid),
    .rq_ready      (rq_ready),
    .rq_stream     (rq_stream),
    .rq_slot       (rq_slot),
    .rq_lba        (rq_lba),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_data      (cpl_data),
    .wc_valid      (wc_valid),
    .wc_stream     (wc_stream),
    .wc_slot       (wc_slot),
    .wc_error      (wc_error),
    .rc_valid      (rc_valid),
    .rc_stream     (rc_stream),
    .rc_slot       (rc_slot),
    .rc_error      (rc_error),
    .bad_cid_count (sched_bad_cid_count)
  );

  // Read-ahead engine
  logic                      bw_valid;
  logic [9:0]                bw_addr;
  logic [STREAMS-1:0][9:0]   region_base;
  logic [10:0]               share_beats;
  logic [STREAMS-1:0]        pair_available;
  logic                      pop_valid;
  logic [3:0]                pop_stream;
  logic [STREAMS-1:0]        flush;
  logic [STREAMS-1:0]        pb_ranked;
  logic                      mark_valid;
  logic [7:0]                mark_quad;
  logic                      mark_start;

  ra_engine #(
    .STREAMS (STREAMS)
  ) u_ra_engine (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .cap_enable          (cap_enable),
    .pb_ring_base        (pb_ring_base),
    .cap_lba_base        (cap_lba_base),
    .cap_region_extents  (cap_region_extents),
    .pb_start_valid      (pb_start_valid),
    .pb_start_mask       (pb_start_mask),
    .pb_stop_valid       (pb_stop_valid),
    .pb_stop_mask        (pb_stop_mask),
    .result_valid        (result_valid),
    .result_pb_stream    (result_pb_stream),
    .result_src_stream   (result_src_stream),
    .result_out_of_range (result_out_of_range),
    .result_extent       (result_extent),
    .result_block        (result_block),
    .written_end         (written_end),
    .length_lookup_valid   (length_lookup_valid),
    .length_lookup_ready   (length_lookup_ready),
    .length_lookup_source  (length_lookup_source),
    .length_lookup_extent  (length_lookup_extent),
    .length_answer_valid   (length_answer_valid),
    .length_answer_written (length_answer_written),
    .length_answer_packets (length_answer_packets),
    .rq_valid            (rq_valid),
    .rq_ready            (rq_ready),
    .rq_stream           (rq_stream),
    .rq_slot             (rq_slot),
    .rq_lba              (rq_lba),
    .rc_valid            (rc_valid),
    .rc_stream           (rc_stream),
    .rc_slot             (rc_slot),
    .rc_error            (rc_error),
    .ar_valid            (ar_valid),
    .ar_ready            (ar_ready),
    .ar_addr             (ar_addr),
    .r_valid             (r_valid),
    .r_ready             (r_ready),
    .r_resp              (r_resp),
    .r_last              (r_last),
    .bw_valid            (bw_valid),
    .bw_addr             (bw_addr),
    .mark_valid          (mark_valid),
    .mark_quad           (mark_quad),
    .mark_start          (mark_start),
    .region_base         (region_base),
    .share_beats         (share_beats),
    .pair_available      (pair_available),
    .pop_valid           (pop_valid),
    .pop_stream          (pop_stream),
    .flush               (flush),
    .ranked              (pb_ranked),
    .playing             (pb_playing),
    .silent              (pb_silent),
    .at_end              (pb_at_end),
    .extent              (pb_extent),
    .active_count        (pb_active_count),
    .read_error_count    (ra_read_error_count),
    .unexpected_count    (ra_unexpected_count)
  );

  // Read-ahead buffer array with pairing, bank mux and holding register
  logic         br_valid;
  logic         br_ready;
  logic [8:0]   br_addr;
  logic         br_data_valid;
  logic [511:0] br_data;

  ra_buffer u_ra_buffer (
    .clk           (clk),
    .reset         (reset),
    .r_data        (r_data),
    .bw_valid      (bw_valid),
    .bw_addr       (bw_addr),
    .br_valid      (br_valid),
    .br_ready      (br_ready),
    .br_addr       (br_addr),
    .br_data_valid (br_data_valid),
    .br_data       (br_data)
  );

  // Playback output and port slice, west edge
  logic         out_valid;
  logic         out_ready;
  logic [255:0] out_data;
  logic [63:0]  out_user;
  logic [3:0]   out_id;
  logic         out_last;

  pb_output #(
    .STREAMS (STREAMS)
  ) u_pb_output (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .playing          (pb_playing),
    .silent           (pb_silent),
    .ranked           (pb_ranked),
    .region_base      (region_base),
    .share_beats      (share_beats),
    .pair_available   (pair_available),
    .pop_valid        (pop_valid),
    .pop_stream       (pop_stream),
    .flush            (flush),
    .result_valid     (result_valid),
    .result_pb_stream (result_pb_stream),
    .result_src_stream (result_src_stream),
    .result_out_of_range (result_out_of_range),
    .result_extent    (result_extent),
    .result_timestamp (result_timestamp),
    .mark_valid       (mark_valid),
    .mark_quad        (mark_quad),
    .mark_start       (mark_start),
    .time_lookup_valid     (time_lookup_valid),
    .time_lookup_ready     (time_lookup_ready),
    .time_lookup_source    (time_lookup_source),
    .time_lookup_extent    (time_lookup_extent),
    .time_answer_valid     (time_answer_valid),
    .time_answer_written   (time_answer_written),
    .time_answer_timestamp (time_answer_timestamp),
    .br_valid         (br_valid),
    .br_ready         (br_ready),
    .br_addr          (br_addr),
    .br_data_valid    (br_data_valid),
    .br_data          (br_data),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_data         (out_data),
    .out_user         (out_user),
    .out_id           (out_id),
    .out_last         (out_last),
    .underrun_count   (pb_underrun_count)
  );

  axi_slice #(
    .WIDTH (325)
  ) u_pb_slice (
    .clk     (clk),
    .reset   (reset),
    .hold    (reset_now),
    .s_valid (out_valid),
    .s_ready (out_ready),
    .s_data  ({out_last, out_id, out_user, out_data}),
    .m_valid (pb_tvalid),
    .m_ready (pb_tready),
    .m_data  ({pb_tlast, pb_tid, pb_tuser, pb_tdata})
  );

endmodule
