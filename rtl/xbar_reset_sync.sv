// Reset synchronizer

module xbar_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic rst_n_sync
);

  logic release_first;
  logic release_second;
  logic sync_first;
  logic sync_second;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_first <= 1'b0;
      release_second <= 1'b0;
    end else begin
      release_first <= 1'b1;
      release_second <= release_first;
    end
  end

  // Delay the released reset by two more edges
  // These flops have no reset pin, so this copy asserts on an edge too. It follows the copy above,
  // so it never misses a reset that the copy above has seen, and it releases two edges after it.
  always_ff @(posedge clk) begin
    sync_first <= release_second;
    sync_second <= sync_first;
  end

  // Bypass both copies in test mode
  assign rst_n_out = test_mode ? rst_n_in : release_second;
  assign rst_n_sync = test_mode ? rst_n_in : sync_second;

endmodule
