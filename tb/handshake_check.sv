// Valid/ready channel rules: no handshake in reset, valid and payload held until ready
module handshake_check #(
  parameter int WIDTH = 1,
  parameter string NAME = "channel"
) (
  input logic             clk,
  input logic             in_reset,
  input logic             valid,
  input logic             ready,
  input logic [WIDTH-1:0] payload
);
  import rpe_ref_pkg::*;

  logic             waiting;
  logic [WIDTH-1:0] held_payload;
  logic             was_reset;

  always @(posedge clk) begin
    if (in_reset && valid && ready) fail($sformatf("%s handshake while its reset is asserted", NAME));
    if (!in_reset && !was_reset && waiting) begin
      if (!valid) fail($sformatf("%s valid dropped before ready", NAME));
      else if (payload !== held_payload) fail($sformatf("%s payload changed while waiting for ready", NAME));
    end
    waiting <= valid && !ready;
    held_payload <= payload;
    was_reset <= in_reset;
  end

endmodule
