// ============================================================================
// dtu_sync.sv  -  two-flop synchronizer, one per bit
// ============================================================================
module dtu_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // No reset, so the synchronized value keeps following its source during a reset.
  logic [WIDTH-1:0] first_stage;

  always_ff @(posedge clk) begin
    first_stage <= d;
    q           <= first_stage;
  end

endmodule
