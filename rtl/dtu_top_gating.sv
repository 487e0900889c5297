// ============================================================================
// dtu_top_gating.sv  -  clock gate with its enable flops
// ============================================================================
module dtu_top_gating (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic active,
  output logic gated_clk,
  output logic enable,
  output logic enable_prev
);

  logic active_prev;

  // The enable stays on one cycle past the last activity, to cover a busy
  // level that rises one edge after the partition took its input.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_prev <= 1'b1;
      enable      <= 1'b1;
      enable_prev <= 1'b1;
    end else begin
      active_prev <= active;
      enable      <= active | active_prev;
      enable_prev <= enable;
    end
  end

  dtu_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

endmodule
