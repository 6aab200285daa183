// Pointers and head deadline of one descriptor queue, on its own gated clock
module deadline_queue #(
  parameter int DEPTH = 16
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic                     push,
  input  logic                     pop,
  input  logic                     load,
  input  logic [31:0]              next_deadline,
  output logic                     head_valid,
  output logic [31:0]              head_deadline,
  output logic [$clog2(DEPTH)-1:0] head_pointer,
  output logic [$clog2(DEPTH)-1:0] tail_pointer,
  output logic                     full,
  output logic                     more
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS:0] count;
  logic                  empty;
  logic                  head_load;
  logic                  gated_clk;
  logic                  head_clk;

  assign empty = count == '0;
  assign full = count == (POINTER_BITS + 1)'(DEPTH);
  assign more = count > (POINTER_BITS + 1)'(1);
  assign head_load = load || (push && empty);

  clk_gate u_clk_gate (
    .clk         (clk),
    .enable      (push || pop || load || reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Pointers and count
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      head_pointer <= '0;
      tail_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail_pointer <= tail_pointer + 1'b1;
      end
      if (pop) begin
        head_pointer <= head_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // Head deadline
  // A push into an empty queue becomes the head at once. Any later head is
  // loaded from the queue memory after the pop that exposes it. The deadline is
  // pure data on its own gate, so it needs neither reset nor hold multiplexer.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (pop) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end
  end

  clk_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_deadline <= next_deadline;
  end

endmodule
