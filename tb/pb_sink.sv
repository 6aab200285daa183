// Playback stream sink with ready gaps
module pb_sink (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tvalid,
  output logic         tready,
  input  logic [255:0] tdata,
  input  logic [63:0]  tuser,
  input  logic [3:0]   tid,
  input  logic         tlast
);
  import rpe_ref_pkg::*;
  import rpe_tb_pkg::*;

  random_stream rng;
  initial rng = new("playback");

  always @(posedge clk) begin
    if (!rst_n) begin
      tready <= 1'b0;
    end else begin
      if (tvalid && tready) begin
        scoreboard.playback_beat(int'(tid), tdata, tuser, tlast);
        if (int'(tid) < streams) pb_beats[tid]++;
        pb_beats_total++;
      end
      if (window_on && tready && !tvalid) window_gaps++;
      tready <= rng.pct() < pb_ready_pct;
    end
  end

endmodule
