// Crossbar data path

module xbar_crossbar
  import xbar_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Switch registers of the inputs
  input  logic [PORT_COUNT-1:0][FLIT_WIDTH-1:0] switch_flit,
  input  logic [PORT_COUNT-1:0][1:0]            switch_vc,

  // Grant registers of the outputs
  input  logic [PORT_COUNT-1:0]                 grant_valid,
  input  logic [PORT_COUNT-1:0][PORT_COUNT-1:0] grant_select,

  // Crossbar output registers
  output logic [PORT_COUNT-1:0]                 cross_valid,
  output logic [PORT_COUNT-1:0][1:0]            cross_vc,
  output logic [PORT_COUNT-1:0][FLIT_WIDTH-1:0] cross_flit
);

  logic [PORT_COUNT-1:0][1:0]            select_vc;
  logic [PORT_COUNT-1:0][FLIT_WIDTH-1:0] select_flit;

  // Select the granted input for each output with its one-hot grant
  always_comb begin
    for (int output_index = 0; output_index < PORT_COUNT; output_index++) begin
      select_vc[output_index] = '0;
      select_flit[output_index] = '0;
      for (int input_index = 0; input_index < PORT_COUNT; input_index++) begin
        if (grant_select[output_index][input_index]) begin
          select_vc[output_index] = select_vc[output_index] | switch_vc[input_index];
          select_flit[output_index] = select_flit[output_index] | switch_flit[input_index];
        end
      end
    end
  end

  // Register the crossbar outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_valid <= '0;
      cross_vc <= '0;
      cross_flit <= '0;
    end else begin
      for (int output_index = 0; output_index < PORT_COUNT; output_index++) begin
        cross_valid[output_index] <= grant_valid[output_index];
        if (grant_valid[output_index]) begin
          cross_vc[output_index] <= select_vc[output_index];
          cross_flit[output_index] <= select_flit[output_index];
        end
      end
    end
  end

endmodule
