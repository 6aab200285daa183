// SSD model: takes NVMe descriptors, moves 4 KiB blocks through the DRAM model, completes out of order
module ssd_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [63:0]  cpl_data
);
  import rpe_ref_pkg::*;
  import rpe_tb_pkg::*;

  random_stream rng;
  initial rng = new("ssd");

  class ssd_job;
    nvme_command command;
    longint unsigned execute_at;
    longint unsigned complete_at;
    bit executed;
    bit held;
    logic [14:0] status;
  endclass

  class ssd_completion;
    ssd_job job;
    logic [63:0] data;
  endclass

  ssd_job jobs[$];
  ssd_completion completions[$];
  bit cid_outstanding[int];

  function automatic void execute(ssd_job job);
    nvme_command command;
    longint unsigned base;
    command = job.command;
    base = 64'(command.address >> 5);
    if (command.write) begin
      for (int i = 0; i < BLOCK_BEATS; i++) begin
        command.data[i] = dram_read(command.address + 40'(i * 32));
        ssd_mem[{9'd0, command.lba, 7'(i)}] = command.data[i];
      end
      scoreboard.write_executed(command);
    end else begin
      for (int i = 0; i < BLOCK_BEATS; i++) begin
        dram_mem[base + i] = ssd_read(command.lba, i);
      end
    end
    job.executed = 1;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      cmd_ready <= 1'b0;
      cpl_valid <= 1'b0;
      jobs.delete();
      completions.delete();
      cid_outstanding.delete();
      ssd_held_writes = 0;
      ssd_mem.delete();
      ssd_write_outstanding.delete();
      ssd_read_outstanding.delete();
      ssd_slot_filled.delete();
    end else begin

      // Command intake
      if (cmd_valid && cmd_ready) begin
        ssd_job job;
        nvme_command command;
        longint unsigned key;
        int cid;
        command = new;
        command.descriptor = cmd_data;
        scoreboard.command_seen(command);
        if (trace) $display("%0d nvme %s cid %04h lba %012h addr %010h", cycle, command.write ? "write" : "read",
                            command.cid, command.lba, command.address);
        ssd_commands++;
        cid = int'(cmd_data[23:8]);
        key = slot_key(command.address);
        if (cid_outstanding.exists(cid)) begin
          fail($sformatf("NVMe command ID %04h issued again while outstanding", cid));
        end
        cid_outstanding[cid] = 1;
        job = new;
        job.command = command;
        job.execute_at = cycle + longint'(rng.range(ssd_exec_min, ssd_exec_max));
        job.status = '0;
        if (command.write) begin
          if (dram_pending_slot.exists(key) && dram_pending_slot[key] > 0) begin
            fail($sformatf("NVMe write of 0x%010h issued before the B responses of that ring slot", command.address));
          end
          if (ssd_write_outstanding.exists(key)) ssd_write_outstanding[key]++;
          else ssd_write_outstanding[key] = 1;
          if (ssd_write_status_errors > 0) begin
            job.status = 15'h0002;
            ssd_write_status_errors--;
          end
          if (command.stream == ssd_hold_write_stream) begin
            job.held = 1;
            ssd_held_writes++;
          end
        end else begin
          if (ssd_read_outstanding.exists(key)) ssd_read_outstanding[key]++;
          else ssd_read_outstanding[key] = 1;
          if (ssd_slot_filled.exists(key)) ssd_slot_filled.delete(key);
          for (int i = 0; i < BLOCK_BEATS / 4; i++) dram_copied.delete(64'(command.address >> 7) + i);
          if (ssd_read_status_errors > 0) begin
            job.status = 15'h0004;
            ssd_read_status_errors--;
          end
          if (command.stream == ssd_hold_stream) begin
            job.execute_at = 64'hFFFF_FFFF_0000_0000;
            ssd_held_reads++;
          end
          if (ssd_delay_old_reads && command.old_epoch) begin
            job.execute_at += longint'(ssd_old_read_delay);
            ssd_old_reads_delayed++;
          end
        end
        job.complete_at = job.execute_at + longint'(rng.range(ssd_cpl_min, ssd_cpl_max));
        jobs.push_back(job);
      end

      // Old reads still queued when their stream seeks are held back so that they
      // land after the new position's reads have started.
      if (ssd_delay_request >= 0) begin
        foreach (jobs[i]) begin
          if (!jobs[i].command.write && !jobs[i].executed && jobs[i].command.stream == ssd_delay_request) begin
            if (jobs[i].execute_at > cycle + longint'(ssd_old_read_delay)) begin
              jobs[i].execute_at = cycle + longint'(ssd_old_read_delay);
            end else begin
              jobs[i].execute_at += longint'(ssd_old_read_delay);
            end
            jobs[i].complete_at = jobs[i].execute_at + longint'(rng.range(ssd_cpl_min, ssd_cpl_max));
            ssd_old_reads_delayed++;
          end
        end
        ssd_delay_request = -1;
      end

      // Data movement and completion
      for (int i = 0; i < jobs.size(); i++) begin
        if (!jobs[i].executed && jobs[i].execute_at <= cycle) execute(jobs[i]);
      end
      for (int i = 0; i < jobs.size(); i++) begin
        if (jobs[i].executed && (jobs[i].held ? (ssd_write_release != 0 && ssd_write_release <= cycle)
                                              : jobs[i].complete_at <= cycle)) begin
          ssd_completion completion;
          if (jobs[i].held) ssd_held_writes--;
          completion = new;
          completion.job = jobs[i];
          completion.data = {rng.next(), jobs[i].status, 1'(rng.next()), jobs[i].command.cid};
          completions.push_back(completion);
          jobs.delete(i);
          i--;
        end
      end
      while (ssd_spurious.size() > 0) begin
        ssd_completion completion;
        completion = new;
        completion.job = null;
        completion.data = ssd_spurious.pop_front();
        completions.push_back(completion);
      end

      if (cpl_valid && cpl_ready) begin
        ssd_completion completion;
        completion = completions.pop_front();
        if (completion.job != null) begin
          nvme_command command;
          longint unsigned key;
          command = completion.job.command;
          key = slot_key(command.address);
          cid_outstanding.delete(int'(command.cid));
          if (command.write) begin
            ssd_write_outstanding[key]--;
          end else begin
            ssd_read_outstanding[key]--;
            if (ssd_read_outstanding[key] == 0) ssd_slot_filled[key] = 1;
          end
          scoreboard.command_completed(command);
          if (trace) $display("%0d cpl cid %04h", cycle, command.cid);
        end
      end
      if (!cpl_valid || cpl_ready) begin
        if (completions.size() > 0) begin
          cpl_valid <= 1'b1;
          cpl_data <= completions[0].data;
        end else begin
          cpl_valid <= 1'b0;
        end
      end

      cmd_ready <= (cycle >= ssd_holdoff_until) && rng.pct() < ssd_cmd_ready_pct;
    end
  end

endmodule
