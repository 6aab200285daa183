// AXI4-Lite slave on cfg_clk that passes one access at a time to the register file.
// The readies are registered and rise only once the whole access is presented, so
// a write takes AW and W at the same edge, and a write goes ahead of a read that
// arrives with it. The access then crosses to clk on a four-phase request and done
// handshake. This is safe without synchronizers because cfg_clk is clk divided by
// two with aligned rising edges, so every path between the two sides is timed.
// cfg_rst_n closes the port at once, so a cfg_rst_n that falls near an accepting
// edge can leave the state and the request registers with any mix of old and new
// values. An accepted access therefore waits two more edges before its request
// goes to clk, and goes only if the synchronized reset has not been seen by then,
// so clk acts only on a request that the cfg_clk reset can no longer withdraw.
module cfg_axil (
  input  logic        cfg_clk,
  input  logic        cfg_reset,
  input  logic        cfg_reset_now,
  input  logic        cfg_reset_seen,
  input  logic        clk_reset,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        req_valid,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  output logic        req_full_strobe,
  input  logic        req_done,
  input  logic [31:0] req_rdata,
  input  logic [1:0]  req_resp
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Each step changes one state bit, so a state flop that resolves alone at the
  // edge where cfg_rst_n falls leaves ACCEPT, SETTLE or IDLE, never CHECK.
  typedef enum logic [2:0] {
    IDLE    = 3'b000,
    ACCEPT  = 3'b001,
    SETTLE  = 3'b011,
    CHECK   = 3'b111,
    WAIT    = 3'b110,
    RESPOND = 3'b100
  } state_t;

  // Encoding as written, so that the state flops keep their RTL names
  (* fsm_encoding = "none" *) state_t state;

  logic aw_ready_reg;
  logic w_ready_reg;
  logic ar_ready_reg;
  logic b_valid_reg;
  logic r_valid_reg;
  logic [1:0] resp_reg;
  logic [31:0] rdata_reg;

  // Port handshakes, closed at once by the front end's own reset
  logic write_accept;
  logic read_accept;
  logic write_respond;
  logic read_respond;

  assign s_axil_awready = aw_ready_reg && !cfg_reset_now;
  assign s_axil_wready = w_ready_reg && !cfg_reset_now;
  assign s_axil_arready = ar_ready_reg && !cfg_reset_now;
  assign s_axil_bvalid = b_valid_reg && !cfg_reset_now;
  assign s_axil_rvalid = r_valid_reg && !cfg_reset_now;
  assign s_axil_bresp = resp_reg;
  assign s_axil_rresp = resp_reg;
  assign s_axil_rdata = rdata_reg;

  assign write_accept = s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready;
  assign read_accept = s_axil_arvalid && s_axil_arready;
  assign write_respond = s_axil_bvalid && s_axil_bready;
  assign read_respond = s_axil_rvalid && s_axil_rready;

  // Access choice
  logic write_presented;
  logic read_presented;

  assign write_presented = s_axil_awvalid && s_axil_wvalid;
  assign read_presented = s_axil_arvalid && !s_axil_awvalid && !s_axil_wvalid;

  // Access sequence
  // The port stays closed while the clk domain is in reset. An access whose
  // request is on the clk side when that reset is seen, including one accepted at
  // the edge where it is first seen, is answered SLVERR because its clk-side work
  // is lost. The clk reset lasts far longer than one cfg_clk cycle, so it is still
  // seen in the cycle after such an acceptance.
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      state <= IDLE;
      aw_ready_reg <= 1'b0;
      w_ready_reg <= 1'b0;
      ar_ready_reg <= 1'b0;
      req_valid <= 1'b0;
      b_valid_reg <= 1'b0;
      r_valid_reg <= 1'b0;
    end else begin
      aw_ready_reg <= 1'b0;
      w_ready_reg <= 1'b0;
      ar_ready_reg <= 1'b0;
      case (state)
        IDLE: begin
          if (!clk_reset && write_presented) begin
            state <= ACCEPT;
            aw_ready_reg <= 1'b1;
            w_ready_reg <= 1'b1;
          end else if (!clk_reset && read_presented) begin
            state <= ACCEPT;
            ar_ready_reg <= 1'b1;
          end
        end
        ACCEPT: begin
          state <= (write_accept || read_accept) ? SETTLE : IDLE;
        end
        // A cfg_rst_n that fell before the accepting edge is seen at the edge after it
        SETTLE: begin
          state <= CHECK;
        end
        // Otherwise the synchronous reset clears the state at the next edge
        CHECK: begin
          if (!cfg_reset_seen) begin
            state <= WAIT;
            req_valid <= 1'b1;
          end
        end
        WAIT: begin
          if (clk_reset || req_done) begin
            state <= RESPOND;
            req_valid <= 1'b0;
            b_valid_reg <= req_write;
            r_valid_reg <= !req_write;
          end
        end
        RESPOND: begin
          if (write_respond || read_respond) begin
            state <= IDLE;
            b_valid_reg <= 1'b0;
            r_valid_reg <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Request held for the clk side
  always_ff @(posedge cfg_clk) begin
    if (write_accept) begin
      req_write <= 1'b1;
      req_addr <= s_axil_awaddr;
      req_wdata <= s_axil_wdata;
      req_full_strobe <= s_axil_wstrb == 4'hF;
    end else if (read_accept) begin
      req_write <= 1'b0;
      req_addr <= s_axil_araddr;
      req_full_strobe <= 1'b1;
    end
  end

  // Response
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      resp_reg <= RESP_OKAY;
    end else if (state == WAIT && clk_reset) begin
      resp_reg <= RESP_SLVERR;
    end else if (state == WAIT && req_done) begin
      resp_reg <= req_resp;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (state == WAIT && clk_reset) begin
      rdata_reg <= '0;
    end else if (state == WAIT && req_done) begin
      rdata_reg <= req_rdata;
    end
  end

endmodule
