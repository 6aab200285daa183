// Reset synchronizer: immediate assertion for port gating, synchronous copy for logic
module rst_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic reset_now,
  output logic reset_seen,
  output logic reset
);

  // Release stages
  logic [1:0] release_stage;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      release_stage <= 2'b11;
    end else begin
      release_stage <= {release_stage[0], 1'b0};
    end
  end

  // Port gating asserts at once and releases on the clock.
  assign reset_now = scan_mode ? !arst_n : release_stage[1];

  // Assertion stages
  // The logic reset is taken through two more flops so that its assertion is also
  // on a clock edge, which keeps a transfer between clocks from being half reset.
  logic [1:0] assert_stage;

  always_ff @(posedge clk) begin
    assert_stage <= {assert_stage[0], reset_now};
  end

  // reset_seen is the assertion one edge before reset: a flop that takes it at an edge has
  // surely seen an assertion that came before the edge before, however near that edge it fell.
  assign reset_seen = scan_mode ? !arst_n : assert_stage[0];
  assign reset = scan_mode ? !arst_n : assert_stage[1];

endmodule
