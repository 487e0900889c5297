// ============================================================================
// dtu_reset_sync.sv  -  reset synchronizer, asynchronous assert
// ============================================================================
module dtu_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first_stage_n;
  logic second_stage_n;

  // These two flops keep their asynchronous clear and stay off the scan chains.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      first_stage_n  <= 1'b0;
      second_stage_n <= 1'b0;
    end else begin
      first_stage_n  <= 1'b1;
      second_stage_n <= first_stage_n;
    end
  end

  // Test mode hands the reset to the pin, so capture cycles can control it.
  assign rst_sync_n = test_mode ? rst_async_n : second_stage_n;

endmodule
