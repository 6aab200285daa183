// Capture staging: 32 packet slots of eight pair words in four 256x128 macros.
// Beats are paired into 512-bit words that are written in even cycles, and pairs are
// read in odd cycles into a holding register that gives them out as two W beats.
// A spill register covers a pair that completes in an odd cycle, and a credit count
// keeps a read from being issued unless its pair is sure to find room on landing.
// The wide data registers load through clock gates instead of enable muxes.
module cap_staging (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [8:0]   beat_addr,
  input  logic [255:0] beat_data,

  input  logic         read_request,
  input  logic [7:0]   read_addr,
  input  logic         read_last,
  output logic         read_accept,

  output logic         w_valid,
  input  logic         w_ready,
  output logic [255:0] w_data,
  output logic         w_last
);

  // Even cycles write, odd cycles read
  logic phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // Beat register beside the array
  logic         stage_valid;
  logic [8:0]   stage_addr;
  logic [255:0] stage_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_addr <= beat_addr;
    stage_data <= beat_data;
  end

  // Pairing and spill registers
  logic         spill_valid;
  logic [7:0]   spill_addr;
  logic [255:0] spill_data;
  logic [255:0] pair_low;
  logic         pair_done;

  assign pair_done = stage_valid && stage_addr[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      spill_valid <= 1'b0;
    end else begin
      spill_valid <= pair_done && phase;
    end
  end

  logic pair_low_clk;
  logic spill_clk;

  clk_gate u_pair_low_gate (
    .clk         (clk),
    .enable      (stage_valid && !stage_addr[0]),
    .test_enable (scan_en),
    .gated_clk   (pair_low_clk)
  );

  clk_gate u_spill_gate (
    .clk         (clk),
    .enable      (pair_done && phase),
    .test_enable (scan_en),
    .gated_clk   (spill_clk)
  );

  always_ff @(posedge pair_low_clk) begin
    pair_low <= stage_data;
  end

  always_ff @(posedge spill_clk) begin
    spill_addr <= stage_addr[8:1];
    spill_data <= stage_data;
  end

  // Macro port
  logic         write_fire;
  logic         read_fire;
  logic [7:0]   write_addr;
  logic [255:0] write_high;
  logic         macro_enable;
  logic [7:0]   macro_addr;
  logic [511:0] macro_wdata;
  logic [511:0] macro_rdata;
  logic [1:0]   credit;
  logic         credit_ok;
  logic         beat_leave;

  assign write_fire = !phase && (spill_valid || pair_done);
  assign write_addr = spill_valid ? spill_addr : stage_addr[8:1];
  assign write_high = spill_valid ? spill_data : stage_data;

  // A beat leaving in this cycle frees its credit in time for a read now.
  assign credit_ok = credit[1] || (credit[0] && beat_leave);
  assign read_fire = phase && read_request && credit_ok;
  assign read_accept = read_fire;

  assign macro_enable = write_fire || read_fire;
  assign macro_addr = phase ? read_addr : write_addr;
  assign macro_wdata = {write_high, pair_low};

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_256x128 u_sram (
      .clk    (clk),
      .enable (macro_enable),
      .write  (!phase),
      .addr   (macro_addr),
      .wdata  (macro_wdata[bank*128 +: 128]),
      .rdata  (macro_rdata[bank*128 +: 128])
    );
  end

  // Read landing
  logic land;
  logic land_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      land <= 1'b0;
    end else begin
      land <= read_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (read_fire) begin
      land_last <= read_last;
    end
  end

  // Holding register and one extra beat
  // Three beats of room (the pair plus one) let a read go out while the previous
  // pair is still leaving, which keeps W at one beat per cycle.
  logic [511:0] hold_data;
  logic [1:0]   hold_count;
  logic         hold_last;
  logic [255:0] extra_data;
  logic         extra_valid;
  logic         extra_last;
  logic [1:0]   hold_left;
  logic         extra_load;

  assign w_valid = extra_valid || (hold_count != 2'd0);
  assign beat_leave = w_valid && w_ready;

  always_comb begin
    if (extra_valid) begin
      w_data = extra_data;
      w_last = extra_last;
    end else if (hold_count == 2'd2) begin
      w_data = hold_data[255:0];
      w_last = 1'b0;
    end else begin
      w_data = hold_data[511:256];
      w_last = hold_last && (hold_count == 2'd1);
    end
  end

  assign hold_left = hold_count - {1'b0, beat_leave && !extra_valid};
  assign extra_load = land && hold_left == 2'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_count <= 2'd0;
      extra_valid <= 1'b0;
      credit <= 2'd3;
    end else begin
      hold_count <= land ? 2'd2 : hold_left;
      extra_valid <= (extra_valid && !beat_leave) || extra_load;
      credit <= credit - {read_fire, 1'b0} + {1'b0, beat_leave};
    end
  end

  logic hold_clk;
  logic extra_clk;

  clk_gate u_hold_gate (
    .clk         (clk),
    .enable      (land),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  clk_gate u_extra_gate (
    .clk         (clk),
    .enable      (extra_load),
    .test_enable (scan_en),
    .gated_clk   (extra_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= macro_rdata;
    hold_last <= land_last;
  end

  always_ff @(posedge extra_clk) begin
    extra_data <= hold_data[511:256];
    extra_last <= hold_last;
  end

endmodule
