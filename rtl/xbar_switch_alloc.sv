// Crossbar switch allocator

module xbar_switch_alloc
  import xbar_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Requests from the input heads
  input  logic [PORT_COUNT-1:0][PORT_COUNT-1:0] request,
  input  logic [PORT_COUNT-1:0][VC_COUNT-1:0]   request_vc,
  input  logic [PORT_COUNT-1:0]                 request_tail,
  input  logic [PORT_COUNT-1:0]                 request_marker,

  // Grants back to the input heads, indexed by input
  output logic [PORT_COUNT-1:0][PORT_COUNT-1:0] input_grant,

  // Winner of each output in the grant cycle
  output logic [PORT_COUNT-1:0][VC_COUNT-1:0]   take_vc,
  output logic [PORT_COUNT-1:0]                 take_tail,

  // Grant registers, indexed by output
  output logic [PORT_COUNT-1:0]                 grant_valid,
  output logic [PORT_COUNT-1:0][PORT_COUNT-1:0] grant_select,
  output logic [PORT_COUNT-1:0]                 grant_marker
);

  // Requests and grants indexed by output
  logic [PORT_COUNT-1:0][PORT_COUNT-1:0] output_request;
  logic [PORT_COUNT-1:0][PORT_COUNT-1:0] output_grant;
  logic [PORT_COUNT-1:0][PORT_COUNT-1:0] priority_mask;
  logic [PORT_COUNT-1:0][PORT_COUNT-1:0] priority_next;
  logic [PORT_COUNT-1:0]                 take_valid;
  logic [PORT_COUNT-1:0]                 take_marker;

  // Form the inclusive prefix OR in four levels
  function automatic logic [PORT_COUNT-1:0] prefix_or(input logic [PORT_COUNT-1:0] value);
    logic [PORT_COUNT-1:0] result;
    result = value;
    result = result | (result << 1);
    result = result | (result << 2);
    result = result | (result << 4);
    result = result | (result << 8);
    return result;
  endfunction

  // Turn requests around to the outputs
  always_comb begin
    for (int output_index = 0; output_index < PORT_COUNT; output_index++) begin
      for (int input_index = 0; input_index < PORT_COUNT; input_index++) begin
        output_request[output_index][input_index] = request[input_index][output_index];
        input_grant[input_index][output_index] = output_grant[output_index][input_index];
      end
    end
  end

  // Arbitrate each output by round robin
  // An input at or above the pointer loses only to a request between the pointer and itself. An input below
  // the pointer also loses to any request at or above the pointer, so the late any-masked term is one OR input.
  always_comb begin
    logic [PORT_COUNT-1:0] masked;
    logic [PORT_COUNT-1:0] masked_prefix;
    logic [PORT_COUNT-1:0] plain_prefix;
    logic [PORT_COUNT-1:0] blocked;
    for (int output_index = 0; output_index < PORT_COUNT; output_index++) begin
      masked = output_request[output_index] & priority_mask[output_index];
      masked_prefix = prefix_or(masked);
      plain_prefix = prefix_or(output_request[output_index]);
      for (int input_index = 0; input_index < PORT_COUNT; input_index++) begin
        if (input_index == 0) begin
          blocked[input_index] = !priority_mask[output_index][input_index] && masked_prefix[PORT_COUNT-1];
        end else if (priority_mask[output_index][input_index]) begin
          blocked[input_index] = masked_prefix[input_index-1];
        end else begin
          blocked[input_index] = masked_prefix[PORT_COUNT-1] || plain_prefix[input_index-1];
        end
      end
      output_grant[output_index] = output_request[output_index] & ~blocked;
      if (masked_prefix[PORT_COUNT-1]) begin
        priority_next[output_index] = masked_prefix << 1;
      end else begin
        priority_next[output_index] = plain_prefix << 1;
      end
      take_valid[output_index] = plain_prefix[PORT_COUNT-1];
    end
  end

  // Gather the winner of each output
  always_comb begin
    for (int output_index = 0; output_index < PORT_COUNT; output_index++) begin
      take_vc[output_index] = '0;
      take_tail[output_index] = 1'b0;
      take_marker[output_index] = 1'b0;
      for (int input_index = 0; input_index < PORT_COUNT; input_index++) begin
        if (output_grant[output_index][input_index]) begin
          take_vc[output_index] = take_vc[output_index] | request_vc[input_index];
          take_tail[output_index] = take_tail[output_index] | request_tail[input_index];
          take_marker[output_index] = take_marker[output_index] | request_marker[input_index];
        end
      end
    end
  end

  // Move each pointer past its winner
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else begin
      for (int output_index = 0; output_index < PORT_COUNT; output_index++) begin
        if (take_valid[output_index]) begin
          priority_mask[output_index] <= priority_next[output_index];
        end
      end
    end
  end

  // Register the one-hot grants for the crossbar
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid <= '0;
      grant_select <= '0;
      grant_marker <= '0;
    end else begin
      grant_valid <= take_valid;
      grant_select <= output_grant;
      grant_marker <= take_marker;
    end
  end

  // Check one grant per output
  for (genvar output_index = 0; output_index < PORT_COUNT; output_index++) begin : g_check
    round_robin : assert property (@(posedge clk) disable iff (!rst_n) output_grant[output_index] == (((output_request[output_index] & priority_mask[output_index]) != '0) ? ((output_request[output_index] & priority_mask[output_index]) & ~((output_request[output_index] & priority_mask[output_index]) - PORT_COUNT'(1))) : (output_request[output_index] & ~(output_request[output_index] - PORT_COUNT'(1)))));
    single_grant : assert property (@(posedge clk) disable iff (!rst_n) $onehot0(output_grant[output_index]));
    single_vc : assert property (@(posedge clk) disable iff (!rst_n) $onehot0(take_vc[output_index]));
  end

endmodule
