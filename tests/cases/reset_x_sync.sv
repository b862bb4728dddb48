// =============================================================================
// reset_x_sync.sv : synchronizer whose first stage never loads
// =============================================================================

// Stands in for rtl/hdec_sync.sv. Every synchronized reset then keeps its
// power-up X, which the four-state check must see at the control outputs.
module hdec_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage [STAGES];

  always_ff @(posedge clk) begin
    stage[0] <= stage[0];
    for (int i = 1; i < STAGES; i++) begin
      stage[i] <= stage[i-1];
    end
  end

  assign q = stage[STAGES-1];

endmodule
