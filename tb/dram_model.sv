// DRAM system model: AXI4 slave with 16-beat writes and 4-beat reads
module dram_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         awvalid,
  output logic         awready,
  input  logic [39:0]  awaddr,
  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  output logic         rvalid,
  input  logic         rready,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);
  import rpe_ref_pkg::*;
  import rpe_tb_pkg::*;

  random_stream rng;
  initial rng = new("dram");

  class write_burst;
    logic [39:0] address;
    logic [255:0] data[PACKET_BEATS];
    longint unsigned due;
    logic [1:0] resp;
  endclass

  class read_burst;
    logic [39:0] address;
    longint unsigned due;
    int stream;
    int error_beat;
  endclass

  logic [39:0] aw_queue[$];
  write_burst w_queue[$];
  write_burst b_queue[$];
  write_burst w_current;
  int w_beat;
  read_burst r_queue[$];
  int r_beat;

  always @(posedge clk) begin
    if (!rst_n) begin
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      aw_queue.delete();
      w_queue.delete();
      b_queue.delete();
      r_queue.delete();
      w_current = null;
      w_beat = 0;
      r_beat = 0;
      dram_mem.delete();
      dram_pending_slot.delete();
      dram_copied.delete();
    end else begin

      // Write address
      if (awvalid && awready) begin
        if (awaddr[8:0] != 0) fail($sformatf("AW address 0x%010h not aligned to a 16-beat burst", awaddr));
        if (ssd_write_outstanding.exists(slot_key(awaddr)) && ssd_write_outstanding[slot_key(awaddr)] > 0) begin
          fail($sformatf("AW to 0x%010h while the NVMe write of that ring slot is outstanding", awaddr));
        end
        aw_queue.push_back(awaddr);
      end

      // Write data
      if (wvalid && wready) begin
        if (w_current == null) begin
          w_current = new;
          w_beat = 0;
        end
        w_current.data[w_beat] = wdata;
        if (wlast != (w_beat == PACKET_BEATS - 1)) fail($sformatf("WLAST %0d on beat %0d of a burst", wlast, w_beat));
        w_beat++;
        if (w_beat == PACKET_BEATS) begin
          w_queue.push_back(w_current);
          w_current = null;
        end
      end

      // A burst is complete once both its address and its 16 beats are in
      while (aw_queue.size() > 0 && w_queue.size() > 0) begin
        write_burst burst;
        burst = w_queue.pop_front();
        burst.address = aw_queue.pop_front();
        burst.due = cycle + longint'(rng.range(dram_b_latency_min, dram_b_latency_max));
        burst.resp = 2'b00;
        if (dram_bresp_errors > 0) begin
          burst.resp = 2'b10;
          dram_bresp_errors--;
        end
        if (dram_pending_slot.exists(slot_key(burst.address))) dram_pending_slot[slot_key(burst.address)]++;
        else dram_pending_slot[slot_key(burst.address)] = 1;
        scoreboard.burst_written(burst.address, burst.data);
        b_queue.push_back(burst);
      end

      // Write response; the data becomes visible with it
      if (bvalid && bready) begin
        write_burst burst;
        burst = b_queue.pop_front();
        for (int i = 0; i < PACKET_BEATS; i++) begin
          dram_mem[64'(burst.address >> 5) + i] = burst.data[i];
        end
        dram_pending_slot[slot_key(burst.address)]--;
        scoreboard.burst_responded(burst.address);
      end
      if (!bvalid || bready) begin
        if (b_queue.size() > 0 && b_queue[0].due <= cycle && rng.pct() < dram_b_valid_pct) begin
          bvalid <= 1'b1;
          bresp <= b_queue[0].resp;
        end else begin
          bvalid <= 1'b0;
        end
      end

      // Read address
      if (arvalid && arready) begin
        read_burst burst;
        longint unsigned key;
        burst = new;
        burst.address = araddr;
        burst.due = cycle + longint'(dram_read_latency) - 1;
        burst.stream = scoreboard.playback_stream_of(araddr);
        burst.error_beat = -1;
        if (dram_rresp_errors > 0) begin
          burst.error_beat = rng.range(0, 3);
          dram_rresp_errors--;
        end
        key = slot_key(araddr);
        if (araddr[6:0] != 0) fail($sformatf("AR address 0x%010h not aligned to a 4-beat burst", araddr));
        if (burst.stream < 0) begin
          fail($sformatf("AR address 0x%010h outside every playback ring", araddr));
        end else if (ssd_read_outstanding.exists(key) && ssd_read_outstanding[key] > 0) begin
          fail($sformatf("read-ahead from 0x%010h while an NVMe read into that ring slot is outstanding", araddr));
        end else if (!ssd_slot_filled.exists(key)) begin
          fail($sformatf("read-ahead from 0x%010h, a ring slot no NVMe read has completed into", araddr));
        end else if (dram_copied.exists(64'(araddr >> 7))) begin
          fail($sformatf("read-ahead from 0x%010h a second time since the last NVMe read into that ring slot", araddr),
               "read-ahead copy");
        end else begin
          dram_copied[64'(araddr >> 7)] = 1;
          scoreboard.readahead_burst(araddr);
        end
        r_queue.push_back(burst);
      end

      // Read data, in order, one beat per cycle at most
      if (rvalid && rready) begin
        if (r_queue[0].stream >= 0) r_beats[r_queue[0].stream]++;
        r_beat++;
        if (r_beat == 4) begin
          void'(r_queue.pop_front());
          r_beat = 0;
        end
      end
      if (!rvalid || rready) begin
        if (r_queue.size() > 0 && r_queue[0].due <= cycle && rng.pct() < dram_r_valid_pct) begin
          rvalid <= 1'b1;
          rdata <= dram_read(r_queue[0].address + 40'(r_beat * 32));
          rresp <= (r_beat == r_queue[0].error_beat) ? 2'b10 : 2'b00;
          rlast <= (r_beat == 3);
        end else begin
          rvalid <= 1'b0;
        end
      end

      // Ready gaps and stalls
      awready <= (cycle >= dram_write_stall_until) && rng.pct() < dram_aw_ready_pct && aw_queue.size() < 16;
      wready <= (cycle >= dram_write_stall_until) && rng.pct() < dram_w_ready_pct && w_queue.size() < 16;
      arready <= rng.pct() < dram_ar_ready_pct && r_queue.size() < 256;
    end
  end

endmodule
