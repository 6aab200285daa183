// Configuration word clocked only when written or in reset
module gated_register #(
  parameter int          WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] value
);

  logic gated_clk;

  clk_gate u_clk_gate (
    .clk         (clk),
    .enable      (write || reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // The gate is the write enable, so the word needs no hold multiplexer
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      value <= RESET_VALUE;
    end else begin
      value <= wdata;
    end
  end

endmodule
