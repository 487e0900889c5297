// ============================================================================
// dtu_top_config_send.sv  -  AHB side of the configuration handshake
// ============================================================================
module dtu_top_config_send
  import dtu_pkg::*;
(
  input  logic                           hclk,
  input  logic                           hresetn,
  input  logic                           handshake_settled,
  input  logic                           core_in_reset,
  input  logic                           apply_write,

  input  logic [DEPTH_BITS-1:0]          clear_depth,
  input  logic [9:0]                     pm_threshold,
  input  logic [2*REGIONS-1:0]           region_density,
  input  logic [ORIGIN_BITS*REGIONS-1:0] region_x,
  input  logic [ORIGIN_BITS*REGIONS-1:0] region_y,

  input  logic                           config_ack,
  input  logic                           need_config,
  output logic                           config_req,
  output logic [DEPTH_BITS-1:0]          image_clear_depth,
  output logic [9:0]                     image_pm_threshold,
  output logic [2*REGIONS-1:0]           image_region_density,
  output logic [ORIGIN_BITS*REGIONS-1:0] image_region_x,
  output logic [ORIGIN_BITS*REGIONS-1:0] image_region_y,

  output logic                           transfer_busy,
  output logic                           apply_pending
);

  logic ack_sync;
  logic need_sync;
  logic transfer_start;

  // ---------------------------------------------------------------- core side, seen in hclk
  dtu_sync u_ack_sync (
    .clk (hclk),
    .d   (config_ack),
    .q   (ack_sync)
  );

  dtu_sync u_need_sync (
    .clk (hclk),
    .d   (need_config),
    .q   (need_sync)
  );

  // ---------------------------------------------------------------- request
  // A transfer starts only with request and acknowledge both low. The core asks
  // for one after its reset, and that request waits until the reset is seen to end.
  assign transfer_busy  = config_req | ack_sync | !handshake_settled;
  assign transfer_start = !transfer_busy & (apply_write | apply_pending | (need_sync & !core_in_reset));

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      config_req    <= 1'b0;
      apply_pending <= 1'b0;
    end else begin
      config_req    <= transfer_start | (config_req & !ack_sync);
      apply_pending <= !transfer_start & (apply_pending | apply_write);
    end
  end

  // ---------------------------------------------------------------- transfer image
  // No reset, so an AHB reset leaves the image the core may still be reading untouched.
  always_ff @(posedge hclk) begin
    if (transfer_start) begin
      image_clear_depth    <= clear_depth;
      image_pm_threshold   <= pm_threshold;
      image_region_density <= region_density;
      image_region_x       <= region_x;
      image_region_y       <= region_y;
    end
  end

endmodule
