// Read-ahead buffer array of eight 256x128 macros in two groups of four, one 512-bit pair word per group address.
// Returning beats are registered beside the array and paired, and a complete pair is written on an even cycle. A beat
// that arrives while a complete pair waits for its even cycle goes to the spill register. Pair reads take the odd
// cycles, with the macros reading in the accept cycle and one 2:1 group mux in front of the holding register.
module ra_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic [255:0] r_data,
  input  logic         bw_valid,
  input  logic [9:0]   bw_addr,
  input  logic         br_valid,
  output logic         br_ready,
  input  logic [8:0]   br_addr,
  output logic         br_data_valid,
  output logic [511:0] br_data
);

  // Write and read phase
  logic odd_phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      odd_phase <= 1'b0;
    end else begin
      odd_phase <= !odd_phase;
    end
  end

  assign br_ready = odd_phase;

  // Beat register beside the array
  // It loads every cycle without an enable, so the long wire from the R slice
  // ends in a plain flop. bw_valid and bw_addr qualify it in the same cycle.
  logic [255:0] beat_data;

  always_ff @(posedge clk) begin
    beat_data <= r_data;
  end

  // Pairing and spill control
  logic         low_valid;
  logic         pair_full;
  logic         spill_valid;
  logic [255:0] pair_low;
  logic [255:0] pair_high;
  logic [8:0]   pair_addr;
  logic [255:0] spill_data;
  logic [8:0]   spill_addr;

  logic incoming_low;
  logic incoming_high;
  logic write_now;
  logic low_from_spill;
  logic low_from_beat;
  logic high_from_beat;
  logic beat_to_spill;

  assign incoming_low = bw_valid && !bw_addr[0];
  assign incoming_high = bw_valid && bw_addr[0];
  assign write_now = pair_full && !odd_phase;

  // The spill register is only ever full in an even cycle, when its pair is written.
  assign low_from_spill = spill_valid;
  assign low_from_beat = !spill_valid && incoming_low && (!pair_full || write_now);
  assign beat_to_spill = !spill_valid && incoming_low && pair_full && !write_now;
  assign high_from_beat = incoming_high && low_valid && (!pair_full || spill_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      low_valid <= 1'b0;
      pair_full <= 1'b0;
      spill_valid <= 1'b0;
    end else begin
      if (low_from_spill || low_from_beat) begin
        low_valid <= 1'b1;
      end else if (write_now) begin
        low_valid <= 1'b0;
      end

      if (high_from_beat) begin
        pair_full <= 1'b1;
      end else if (write_now) begin
        pair_full <= 1'b0;
      end

      if (beat_to_spill) begin
        spill_valid <= 1'b1;
      end else begin
        spill_valid <= 1'b0;
      end
    end
  end

  // Pair and spill data
  always_ff @(posedge clk) begin
    if (low_from_spill) begin
      pair_low <= spill_data;
      pair_addr <= spill_addr;
    end else if (low_from_beat) begin
      pair_low <= beat_data;
      pair_addr <= bw_addr[9:1];
    end

    if (high_from_beat) begin
      pair_high <= beat_data;
    end

    if (beat_to_spill) begin
      spill_data <= beat_data;
      spill_addr <= bw_addr[9:1];
    end
  end

  // Macro controls
  // Read addresses come from the playback register and write addresses from
  // the pairing register, so each macro pin sees one 2:1 mux on the phase.
  logic       read_accept;
  logic [7:0] macro_addr;
  logic [1:0] group_enable;
  logic       macro_write;

  assign read_accept = br_valid && odd_phase;
  assign macro_addr = odd_phase ? br_addr[7:0] : pair_addr[7:0];
  assign macro_write = !odd_phase;

  always_comb begin
    for (int group = 0; group < 2; group++) begin
      if (odd_phase) begin
        group_enable[group] = br_valid && (br_addr[8] == group[0]);
      end else begin
        group_enable[group] = pair_full && (pair_addr[8] == group[0]);
      end
    end
  end

  // Macro array
  logic [511:0] pair_word;
  logic [1:0][511:0] group_data;

  assign pair_word = {pair_high, pair_low};

  for (genvar group = 0; group < 2; group++) begin : g_group
    for (genvar column = 0; column < 4; column++) begin : g_column
      sram_256x128 u_sram (
        .clk   (clk),
        .enable(group_enable[group]),
        .write (macro_write),
        .addr  (macro_addr),
        .wdata (pair_word[column*128 +: 128]),
        .rdata (group_data[group][column*128 +: 128])
      );
    end
  end

  // Read tracking
  logic read_pending;
  logic read_group;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      read_group <= 1'b0;
      br_data_valid <= 1'b0;
    end else begin
      read_pending <= read_accept;
      if (read_accept) begin
        read_group <= br_addr[8];
      end
      br_data_valid <= read_pending;
    end
  end

  // Bank mux and holding register
  // The holding register loads in every cycle so that the only logic between
  // the macro outputs and its D pins is the group mux. Its contents are the
  // pair read two cycles earlier while br_data_valid is high.
  always_ff @(posedge clk) begin
    br_data <= read_group ? group_data[1] : group_data[0];
  end

endmodule
