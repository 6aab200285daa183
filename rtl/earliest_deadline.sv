// One-hot pick of the earliest valid deadline, ties to the lower index
module earliest_deadline #(
  parameter int COUNT = 4
) (
  input  logic [COUNT-1:0]       valid,
  input  logic [COUNT-1:0][31:0] deadline,
  output logic [COUNT-1:0]       winner
);

  // Every pair is compared at once so that a stage holds a single subtractor.
  // Deadlines wrap, so b is ahead of a when the signed difference b - a is
  // negative. A level pair goes to the lower index a.
  logic [COUNT-1:0][COUNT-1:0] beaten;

  for (genvar a = 0; a < COUNT; a++) begin : g_first
    assign beaten[a][a] = 1'b0;

    for (genvar b = a + 1; b < COUNT; b++) begin : g_second
      logic second_ahead;

      assign second_ahead = signed'(deadline[b] - deadline[a]) < 0;
      assign beaten[a][b] = valid[b] && second_ahead;
      assign beaten[b][a] = valid[a] && !second_ahead;
    end
  end

  for (genvar i = 0; i < COUNT; i++) begin : g_entry
    assign winner[i] = valid[i] && !(|beaten[i]);
  end

endmodule
