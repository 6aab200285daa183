// Behavioural model of fakeram7_128x64: a write replaces the word, a read returns it on the next edge
module fakeram7_128x64 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [6:0]   addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] mem [0:127];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
