// First-in first-out queue of small tags with a registered head
module burst_queue #(
  parameter int WIDTH = 4,
  parameter int DEPTH = 192
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int STORE = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE);

  // Storage behind the head register
  logic [WIDTH-1:0]        store [STORE];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   store_count;

  logic head_taken;
  logic store_empty;
  logic head_from_store;
  logic head_from_push;
  logic store_write;

  assign head_taken = pop && head_valid;
  assign store_empty = (store_count == '0);
  assign head_from_store = head_taken && !store_empty;
  assign head_from_push = push && (!head_valid || (head_taken && store_empty));
  assign store_write = push && !head_from_push;

  // Head register
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (head_from_store || head_from_push) begin
      head_valid <= 1'b1;
    end else if (head_taken) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_store) begin
      head_data <= store[read_pointer];
    end else if (head_from_push) begin
      head_data <= push_data;
    end
  end

  // Storage pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      store_count <= '0;
    end else begin
      if (store_write) begin
        write_pointer <= (write_pointer == POINTER_BITS'(STORE - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (head_from_store) begin
        read_pointer <= (read_pointer == POINTER_BITS'(STORE - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (store_write && !head_from_store) begin
        store_count <= store_count + 1'b1;
      end else if (head_from_store && !store_write) begin
        store_count <= store_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_write) begin
      store[write_pointer] <= push_data;
    end
  end

  // Entries held, head included
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else if (push && !head_taken) begin
      count <= count + 1'b1;
    end else if (head_taken && !push) begin
      count <= count - 1'b1;
    end
  end

endmodule
