// One-hot pick of the earliest valid deadline, ties to the lower index
module earliest_deadline #(
  parameter int COUNT = 4
) (
  input  logic [COUNT-1:0]       valid,
  input  logic [COUNT-1:0][31:0] deadline,
  output logic [COUNT-1:0]       winner
);

  // Every pair is compared at once so that a stage holds a single subtractor.
  // Deadlines wrap, so b is ahead of a when the signed difference b - a is negative.
  logic [COUNT-1:0][COUNT-1:0] ahead;
  logic [31:0] difference;

  always_comb begin
    ahead = '0;
    difference = '0;
    for (int a = 0; a < COUNT; a++) begin
      for (int b = a + 1; b < COUNT; b++) begin
        difference = deadline[b] - deadline[a];
        ahead[a][b] = difference[31];
      end
    end
  end

  // An entry wins when it is valid and no other valid entry is strictly ahead of it
  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      winner[i] = valid[i];
      for (int j = 0; j < COUNT; j++) begin
        if (j > i) begin
          winner[i] = winner[i] && !(valid[j] && ahead[i][j]);
        end else if (j < i) begin
          winner[i] = winner[i] && !(valid[j] && !ahead[j][i]);
        end
      end
    end
  end

endmodule
