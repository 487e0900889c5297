// ============================================================================
// dtu_setup.sv  -  setup partition, primitives to broadcast planes
// ============================================================================
module dtu_setup
  import dtu_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             prim_valid,
  output logic                             prim_ready,
  input  logic [PRIM_BITS-1:0]             prim_data,

  output logic                             plane_valid,
  output logic [TAG_BITS-1:0]              plane_tag,
  output logic [PLANE_BITS-1:0]            plane_data,
  input  logic [TAG_BITS-1:0]              plane_retired0,
  input  logic [TAG_BITS-1:0]              plane_retired1,
  input  logic [TAG_BITS-1:0]              plane_retired2,
  input  logic [TAG_BITS-1:0]              plane_retired3,

  input  logic [2*REGIONS-1:0]             cfg_region_density,
  input  logic [ORIGIN_BITS*REGIONS-1:0]   cfg_region_x,
  input  logic [ORIGIN_BITS*REGIONS-1:0]   cfg_region_y,

  output logic                             busy,

  input  logic [3:0]                       scan_in,
  output logic [3:0]                       scan_out,
  input  logic                             scan_en,
  input  logic                             test_mode
);

  localparam int QUEUE_PLANES = 128;

  // ---------------------------------------------------------------- reset
  // The reset input arrives late in the cycle like every partition input, so it
  // is registered once here before it fans out to the flops of the partition.
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  logic                    occupied;
  logic                    plane_sent;

  logic [31:0]             active_a;
  logic [31:0]             active_b;
  logic [31:0]             active_c;
  logic                    region_valid;
  logic                    region_last;
  logic [1:0]              region_density;
  logic [ORIGIN_BITS-1:0]  region_x;
  logic [ORIGIN_BITS-1:0]  region_y;
  logic [2:0]              region_function;
  logic                    region_write;

  logic                    arrival_valid;
  logic [PLANE_BITS-1:0]   arrival_plane;

  // ---------------------------------------------------------------- primitive input and region expansion
  dtu_setup_expand #(
    .QUEUE_PLANES (QUEUE_PLANES)
  ) u_expand (
    .clk                (clk),
    .rst_n              (local_rst_n),
    .prim_valid         (prim_valid),
    .prim_ready         (prim_ready),
    .prim_data          (prim_data),
    .cfg_region_density (cfg_region_density),
    .cfg_region_x       (cfg_region_x),
    .cfg_region_y       (cfg_region_y),
    .plane_sent         (plane_sent),
    .occupied           (occupied),
    .active_a           (active_a),
    .active_b           (active_b),
    .active_c           (active_c),
    .region_valid       (region_valid),
    .region_last        (region_last),
    .region_density     (region_density),
    .region_x           (region_x),
    .region_y           (region_y),
    .region_function    (region_function),
    .region_write       (region_write)
  );

  // ---------------------------------------------------------------- plane conversion
  dtu_setup_convert u_convert (
    .clk             (clk),
    .rst_n           (local_rst_n),
    .active_a        (active_a),
    .active_b        (active_b),
    .active_c        (active_c),
    .region_valid    (region_valid),
    .region_last     (region_last),
    .region_density  (region_density),
    .region_x        (region_x),
    .region_y        (region_y),
    .region_function (region_function),
    .region_write    (region_write),
    .arrival_valid   (arrival_valid),
    .arrival_plane   (arrival_plane)
  );

  // ---------------------------------------------------------------- plane queue and broadcast
  dtu_setup_queue #(
    .QUEUE_PLANES (QUEUE_PLANES)
  ) u_queue (
    .clk            (clk),
    .rst_n          (local_rst_n),
    .arrival_valid  (arrival_valid),
    .arrival_plane  (arrival_plane),
    .plane_retired0 (plane_retired0),
    .plane_retired1 (plane_retired1),
    .plane_retired2 (plane_retired2),
    .plane_retired3 (plane_retired3),
    .plane_valid    (plane_valid),
    .plane_tag      (plane_tag),
    .plane_data     (plane_data),
    .plane_sent     (plane_sent)
  );

  // ---------------------------------------------------------------- status
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= occupied;
    end
  end

  // Chains are stitched by the flow after synthesis.
  assign scan_out = 4'b0;

endmodule
