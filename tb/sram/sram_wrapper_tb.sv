// Two writes to one address of each SRAM wrapper, then a read of the second
`timescale 1ns / 1ps
module sram_wrapper_tb;

  logic clk = 1'b0;
  always #0.625 clk = !clk;

  logic         enable_wide;
  logic         write_wide;
  logic [7:0]   addr_wide;
  logic [127:0] wdata_wide;
  logic [127:0] rdata_wide;
  logic         enable_index;
  logic         write_index;
  logic [7:0]   addr_index;
  logic [63:0]  wdata_index;
  logic [63:0]  rdata_index;
  logic         enable_queue;
  logic         write_queue;
  logic [6:0]   addr_queue;
  logic [63:0]  wdata_queue;
  logic [63:0]  rdata_queue;

  sram_256x128 u_wide (
    .clk (clk), .enable (enable_wide), .write (write_wide), .addr (addr_wide), .wdata (wdata_wide), .rdata (rdata_wide));
  sram_256x64 u_index (
    .clk (clk), .enable (enable_index), .write (write_index), .addr (addr_index), .wdata (wdata_index), .rdata (rdata_index));
  sram_128x64 u_queue (
    .clk (clk), .enable (enable_queue), .write (write_queue), .addr (addr_queue), .wdata (wdata_queue), .rdata (rdata_queue));

  int failures = 0;
  int checks = 0;

  task automatic idle();
    enable_wide = 1'b0;
    write_wide = 1'b0;
    enable_index = 1'b0;
    write_index = 1'b0;
    enable_queue = 1'b0;
    write_queue = 1'b0;
  endtask

  task automatic access(bit write, int address, logic [127:0] data);
    enable_wide = 1'b1;
    write_wide = write;
    addr_wide = 8'(address);
    wdata_wide = data;
    enable_index = 1'b1;
    write_index = write;
    addr_index = 8'(address);
    wdata_index = data[63:0];
    enable_queue = 1'b1;
    write_queue = write;
    addr_queue = 7'(address);
    wdata_queue = data[63:0];
    @(posedge clk);
    #0.1;
    idle();
  endtask

  task automatic expect_word(string name, logic [127:0] value, logic [127:0] expected, int address);
    checks++;
    if (value !== expected) begin
      failures++;
      $display("sram_wrapper_tb: FAIL %s address %0d reads %h, expected %h", name, address, value, expected);
    end
  endtask

  // The second value clears bits that the first one set, so a write merged into
  // the old word reads back as neither value
  task automatic rewrite(int address, logic [127:0] first, logic [127:0] second);
    access(1'b1, address, first);
    access(1'b1, address, second);
    access(1'b0, address, '0);
    expect_word("sram_256x128", rdata_wide, second, address);
    expect_word("sram_256x64", {64'd0, rdata_index}, {64'd0, second[63:0]}, address);
    expect_word("sram_128x64", {64'd0, rdata_queue}, {64'd0, second[63:0]}, address);
  endtask

  initial begin
    idle();
    repeat (2) @(posedge clk);
    #0.1;
    rewrite(5, {4{32'h5555_5555}}, {4{32'hAAAA_AAAA}});
    rewrite(127, '1, {32'h0000_0001, 32'h8000_0000, 32'h0F0F_0F0F, 32'h1234_5678});
    rewrite(0, {4{32'h0F0F_F0F0}}, '0);
    if (failures != 0) $fatal(1, "sram_wrapper_tb: FAIL, %0d of %0d read-backs wrong", failures, checks);
    $display("sram_wrapper_tb: PASS, %0d read-backs", checks);
    $finish;
  end

endmodule
