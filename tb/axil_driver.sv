// AXI4-Lite master on cfg_clk with response bookkeeping
module axil_driver (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        rst_n,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);
  import rpe_ref_pkg::*;
  import rpe_tb_pkg::*;

  random_stream rng;
  initial rng = new("axil");

  localparam longint unsigned RESPONSE_LIMIT = 4000;

  axil_request write_current;
  axil_request read_current;
  axil_request write_outstanding[$];
  axil_request read_outstanding[$];
  bit aw_done;
  bit w_done;
  int aw_wait;
  int w_wait;
  int read_wait;
  int reset_accepts;

  function automatic void abort(axil_request request);
    if (request != null) begin
      request.aborted = 1;
      request.done = 1;
    end
  endfunction

  // Accesses accepted while rst_n is low must be answered with SLVERR
  function automatic void accepted(axil_request request);
    request.accept_cycle = cycle;
    request.accepted_in_reset = !rst_n;
    if (!rst_n) begin
      reset_accepts++;
      if (reset_accepts > 1) fail("AXI4-Lite port accepted a second access while rst_n was low");
    end
  endfunction

  function automatic void answered(axil_request request, logic [1:0] resp, logic [31:0] data);
    request.resp = resp;
    request.read_data = data;
    request.response_cycle = cycle;
    request.done = 1;
    if (request.accepted_in_reset && resp != 2'b10) begin
      fail($sformatf("AXI4-Lite access to 0x%03h accepted while rst_n was low answered %0d, not SLVERR", request.address, resp));
    end
  endfunction

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      awvalid <= 1'b0;
      wvalid <= 1'b0;
      arvalid <= 1'b0;
      bready <= 1'b0;
      rready <= 1'b0;
      abort(write_current);
      abort(read_current);
      write_current = null;
      read_current = null;
      foreach (write_outstanding[i]) abort(write_outstanding[i]);
      foreach (read_outstanding[i]) abort(read_outstanding[i]);
      foreach (axil_write_queue[i]) abort(axil_write_queue[i]);
      foreach (axil_read_queue[i]) abort(axil_read_queue[i]);
      write_outstanding.delete();
      read_outstanding.delete();
      axil_write_queue.delete();
      axil_read_queue.delete();
      reset_accepts = 0;
    end else begin
      if (rst_n) reset_accepts = 0;

      // Write channels
      if (awvalid && awready) aw_done = 1;
      if (wvalid && wready) w_done = 1;
      if (write_current != null && aw_done && w_done) begin
        accepted(write_current);
        write_outstanding.push_back(write_current);
        write_current = null;
      end
      if (bvalid && bready) begin
        if (write_outstanding.size() == 0) begin
          fail($sformatf("AXI4-Lite B response %0d with no write outstanding", bresp));
        end else begin
          answered(write_outstanding.pop_front(), bresp, '0);
        end
      end
      if (write_outstanding.size() > 0 && cycle > write_outstanding[0].accept_cycle + RESPONSE_LIMIT) begin
        fail($sformatf("AXI4-Lite write to 0x%03h never answered", write_outstanding[0].address));
        abort(write_outstanding.pop_front());
      end
      if (write_current == null && axil_write_queue.size() > 0) begin
        write_current = axil_write_queue.pop_front();
        aw_done = 0;
        w_done = 0;
        aw_wait = write_current.aw_delay;
        w_wait = write_current.w_delay;
      end
      if (write_current != null && !aw_done && aw_wait == 0) begin
        awvalid <= 1'b1;
        awaddr <= write_current.address;
      end else begin
        awvalid <= 1'b0;
        if (aw_wait > 0) aw_wait--;
      end
      if (write_current != null && !w_done && w_wait == 0) begin
        wvalid <= 1'b1;
        wdata <= write_current.data;
        wstrb <= write_current.strobe;
      end else begin
        wvalid <= 1'b0;
        if (w_wait > 0) w_wait--;
      end
      bready <= rng.pct() < axil_bready_pct;

      // Read channels
      if (arvalid && arready) begin
        accepted(read_current);
        read_outstanding.push_back(read_current);
        read_current = null;
      end
      if (rvalid && rready) begin
        if (read_outstanding.size() == 0) begin
          fail($sformatf("AXI4-Lite R response %0d with no read outstanding", rresp));
        end else begin
          answered(read_outstanding.pop_front(), rresp, rdata);
        end
      end
      if (read_outstanding.size() > 0 && cycle > read_outstanding[0].accept_cycle + RESPONSE_LIMIT) begin
        fail($sformatf("AXI4-Lite read of 0x%03h never answered", read_outstanding[0].address));
        abort(read_outstanding.pop_front());
      end
      if (read_current == null && axil_read_queue.size() > 0) begin
        read_current = axil_read_queue.pop_front();
        read_wait = read_current.aw_delay;
      end
      if (read_current != null && read_wait == 0) begin
        arvalid <= 1'b1;
        araddr <= read_current.address;
      end else begin
        arvalid <= 1'b0;
        if (read_wait > 0) read_wait--;
      end
      rready <= rng.pct() < axil_rready_pct;
    end
  end

endmodule
