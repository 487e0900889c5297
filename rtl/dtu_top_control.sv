// ============================================================================
// dtu_top_control.sv  -  registers, clock crossings and sensor interface
// ============================================================================
module dtu_top_control
  import dtu_pkg::*;
(
  // ---------------------------------------------------------------- AHB-Lite, hclk
  input  logic                           hclk,
  input  logic                           hresetn,
  input  logic                           ahb_hsel,
  input  logic [11:0]                    ahb_haddr,
  input  logic [1:0]                     ahb_htrans,
  input  logic                           ahb_hwrite,
  input  logic [2:0]                     ahb_hsize,
  input  logic [2:0]                     ahb_hburst,
  input  logic [3:0]                     ahb_hprot,
  input  logic                           ahb_hmastlock,
  input  logic                           ahb_hready,
  input  logic [31:0]                    ahb_hwdata,
  output logic                           ahb_hreadyout,
  output logic                           ahb_hresp,
  output logic [31:0]                    ahb_hrdata,

  // ---------------------------------------------------------------- core, clk
  input  logic                           clk,
  input  logic                           rst_core_n,
  output logic [2*REGIONS-1:0]           cfg_region_density,
  output logic [ORIGIN_BITS*REGIONS-1:0] cfg_region_x,
  output logic [ORIGIN_BITS*REGIONS-1:0] cfg_region_y,
  output logic [DEPTH_BITS-1:0]          cfg_clear_depth,
  output logic                           cfg_valid,
  output logic                           cfg_pending,
  input  logic                           bin_boundary,
  input  logic [2:0]                     stat_quads,
  input  logic [2:0]                     stat_errors,
  input  logic                           stat_bin_resolved,
  input  logic [SLICES-1:0]              stat_access,
  input  logic [SLICES-1:0]              stat_read,

  // ---------------------------------------------------------------- sensor
  input  logic [9:0]                     sensor_code,
  input  logic                           sensor_req,
  output logic                           sensor_ack,
  output logic                           pm_flag
);

  logic                           core_running;
  logic                           core_in_reset;
  logic                           pm_flag_sync;
  logic [2:0]                     settle_count;
  logic                           handshake_settled;

  logic [DEPTH_BITS-1:0]          clear_depth;
  logic [9:0]                     pm_threshold;
  logic [2*REGIONS-1:0]           region_density;
  logic [ORIGIN_BITS*REGIONS-1:0] region_x;
  logic [ORIGIN_BITS*REGIONS-1:0] region_y;
  logic                           apply_write;
  logic                           transfer_busy;
  logic                           apply_pending;

  logic                           config_req;
  logic                           config_ack;
  logic                           need_config;
  logic [DEPTH_BITS-1:0]          image_clear_depth;
  logic [9:0]                     image_pm_threshold;
  logic [2*REGIONS-1:0]           image_region_density;
  logic [ORIGIN_BITS*REGIONS-1:0] image_region_x;
  logic [ORIGIN_BITS*REGIONS-1:0] image_region_y;
  logic [9:0]                     cfg_pm_threshold;

  logic [9:0]                     reading_code;
  logic                           reading_valid;
  logic [7:0]                     reading_count;

  logic                           status_req;
  logic                           status_ack;
  logic [9:0]                     snapshot_reading_code;
  logic                           snapshot_reading_valid;
  logic [7:0]                     snapshot_reading_count;
  logic [15:0]                    snapshot_bins;
  logic [31:0]                    snapshot_quads;
  logic [31:0]                    snapshot_accesses;
  logic [31:0]                    snapshot_reads;
  logic [15:0]                    snapshot_errors;
  logic [9:0]                     status_reading_code;
  logic                           status_reading_valid;
  logic [7:0]                     status_reading_count;
  logic [15:0]                    status_bins;
  logic [31:0]                    status_quads;
  logic [31:0]                    status_accesses;
  logic [31:0]                    status_reads;
  logic [15:0]                    status_errors;

  // ---------------------------------------------------------------- core state in hclk
  dtu_sync u_core_reset_sync (
    .clk (hclk),
    .d   (rst_core_n),
    .q   (core_running)
  );

  assign core_in_reset = !core_running;

  dtu_sync u_pm_flag_sync (
    .clk (hclk),
    .d   (pm_flag),
    .q   (pm_flag_sync)
  );

  // ---------------------------------------------------------------- handshake settling
  // Both hclk requests stay low for seven cycles after an AHB reset. A handshake cut
  // short by the reset has then settled in the core domain, so a low acknowledge
  // seen afterwards is current.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      settle_count <= 3'd7;
    end else if (settle_count != 3'd0) begin
      settle_count <= settle_count - 3'd1;
    end
  end

  assign handshake_settled = (settle_count == 3'd0);

  // ---------------------------------------------------------------- bus slave
  dtu_top_ahb u_ahb (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hready           (ahb_hready),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .ahb_hrdata           (ahb_hrdata),
    .clear_depth          (clear_depth),
    .pm_threshold         (pm_threshold),
    .region_density       (region_density),
    .region_x             (region_x),
    .region_y             (region_y),
    .apply_write          (apply_write),
    .core_in_reset        (core_in_reset),
    .transfer_busy        (transfer_busy),
    .apply_pending        (apply_pending),
    .pm_flag_sync         (pm_flag_sync),
    .status_reading_code  (status_reading_code),
    .status_reading_valid (status_reading_valid),
    .status_reading_count (status_reading_count),
    .status_bins          (status_bins),
    .status_quads         (status_quads),
    .status_accesses      (status_accesses),
    .status_reads         (status_reads),
    .status_errors        (status_errors)
  );

  // ---------------------------------------------------------------- configuration crossing
  dtu_top_config_send u_config_send (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .handshake_settled    (handshake_settled),
    .core_in_reset        (core_in_reset),
    .apply_write          (apply_write),
    .clear_depth          (clear_depth),
    .pm_threshold         (pm_threshold),
    .region_density       (region_density),
    .region_x             (region_x),
    .region_y             (region_y),
    .config_ack           (config_ack),
    .need_config          (need_config),
    .config_req           (config_req),
    .image_clear_depth    (image_clear_depth),
    .image_pm_threshold   (image_pm_threshold),
    .image_region_density (image_region_density),
    .image_region_x       (image_region_x),
    .image_region_y       (image_region_y),
    .transfer_busy        (transfer_busy),
    .apply_pending        (apply_pending)
  );

  dtu_top_config_apply u_config_apply (
    .clk                  (clk),
    .rst_core_n           (rst_core_n),
    .bin_boundary         (bin_boundary),
    .config_req           (config_req),
    .image_clear_depth    (image_clear_depth),
    .image_pm_threshold   (image_pm_threshold),
    .image_region_density (image_region_density),
    .image_region_x       (image_region_x),
    .image_region_y       (image_region_y),
    .config_ack           (config_ack),
    .need_config          (need_config),
    .cfg_clear_depth      (cfg_clear_depth),
    .cfg_pm_threshold     (cfg_pm_threshold),
    .cfg_region_density   (cfg_region_density),
    .cfg_region_x         (cfg_region_x),
    .cfg_region_y         (cfg_region_y),
    .cfg_valid            (cfg_valid),
    .cfg_pending          (cfg_pending)
  );

  // ---------------------------------------------------------------- status crossing
  dtu_top_status_count u_status_count (
    .clk                    (clk),
    .rst_core_n             (rst_core_n),
    .stat_quads             (stat_quads),
    .stat_errors            (stat_errors),
    .stat_bin_resolved      (stat_bin_resolved),
    .stat_access            (stat_access),
    .stat_read              (stat_read),
    .reading_code           (reading_code),
    .reading_valid          (reading_valid),
    .reading_count          (reading_count),
    .status_req             (status_req),
    .status_ack             (status_ack),
    .snapshot_reading_code  (snapshot_reading_code),
    .snapshot_reading_valid (snapshot_reading_valid),
    .snapshot_reading_count (snapshot_reading_count),
    .snapshot_bins          (snapshot_bins),
    .snapshot_quads         (snapshot_quads),
    .snapshot_accesses      (snapshot_accesses),
    .snapshot_reads         (snapshot_reads),
    .snapshot_errors        (snapshot_errors)
  );

  dtu_top_status_capture u_status_capture (
    .hclk                   (hclk),
    .hresetn                (hresetn),
    .handshake_settled      (handshake_settled),
    .status_req             (status_req),
    .status_ack             (status_ack),
    .snapshot_reading_code  (snapshot_reading_code),
    .snapshot_reading_valid (snapshot_reading_valid),
    .snapshot_reading_count (snapshot_reading_count),
    .snapshot_bins          (snapshot_bins),
    .snapshot_quads         (snapshot_quads),
    .snapshot_accesses      (snapshot_accesses),
    .snapshot_reads         (snapshot_reads),
    .snapshot_errors        (snapshot_errors),
    .status_reading_code    (status_reading_code),
    .status_reading_valid   (status_reading_valid),
    .status_reading_count   (status_reading_count),
    .status_bins            (status_bins),
    .status_quads           (status_quads),
    .status_accesses        (status_accesses),
    .status_reads           (status_reads),
    .status_errors          (status_errors)
  );

  // ---------------------------------------------------------------- sensor
  dtu_top_sensor u_sensor_interface (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .sensor_code   (sensor_code),
    .sensor_req    (sensor_req),
    .sensor_ack    (sensor_ack),
    .pm_threshold  (cfg_pm_threshold),
    .pm_flag       (pm_flag),
    .reading_code  (reading_code),
    .reading_valid (reading_valid),
    .reading_count (reading_count)
  );

endmodule
