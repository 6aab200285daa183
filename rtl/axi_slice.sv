// Register slice for one valid/ready channel, full throughput, registered ready
module axi_slice #(
  parameter int WIDTH = 32,
  parameter bit SINK_ALWAYS_READY = 1'b0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             hold,
  input  logic             s_valid,
  output logic             s_ready,
  input  logic [WIDTH-1:0] s_data,
  output logic             m_valid,
  input  logic             m_ready,
  output logic [WIDTH-1:0] m_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             ready_reg;

  generate
    if (SINK_ALWAYS_READY) begin : g_stage
      // Plain register stage
      // The receiver takes a beat in every cycle out of reset, so no skid
      // register is needed and a beat never waits in the slice.
      always_ff @(posedge clk) begin
        if (reset) begin
          main_valid <= 1'b0;
          ready_reg <= 1'b0;
        end else begin
          main_valid <= s_valid && s_ready;
          ready_reg <= 1'b1;
        end
      end

      always_ff @(posedge clk) begin
        main_data <= s_data;
      end

`ifndef SYNTHESIS
      always @(posedge clk) begin
        if (!reset && m_valid && !m_ready) begin
          $error("axi_slice: receiver not ready for a beat of an always-ready channel");
        end
      end
`endif
    end else begin : g_skid
      // Skid register
      logic             skid_valid;
      logic [WIDTH-1:0] skid_data;

      logic s_fire;
      logic m_fire;
      logic main_load;

      assign s_fire = s_valid && s_ready;
      assign m_fire = m_valid && m_ready;
      assign main_load = m_fire || !main_valid;

      always_ff @(posedge clk) begin
        if (reset) begin
          main_valid <= 1'b0;
          skid_valid <= 1'b0;
          ready_reg <= 1'b0;
        end else if (main_load) begin
          main_valid <= skid_valid || s_fire;
          skid_valid <= 1'b0;
          ready_reg <= 1'b1;
        end else if (s_fire) begin
          skid_valid <= 1'b1;
          ready_reg <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (main_load) begin
          main_data <= skid_valid ? skid_data : s_data;
        end
        if (s_fire && !main_load) begin
          skid_data <= s_data;
        end
      end
    end
  endgenerate

  // Handshake outputs closed at once while a domain behind the slice is in reset
  assign s_ready = ready_reg && !hold;
  assign m_valid = main_valid && !hold;
  assign m_data = main_data;

endmodule
