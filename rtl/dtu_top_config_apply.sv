// ============================================================================
// dtu_top_config_apply.sv  -  core side of the configuration handshake
// ============================================================================
module dtu_top_config_apply
  import dtu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_core_n,
  input  logic                           bin_boundary,

  input  logic                           config_req,
  input  logic [DEPTH_BITS-1:0]          image_clear_depth,
  input  logic [9:0]                     image_pm_threshold,
  input  logic [2*REGIONS-1:0]           image_region_density,
  input  logic [ORIGIN_BITS*REGIONS-1:0] image_region_x,
  input  logic [ORIGIN_BITS*REGIONS-1:0] image_region_y,
  output logic                           config_ack,
  output logic                           need_config,

  output logic [DEPTH_BITS-1:0]          cfg_clear_depth,
  output logic [9:0]                     cfg_pm_threshold,
  output logic [2*REGIONS-1:0]           cfg_region_density,
  output logic [ORIGIN_BITS*REGIONS-1:0] cfg_region_x,
  output logic [ORIGIN_BITS*REGIONS-1:0] cfg_region_y,
  output logic                           cfg_valid,
  output logic                           cfg_pending
);

  logic req_sync;
  logic apply;

  // ---------------------------------------------------------------- request
  dtu_sync u_req_sync (
    .clk (clk),
    .d   (config_req),
    .q   (req_sync)
  );

  assign cfg_pending = rst_core_n & req_sync & !config_ack;
  assign apply       = cfg_pending & bin_boundary;

  // ---------------------------------------------------------------- acknowledge
  // During core reset the acknowledge follows the request and nothing is applied.
  // A transfer cut by the reset completes this way, and need_config asks for a new one.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      config_ack <= req_sync;
    end else begin
      config_ack <= apply | (config_ack & req_sync);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      need_config <= 1'b1;
      cfg_valid   <= 1'b0;
    end else if (apply) begin
      need_config <= 1'b0;
      cfg_valid   <= 1'b1;
    end
  end

  // ---------------------------------------------------------------- active configuration
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      cfg_clear_depth    <= '1;
      cfg_pm_threshold   <= '1;
      cfg_region_density <= '0;
      cfg_region_x       <= '0;
      cfg_region_y       <= '0;
    end else if (apply) begin
      cfg_clear_depth    <= image_clear_depth;
      cfg_pm_threshold   <= image_pm_threshold;
      cfg_region_density <= image_region_density;
      cfg_region_x       <= image_region_x;
      cfg_region_y       <= image_region_y;
    end
  end

endmodule
