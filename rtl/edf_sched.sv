// Earliest-deadline scheduler for the NVMe command port.
// Each stream has a write and a read descriptor queue in two queue memories, and
// the head deadlines of all 2 x STREAMS queues sit in registers. A two-stage
// registered minimum tree names the earliest head, which is read from its queue
// memory, built into a 128-bit descriptor and sent on cmd_*. Completions are
// decoded from their command identifier and routed back to the packer or the
// read-ahead engine.
module edf_sched
  import rpe_pkg::*;
#(
  parameter int STREAMS = 6
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic [STREAMS-1:0][27:0] cap_ring_base,
  input  logic [STREAMS-1:0][27:0] pb_ring_base,
  input  logic [31:0]              rd_deadline,
  input  logic [31:0]              wr_deadline,
  input  logic                     wq_valid,
  output logic                     wq_ready,
  input  logic [3:0]               wq_stream,
  input  logic [3:0]               wq_slot,
  input  logic [47:0]              wq_lba,
  input  logic                     rq_valid,
  output logic                     rq_ready,
  input  logic [3:0]               rq_stream,
  input  logic [3:0]               rq_slot,
  input  logic [47:0]              rq_lba,
  output logic                     cmd_valid,
  input  logic                     cmd_ready,
  output logic [127:0]             cmd_data,
  input  logic                     cpl_valid,
  output logic                     cpl_ready,
  input  logic [63:0]              cpl_data,
  output logic                     wc_valid,
  output logic [3:0]               wc_stream,
  output logic [3:0]               wc_slot,
  output logic                     wc_error,
  output logic                     rc_valid,
  output logic [3:0]               rc_stream,
  output logic [3:0]               rc_slot,
  output logic                     rc_error,
  output logic [31:0]              bad_cid_count
);

  localparam int QUEUES = 2 * STREAMS;
  localparam int DEPTH = queue_entries(STREAMS);
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int STREAM_BITS = $clog2(QUEUE_WORDS) - POINTER_BITS;
  localparam int GROUPS = (QUEUES + 3) / 4;
  localparam int ENTRIES = GROUPS * 4;

  // Direction index 1 is write, 0 is read, as in the command identifier
  localparam int WRITE = 1;
  localparam int READ = 0;

  // Queue word: deadline [31:0], LBA [79:32], ring slot [83:80]
  localparam int WORD_BITS = 84;

  // Cycle counter and the deadline of a push in this cycle
  logic [31:0]      cycle_count;
  logic [1:0][31:0] due;

  always_ff @(posedge clk) begin
    if (reset) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 1'b1;
    end
  end

  assign due[WRITE] = cycle_count + wr_deadline;
  assign due[READ] = cycle_count + rd_deadline;

  // Push ports by direction
  logic [1:0]       push_valid;
  logic [1:0]       push_ready;
  logic [1:0]       push_fire;
  logic [1:0][3:0]  push_stream;
  logic [1:0][3:0]  push_slot;
  logic [1:0][47:0] push_lba;

  assign push_valid = {wq_valid, rq_valid};
  assign push_stream = {wq_stream, rq_stream};
  assign push_slot = {wq_slot, rq_slot};
  assign push_lba = {wq_lba, rq_lba};
  assign wq_ready = push_ready[WRITE];
  assign rq_ready = push_ready[READ];
  assign push_fire = push_valid & push_ready;

  // Per-queue state
  // Queue q is the write queue of stream q below STREAMS and the read queue of
  // stream q - STREAMS above.
  logic [QUEUES-1:0]                   queue_push;
  logic [QUEUES-1:0]                   queue_pop;
  logic [QUEUES-1:0]                   queue_load;
  logic [QUEUES-1:0]                   head_valid;
  logic [QUEUES-1:0][31:0]             head_deadline;
  logic [QUEUES-1:0][POINTER_BITS-1:0] head_pointer;
  logic [QUEUES-1:0][POINTER_BITS-1:0] tail_pointer;
  logic [QUEUES-1:0]                   queue_full;
  logic [QUEUES-1:0]                   queue_more;
  logic [QUEUES-1:0]                   queue_dir;
  logic [QUEUES-1:0][3:0]              queue_stream;

  logic                    issue_fire;
  logic                    pick_dir;
  logic [3:0]              pick_stream;
  logic                    issue_dir;
  logic [3:0]              issue_stream;
  logic [POINTER_BITS-1:0] issue_pointer;
  logic                    reload_needed;
  logic [3:0]              step;
  logic [WORD_BITS-1:0]    read_word;
  logic [1:0]              reload_load;
  logic [1:0][31:0]        next_deadline;

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    assign queue_dir[q] = (q < STREAMS) ? 1'b1 : 1'b0;
    assign queue_stream[q] = (q < STREAMS) ? 4'(q) : 4'(q - STREAMS);

    assign queue_push[q] = push_fire[queue_dir[q]] && push_stream[queue_dir[q]] == queue_stream[q];
    assign queue_pop[q] = issue_fire && pick_dir == queue_dir[q] && pick_stream == queue_stream[q];
    assign queue_load[q] = step[3] && reload_needed && issue_dir == queue_dir[q] && issue_stream == queue_stream[q];

    deadline_queue #(
      .DEPTH (DEPTH)
    ) u_queue (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .push          (queue_push[q]),
      .pop           (queue_pop[q]),
      .load          (queue_load[q]),
      .next_deadline (next_deadline[queue_dir[q]]),
      .head_valid    (head_valid[q]),
      .head_deadline (head_deadline[q]),
      .head_pointer  (head_pointer[q]),
      .tail_pointer  (tail_pointer[q]),
      .full          (queue_full[q]),
      .more          (queue_more[q])
    );
  end

  // Queue of each push
  logic [1:0]                   push_full;
  logic [1:0][POINTER_BITS-1:0] push_tail;

  always_comb begin
    push_full = '0;
    push_tail = '0;
    for (int q = 0; q < QUEUES; q++) begin
      if (push_stream[queue_dir[q]] == queue_stream[q]) begin
        push_full[queue_dir[q]] = queue_full[q];
        push_tail[queue_dir[q]] = tail_pointer[q];
      end
    end
  end

  // Minimum tree, stage 1: earliest head in each group of four queues
  // The popped queue's old head is still in both stages when it issues, and its
  // new head arrives four cycles later, so both stages are held invalid from the
  // issue until that load. An issue is therefore always the earliest of heads
  // that were all current.
  logic                        hold;
  logic [ENTRIES-1:0]          entry_valid;
  logic [ENTRIES-1:0][31:0]    entry_deadline;
  logic [ENTRIES-1:0]          entry_dir;
  logic [ENTRIES-1:0][3:0]     entry_stream;
  logic [GROUPS-1:0]           group_next_valid;
  logic [GROUPS-1:0][31:0]     group_next_deadline;
  logic [GROUPS-1:0]           group_next_dir;
  logic [GROUPS-1:0][3:0]      group_next_stream;
  logic [GROUPS-1:0]           group_valid;
  logic [GROUPS-1:0][31:0]     group_deadline;
  logic [GROUPS-1:0]           group_dir;
  logic [GROUPS-1:0][3:0]      group_stream;

  assign hold = issue_fire || (|step);

  always_comb begin
    entry_valid = '0;
    entry_deadline = '0;
    entry_dir = '0;
    entry_stream = '0;
    for (int q = 0; q < QUEUES; q++) begin
      entry_valid[q] = head_valid[q];
      entry_deadline[q] = head_deadline[q];
      entry_dir[q] = queue_dir[q];
      entry_stream[q] = queue_stream[q];
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [3:0]  winner;
    logic [31:0] best_deadline;
    logic        best_dir;
    logic [3:0]  best_stream;

    earliest_deadline #(
      .COUNT (4)
    ) u_group_earliest (
      .valid    (entry_valid[4*g +: 4]),
      .deadline (entry_deadline[4*g +: 4]),
      .winner   (winner)
    );

    always_comb begin
      best_deadline = '0;
      best_dir = 1'b0;
      best_stream = '0;
      for (int i = 0; i < 4; i++) begin
        if (winner[i]) begin
          best_deadline = best_deadline | entry_deadline[4*g + i];
          best_dir = best_dir | entry_dir[4*g + i];
          best_stream = best_stream | entry_stream[4*g + i];
        end
      end
    end

    assign group_next_valid[g] = |winner;
    assign group_next_deadline[g] = best_deadline;
    assign group_next_dir[g] = best_dir;
    assign group_next_stream[g] = best_stream;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      group_valid <= '0;
    end else begin
      group_valid <= hold ? '0 : group_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    group_deadline <= group_next_deadline;
    group_dir <= group_next_dir;
    group_stream <= group_next_stream;
  end

  // Minimum tree, stage 2: earliest group
  logic [GROUPS-1:0] final_winner;
  logic              pick_valid;
  logic              pick_next_dir;
  logic [3:0]        pick_next_stream;

  earliest_deadline #(
    .COUNT (GROUPS)
  ) u_final_earliest (
    .valid    (group_valid),
    .deadline (group_deadline),
    .winner   (final_winner)
  );

  always_comb begin
    pick_next_dir = 1'b0;
    pick_next_stream = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (final_winner[g]) begin
        pick_next_dir = pick_next_dir | group_dir[g];
        pick_next_stream = pick_next_stream | group_stream[g];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= !hold && (|final_winner);
    end
  end

  always_ff @(posedge clk) begin
    pick_dir <= pick_next_dir;
    pick_stream <= pick_next_stream;
  end

  // Issue
  // An issue gives way to a push into the same queue memory, which keeps each
  // memory to one access per cycle.
  logic [POINTER_BITS-1:0] pick_pointer;
  logic                    pick_more;

  assign issue_fire = pick_valid && !cmd_valid && !push_fire[pick_dir];

  always_comb begin
    pick_pointer = '0;
    pick_more = 1'b0;
    for (int q = 0; q < QUEUES; q++) begin
      if (pick_dir == queue_dir[q] && pick_stream == queue_stream[q]) begin
        pick_pointer = head_pointer[q];
        pick_more = queue_more[q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      step <= '0;
    end else begin
      step <= {step[2:0], issue_fire};
    end
  end

  always_ff @(posedge clk) begin
    if (issue_fire) begin
      issue_dir <= pick_dir;
      issue_stream <= pick_stream;
      issue_pointer <= pick_pointer;
      reload_needed <= pick_more;
    end
  end

  // Queue memory schedule
  // Cycle 0 plans the read of the issued word, cycle 1 the read of the new head,
  // and cycle 4 loads the new head. A push into the reloading direction is refused
  // in cycles 1 and 4, so that the memory and the direction's head bus are free.
  logic [1:0]                   reload_plan;
  logic [1:0]                   issue_plan;
  logic [1:0]                   memory_enable;
  logic [1:0]                   memory_write;
  logic [1:0][6:0]              memory_addr;
  logic [1:0][127:0]            memory_wdata;
  logic [1:0][127:0]            memory_rdata;

  for (genvar d = 0; d < 2; d++) begin : g_schedule
    assign reload_plan[d] = step[0] && reload_needed && issue_dir == 1'(d);
    assign reload_load[d] = step[3] && reload_needed && issue_dir == 1'(d);
    assign issue_plan[d] = issue_fire && pick_dir == 1'(d);
    assign push_ready[d] = !push_full[d] && !reload_plan[d] && !reload_load[d];
    assign next_deadline[d] = reload_load[d] ? read_word[31:0] : due[d];

    always_ff @(posedge clk) begin
      if (reset) begin
        memory_enable[d] <= 1'b0;
        memory_write[d] <= 1'b0;
      end else begin
        memory_enable[d] <= reload_plan[d] || push_fire[d] || issue_plan[d];
        memory_write[d] <= push_fire[d];
      end
    end

    always_ff @(posedge clk) begin
      if (reload_plan[d]) begin
        memory_addr[d] <= {issue_stream[STREAM_BITS-1:0], issue_pointer + 1'b1};
      end else if (push_fire[d]) begin
        memory_addr[d] <= {push_stream[d][STREAM_BITS-1:0], push_tail[d]};
      end else begin
        memory_addr[d] <= {pick_stream[STREAM_BITS-1:0], pick_pointer};
      end
    end

    // The word is taken every cycle and written only in the cycle after a push
    always_ff @(posedge clk) begin
      memory_wdata[d] <= {(128 - WORD_BITS)'(0), push_slot[d], push_lba[d], due[d]};
    end
  end

  // Queue memories, two macros per direction
  sram_128x64 u_write_queue_low (
    .clk    (clk),
    .enable (memory_enable[WRITE]),
    .write  (memory_write[WRITE]),
    .addr   (memory_addr[WRITE]),
    .wdata  (memory_wdata[WRITE][63:0]),
    .rdata  (memory_rdata[WRITE][63:0])
  );

  sram_128x64 u_write_queue_high (
    .clk    (clk),
    .enable (memory_enable[WRITE]),
    .write  (memory_write[WRITE]),
    .addr   (memory_addr[WRITE]),
    .wdata  (memory_wdata[WRITE][127:64]),
    .rdata  (memory_rdata[WRITE][127:64])
  );

  sram_128x64 u_read_queue_low (
    .clk    (clk),
    .enable (memory_enable[READ]),
    .write  (memory_write[READ]),
    .addr   (memory_addr[READ]),
    .wdata  (memory_wdata[READ][63:0]),
    .rdata  (memory_rdata[READ][63:0])
  );

  sram_128x64 u_read_queue_high (
    .clk    (clk),
    .enable (memory_enable[READ]),
    .write  (memory_write[READ]),
    .addr   (memory_addr[READ]),
    .wdata  (memory_wdata[READ][127:64]),
    .rdata  (memory_rdata[READ][127:64])
  );

  // Read word: the issued entry in cycle 3, the new head in cycle 4
  // The macro output holds between reads, so the word needs no enable.
  always_ff @(posedge clk) begin
    read_word <= issue_dir ? memory_rdata[WRITE][WORD_BITS-1:0] : memory_rdata[READ][WORD_BITS-1:0];
  end

  // Ring base of the issued stream
  logic [27:0] issue_base;
  logic [27:0] issue_next_base;

  always_comb begin
    issue_next_base = '0;
    for (int s = 0; s < STREAMS; s++) begin
      if (issue_stream == 4'(s)) begin
        issue_next_base = issue_dir ? cap_ring_base[s] : pb_ring_base[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    issue_base <= issue_next_base;
  end

  // Descriptor
  logic [3:0]  word_slot;
  logic [47:0] word_lba;
  logic [15:0] command_id;
  logic [7:0]  opcode;

  assign word_slot = read_word[83:80];
  assign word_lba = read_word[79:32];
  assign command_id = {issue_dir, 3'b000, issue_stream, 4'b0000, word_slot};
  assign opcode = issue_dir ? NVME_OPCODE_WRITE : NVME_OPCODE_READ;

  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_valid <= 1'b0;
    end else if (step[2]) begin
      cmd_valid <= 1'b1;
    end else if (cmd_ready) begin
      cmd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (step[2]) begin
      cmd_data <= {8'h00, issue_base + 28'(word_slot), 12'h000, word_lba, 8'h00, command_id, opcode};
    end
  end

  // Completions
  logic [15:0] cpl_id;
  logic        cpl_id_good;

  assign cpl_ready = 1'b1;
  assign cpl_id = cpl_data[15:0];
  assign cpl_id_good = cpl_id[14:12] == 3'b000 && cpl_id[7:4] == 4'b0000 && cpl_id[11:8] < 4'(STREAMS);

  logic [3:0] completion_stream;
  logic [3:0] completion_slot;
  logic       completion_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      wc_valid <= 1'b0;
      rc_valid <= 1'b0;
    end else begin
      wc_valid <= cpl_valid && cpl_id_good && cpl_id[15];
      rc_valid <= cpl_valid && cpl_id_good && !cpl_id[15];
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_valid) begin
      completion_stream <= cpl_id[11:8];
      completion_slot <= cpl_id[3:0];
      completion_error <= cpl_data[31:17] != '0;
    end
  end

  assign wc_stream = completion_stream;
  assign wc_slot = completion_slot;
  assign wc_error = completion_error;
  assign rc_stream = completion_stream;
  assign rc_slot = completion_slot;
  assign rc_error = completion_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      bad_cid_count <= '0;
    end else if (cpl_valid && !cpl_id_good) begin
      bad_cid_count <= bad_cid_count + 1'b1;
    end
  end

endmodule
