// ============================================================================
// dtu_top_status_counter.sv  -  wrapping event counter with a registered carry
// ============================================================================
module dtu_top_status_counter #(
  parameter int WIDTH    = 32,
  parameter int LOW_BITS = 16
) (
  input  logic             clk,
  input  logic             rst_core_n,
  input  logic [2:0]       step,
  output logic [WIDTH-1:0] count,
  output logic             carry_pending
);

  logic [LOW_BITS:0] low_sum;

  assign low_sum = {1'b0, count[LOW_BITS-1:0]} + {{(LOW_BITS-2){1'b0}}, step};

  // The carry into the upper part is registered to halve the adder, so the count
  // is exact only in a cycle with carry_pending low.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      count         <= '0;
      carry_pending <= 1'b0;
    end else begin
      count[LOW_BITS-1:0]     <= low_sum[LOW_BITS-1:0];
      count[WIDTH-1:LOW_BITS] <= count[WIDTH-1:LOW_BITS] + {{(WIDTH-LOW_BITS-1){1'b0}}, carry_pending};
      carry_pending           <= low_sum[LOW_BITS];
    end
  end

endmodule
