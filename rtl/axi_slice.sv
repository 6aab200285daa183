// Register slice for one valid/ready channel, full throughput, registered ready
module axi_slice #(
  parameter int WIDTH = 32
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

  // Main and skid registers
  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             ready_reg;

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

  // Handshake outputs closed at once while a domain behind the slice is in reset
  assign s_ready = ready_reg && !hold;
  assign m_valid = main_valid && !hold;
  assign m_data = main_data;

endmodule
