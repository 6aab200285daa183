// Restoring division, one quotient bit per cycle, giving only the remainder
module serial_remainder (
  input  logic        clk,
  input  logic        reset,
  input  logic        load,
  input  logic        cancel,
  input  logic [31:0] dividend,
  input  logic [15:0] divisor,
  output logic        done,
  output logic [15:0] remainder
);

  logic        busy;
  logic [31:0] shift;
  logic [15:0] divisor_held;
  logic [5:0]  steps_left;

  // One restoring step
  logic [16:0] partial;
  logic        subtract;

  assign partial = {remainder, shift[31]};
  assign subtract = (partial >= {1'b0, divisor_held});

  always_ff @(posedge clk) begin
    if (reset || cancel) begin
      busy <= 1'b0;
      done <= 1'b0;
      steps_left <= '0;
    end else if (load) begin
      busy <= 1'b1;
      done <= 1'b0;
      steps_left <= 6'd32;
    end else if (busy) begin
      steps_left <= steps_left - 1'b1;
      if (steps_left == 6'd1) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end else begin
      done <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      shift <= dividend;
      divisor_held <= divisor;
      remainder <= '0;
    end else if (busy) begin
      shift <= {shift[30:0], 1'b0};
      if (subtract) begin
        remainder <= 16'(partial - {1'b0, divisor_held});
      end else begin
        remainder <= partial[15:0];
      end
    end
  end

endmodule
