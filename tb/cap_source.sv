// Capture stream source: queued packets first, then round-robin traffic over the enabled streams
module cap_source (
  input  logic         clk,
  input  logic         rst_n,
  output logic         tvalid,
  input  logic         tready,
  output logic [255:0] tdata,
  output logic [63:0]  tuser,
  output logic [3:0]   tid,
  output logic         tlast
);
  import rpe_ref_pkg::*;
  import rpe_tb_pkg::*;

  random_stream rng;
  initial rng = new("capture");

  cap_packet current;
  int beat;
  int next_stream;

  function automatic cap_packet next_packet();
    cap_packet packet;
    if (cap_queue.size() > 0) begin
      packet = cap_queue.pop_front();
    end else if (cap_auto_mask != 0) begin
      while (!cap_auto_mask[next_stream]) next_stream = (next_stream + 1) % streams;
      packet = new_packet(PACKET_GOOD, next_stream, cap_next_user[next_stream]);
      cap_next_user[next_stream] += 64'd16;
      next_stream = (next_stream + 1) % streams;
    end else begin
      return null;
    end
    packet.may_drop = cap_may_drop;
    return packet;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      tvalid <= 1'b0;
      current = null;
      beat = 0;
      cap_queue.delete();
      cap_busy_stream = -1;
    end else begin
      if (tvalid && tready) begin
        cap_beats_total++;
        beat++;
        if (beat == current.beats) begin
          scoreboard.packet_received(current);
          current = null;
          cap_busy_stream = -1;
        end
      end
      if (!tvalid || tready) begin
        if (current == null) begin
          current = next_packet();
          beat = 0;
          if (current != null) cap_busy_stream = current.stream;
        end
        if (current != null && rng.pct() >= cap_gap_pct) begin
          tvalid <= 1'b1;
          tdata <= beat_data(current.tags[beat]);
          tuser <= current.user + 64'(beat);
          tid <= 4'((current.change_beat >= 0 && beat >= current.change_beat) ? current.change_stream : current.stream);
          tlast <= (beat == current.last_beat);
        end else begin
          tvalid <= 1'b0;
        end
      end
    end
  end

endmodule
