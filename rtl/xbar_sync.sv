// Two-flop synchronizer

module xbar_sync #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n_sync,
  input  logic d,
  output logic q
);

  logic first_stage;
  logic second_stage;

  // Sample the input twice
  // These flops have no reset, and the output takes the reset value from the synchronized copy of the reset.
  // The view feeds registers that cross to the other domain, so it must not change at a reset's assertion.
  always_ff @(posedge clk) begin
    first_stage <= d;
    second_stage <= first_stage;
  end

  assign q = rst_n_sync ? second_stage : RESET_VALUE;

endmodule
