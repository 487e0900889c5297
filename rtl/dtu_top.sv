// ============================================================================
// dtu_top.sv  -  depth-test backend top level
// ============================================================================
module dtu_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic [3:0]   rast_valid,
  output logic [3:0]   rast_ready,
  input  logic [191:0] rast_quad,

  input  logic         prim_valid,
  output logic         prim_ready,
  input  logic [127:0] prim_data,

  output logic [3:0]   cov_valid,
  input  logic [3:0]   cov_ready,
  output logic [95:0]  cov_data,

  output logic         rsv_valid,
  input  logic         rsv_ready,
  output logic [127:0] rsv_data,
  output logic         rsv_last,

  output logic         pm_flag,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  import dtu_pkg::*;

  // ------------------------------------------------------------ core reset
  logic rst_core_n;

  dtu_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_core_n)
  );

  // ------------------------------------------------------------ signals
  logic [LANES-1:0]                      lane_valid;
  logic [LANES-1:0][Q_RETIRE_BIT-1:0]    lane_word;
  logic                                  ingress_busy;
  logic                                  rast_open;
  logic                                  rast_hold;
  logic [2:0]                            rast_bin_ends;
  logic                                  crossbar_space;
  logic                                  lane_space;
  logic [2:0]                            stat_quads;
  logic [2:0]                            stat_errors;
  logic [LANES-1:0]                      route_valid;
  logic [LANES-1:0]                      route_all;
  logic [LANES-1:0][1:0]                 route_slice;
  logic [SLICES-1:0]                     crossbar_pending;

  logic [SLICES-1:0]                     slice_quad_valid;
  logic [SLICES-1:0]                     slice_quad_ready;
  logic [SLICES-1:0][SLICE_QUAD_BITS-1:0] slice_quad_data;
  logic [SLICES-1:0][TAG_BITS-1:0]       slice_plane_retired;
  logic [SLICES-1:0][TAG_BITS-1:0]       setup_plane_retired;
  logic [SLICES-1:0]                     slice_cov_valid;
  logic [SLICES-1:0]                     slice_cov_ready;
  logic [SLICES-1:0][SLICE_COV_BITS-1:0] slice_cov_data;
  logic [SLICES-1:0]                     slice_rsv_valid;
  logic [SLICES-1:0]                     slice_rsv_ready;
  logic [SLICES-1:0][QUAD_WORD_BITS-1:0] slice_rsv_data;
  logic [SLICES-1:0]                     slice_rsv_last;
  logic [SLICES-1:0]                     slice_busy;
  logic [SLICES-1:0]                     slice_resolve_hold;
  logic [SLICES-1:0]                     slice_resolve_started;
  logic [SLICES-1:0]                     slice_stat_access;
  logic [SLICES-1:0]                     slice_stat_read;
  logic [SLICES-1:0]                     stat_access;
  logic [SLICES-1:0]                     stat_read;

  logic                                  setup_prim_valid;
  logic                                  setup_prim_ready;
  logic [PRIM_BITS-1:0]                  setup_prim_data;
  logic                                  setup_plane_valid;
  logic [TAG_BITS-1:0]                   setup_plane_tag;
  logic [PLANE_BITS-1:0]                 setup_plane_data;
  logic                                  setup_busy;
  logic                                  prim_pending;
  logic                                  plane_valid;
  logic [TAG_BITS-1:0]                   plane_tag;
  logic [PLANE_BITS-1:0]                 plane_data;

  logic [LANES-1:0]                      merge_cov_valid;
  logic                                  merge_busy;
  logic                                  resolve_valid;
  logic                                  resolve_busy;
  logic                                  stat_bin_resolved;

  logic [2*REGIONS-1:0]                  cfg_region_density;
  logic [ORIGIN_BITS*REGIONS-1:0]        cfg_region_x;
  logic [ORIGIN_BITS*REGIONS-1:0]        cfg_region_y;
  logic [DEPTH_BITS-1:0]                 cfg_clear_depth;
  logic                                  cfg_valid;
  logic                                  cfg_pending;
  logic                                  bin_boundary;

  logic [9:0]                            sensor_code;
  logic                                  sensor_req;
  logic                                  sensor_ack;

  // ------------------------------------------------------------ clock gates
  logic                                  setup_clk;
  logic                                  setup_enable;
  logic                                  setup_enable_prev;
  logic                                  setup_active;
  logic [SLICES-1:0]                     slice_clk;
  logic [SLICES-1:0]                     slice_enable;
  logic [SLICES-1:0]                     slice_enable_prev;
  logic [SLICES-1:0]                     slice_active;
  logic                                  merge_clk;
  logic                                  merge_enable;
  logic                                  merge_enable_prev;
  logic                                  merge_active;
  logic                                  resolve_clk;
  logic                                  resolve_enable;
  logic                                  resolve_enable_prev;
  logic                                  resolve_active;
  logic                                  plane_activity;
  logic                                  setup_ok;
  logic [SLICES-1:0]                     slice_ok;
  logic [SLICES-1:0]                     merge_ok;
  logic [SLICES-1:0]                     resolve_ok;

  // Planes have no ready, so every slice clock runs from the moment a
  // primitive reaches the ingress until the last plane has left the stage.
  assign plane_activity = prim_pending | setup_busy | setup_plane_valid | plane_valid;
  assign setup_active   = ~rst_core_n | prim_pending | setup_busy | setup_plane_valid;
  assign slice_active   = {SLICES{~rst_core_n | plane_activity}} | crossbar_pending | slice_busy;
  assign merge_active   = ~rst_core_n | ingress_busy | merge_busy | (|slice_cov_valid);
  assign resolve_active = ~rst_core_n | resolve_busy | (|slice_rsv_valid);

  dtu_top_gating u_gate_setup (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .test_mode   (test_mode),
    .active      (setup_active),
    .gated_clk   (setup_clk),
    .enable      (setup_enable),
    .enable_prev (setup_enable_prev)
  );

  for (genvar s = 0; s < SLICES; s++) begin : gen_slice_gate
    dtu_top_gating u_gate (
      .clk         (clk),
      .rst_n       (rst_core_n),
      .test_mode   (test_mode),
      .active      (slice_active[s]),
      .gated_clk   (slice_clk[s]),
      .enable      (slice_enable[s]),
      .enable_prev (slice_enable_prev[s])
    );
  end

  dtu_top_gating u_gate_merge (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .test_mode   (test_mode),
    .active      (merge_active),
    .gated_clk   (merge_clk),
    .enable      (merge_enable),
    .enable_prev (merge_enable_prev)
  );

  dtu_top_gating u_gate_resolve (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .test_mode   (test_mode),
    .active      (resolve_active),
    .gated_clk   (resolve_clk),
    .enable      (resolve_enable),
    .enable_prev (resolve_enable_prev)
  );

  // A transfer to or from a gated block needs its clock at the handshake edge
  // and at the edge before, so the ready it shows is current.
  assign setup_ok   = setup_enable & setup_enable_prev;
  assign slice_ok   = slice_enable & slice_enable_prev;
  assign merge_ok   = slice_ok & {SLICES{merge_enable & merge_enable_prev}};
  assign resolve_ok = slice_ok & {SLICES{resolve_enable & resolve_enable_prev}};

  // ------------------------------------------------------------ rasterizer ingress
  assign rast_open = cfg_valid & crossbar_space & lane_space & ~rast_hold;

  dtu_top_ingress u_ingress (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .rast_valid  (rast_valid),
    .rast_ready  (rast_ready),
    .rast_quad   (rast_quad),
    .open        (rast_open),
    .lane_valid  (lane_valid),
    .lane_word   (lane_word),
    .busy        (ingress_busy),
    .bin_ends    (rast_bin_ends),
    .stat_quads  (stat_quads),
    .stat_errors (stat_errors)
  );

  // ------------------------------------------------------------ quad crossbar
  dtu_top_crossbar u_crossbar (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .lane_valid    (lane_valid),
    .lane_word     (lane_word),
    .slice_ok      (slice_ok),
    .quad_valid    (slice_quad_valid),
    .quad_ready    (slice_quad_ready),
    .quad_data     (slice_quad_data),
    .space         (crossbar_space),
    .slice_pending (crossbar_pending),
    .route_valid   (route_valid),
    .route_all     (route_all),
    .route_slice   (route_slice)
  );

  // ------------------------------------------------------------ primitive ingress
  dtu_top_prim u_prim (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .prim_valid      (prim_valid),
    .prim_ready      (prim_ready),
    .prim_data       (prim_data),
    .setup_valid     (setup_prim_valid),
    .setup_ready     (setup_prim_ready),
    .setup_data      (setup_prim_data),
    .setup_ok        (setup_ok),
    .setup_busy      (setup_busy),
    .cfg_valid       (cfg_valid),
    .cfg_pending     (cfg_pending),
    .bin_resolved    (stat_bin_resolved),
    .rast_bin_ends   (rast_bin_ends),
    .resolve_started (slice_resolve_started),
    .rast_hold       (rast_hold),
    .resolve_hold    (slice_resolve_hold),
    .bin_boundary    (bin_boundary),
    .pending         (prim_pending)
  );

  // ------------------------------------------------------------ setup partition
  dtu_setup u_setup (
    .clk                (setup_clk),
    .rst_n              (rst_core_n),
    .prim_valid         (setup_prim_valid),
    .prim_ready         (setup_prim_ready),
    .prim_data          (setup_prim_data),
    .plane_valid        (setup_plane_valid),
    .plane_tag          (setup_plane_tag),
    .plane_data         (setup_plane_data),
    .plane_retired0     (setup_plane_retired[0]),
    .plane_retired1     (setup_plane_retired[1]),
    .plane_retired2     (setup_plane_retired[2]),
    .plane_retired3     (setup_plane_retired[3]),
    .cfg_region_density (cfg_region_density),
    .cfg_region_x       (cfg_region_x),
    .cfg_region_y       (cfg_region_y),
    .busy               (setup_busy),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0]),
    .scan_en            (scan_en),
    .test_mode          (test_mode)
  );

  // ------------------------------------------------------------ plane broadcast
  dtu_top_broadcast u_broadcast (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .setup_plane_valid (setup_plane_valid),
    .setup_plane_tag   (setup_plane_tag),
    .setup_plane_data  (setup_plane_data),
    .setup_fresh       (setup_enable_prev),
    .plane_valid       (plane_valid),
    .plane_tag         (plane_tag),
    .plane_data        (plane_data),
    .slice_retired     (slice_plane_retired),
    .setup_retired     (setup_plane_retired)
  );

  // ------------------------------------------------------------ depth slices
  dtu_slice u_slice0 (
    .clk             (slice_clk[0]),
    .rst_n           (rst_core_n),
    .quad_valid      (slice_quad_valid[0]),
    .quad_ready      (slice_quad_ready[0]),
    .quad_data       (slice_quad_data[0]),
    .plane_valid     (plane_valid),
    .plane_tag       (plane_tag),
    .plane_data      (plane_data),
    .plane_retired   (slice_plane_retired[0]),
    .cov_valid       (slice_cov_valid[0]),
    .cov_ready       (slice_cov_ready[0]),
    .cov_data        (slice_cov_data[0]),
    .rsv_valid       (slice_rsv_valid[0]),
    .rsv_ready       (slice_rsv_ready[0]),
    .rsv_data        (slice_rsv_data[0]),
    .rsv_last        (slice_rsv_last[0]),
    .cfg_clear_depth (cfg_clear_depth),
    .cfg_slice_id    (2'd0),
    .resolve_hold    (slice_resolve_hold[0]),
    .resolve_started (slice_resolve_started[0]),
    .busy            (slice_busy[0]),
    .stat_access     (slice_stat_access[0]),
    .stat_read       (slice_stat_read[0]),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  dtu_slice u_slice1 (
    .clk             (slice_clk[1]),
    .rst_n           (rst_core_n),
    .quad_valid      (slice_quad_valid[1]),
    .quad_ready      (slice_quad_ready[1]),
    .quad_data       (slice_quad_data[1]),
    .plane_valid     (plane_valid),
    .plane_tag       (plane_tag),
    .plane_data      (plane_data),
    .plane_retired   (slice_plane_retired[1]),
    .cov_valid       (slice_cov_valid[1]),
    .cov_ready       (slice_cov_ready[1]),
    .cov_data        (slice_cov_data[1]),
    .rsv_valid       (slice_rsv_valid[1]),
    .rsv_ready       (slice_rsv_ready[1]),
    .rsv_data        (slice_rsv_data[1]),
    .rsv_last        (slice_rsv_last[1]),
    .cfg_clear_depth (cfg_clear_depth),
    .cfg_slice_id    (2'd1),
    .resolve_hold    (slice_resolve_hold[1]),
    .resolve_started (slice_resolve_started[1]),
    .busy            (slice_busy[1]),
    .stat_access     (slice_stat_access[1]),
    .stat_read       (slice_stat_read[1]),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  dtu_slice u_slice2 (
    .clk             (slice_clk[2]),
    .rst_n           (rst_core_n),
    .quad_valid      (slice_quad_valid[2]),
    .quad_ready      (slice_quad_ready[2]),
    .quad_data       (slice_quad_data[2]),
    .plane_valid     (plane_valid),
    .plane_tag       (plane_tag),
    .plane_data      (plane_data),
    .plane_retired   (slice_plane_retired[2]),
    .cov_valid       (slice_cov_valid[2]),
    .cov_ready       (slice_cov_ready[2]),
    .cov_data        (slice_cov_data[2]),
    .rsv_valid       (slice_rsv_valid[2]),
    .rsv_ready       (slice_rsv_ready[2]),
    .rsv_data        (slice_rsv_data[2]),
    .rsv_last        (slice_rsv_last[2]),
    .cfg_clear_depth (cfg_clear_depth),
    .cfg_slice_id    (2'd2),
    .resolve_hold    (slice_resolve_hold[2]),
    .resolve_started (slice_resolve_started[2]),
    .busy            (slice_busy[2]),
    .stat_access     (slice_stat_access[2]),
    .stat_read       (slice_stat_read[2]),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  dtu_slice u_slice3 (
    .clk             (slice_clk[3]),
    .rst_n           (rst_core_n),
    .quad_valid      (slice_quad_valid[3]),
    .quad_ready      (slice_quad_ready[3]),
    .quad_data       (slice_quad_data[3]),
    .plane_valid     (plane_valid),
    .plane_tag       (plane_tag),
    .plane_data      (plane_data),
    .plane_retired   (slice_plane_retired[3]),
    .cov_valid       (slice_cov_valid[3]),
    .cov_ready       (slice_cov_ready[3]),
    .cov_data        (slice_cov_data[3]),
    .rsv_valid       (slice_rsv_valid[3]),
    .rsv_ready       (slice_rsv_ready[3]),
    .rsv_data        (slice_rsv_data[3]),
    .rsv_last        (slice_rsv_last[3]),
    .cfg_clear_depth (cfg_clear_depth),
    .cfg_slice_id    (2'd3),
    .resolve_hold    (slice_resolve_hold[3]),
    .resolve_started (slice_resolve_started[3]),
    .busy            (slice_busy[3]),
    .stat_access     (slice_stat_access[3]),
    .stat_read       (slice_stat_read[3]),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  // ------------------------------------------------------------ coverage merge
  dtu_top_merge u_merge (
    .clk             (merge_clk),
    .rst_n           (rst_core_n),
    .route_valid     (route_valid),
    .route_all       (route_all),
    .route_slice     (route_slice),
    .slice_cov_valid (slice_cov_valid),
    .slice_cov_ready (slice_cov_ready),
    .slice_cov_data  (slice_cov_data),
    .slice_ok        (merge_ok),
    .cov_valid       (merge_cov_valid),
    .cov_ready       (cov_ready & {LANES{rst_core_n}}),
    .cov_data        (cov_data),
    .lane_space      (lane_space),
    .busy            (merge_busy)
  );

  assign cov_valid = merge_cov_valid & {LANES{rst_core_n}};

  // ------------------------------------------------------------ resolve mux
  dtu_top_resolve u_resolve (
    .clk             (resolve_clk),
    .rst_n           (rst_core_n),
    .slice_rsv_valid (slice_rsv_valid),
    .slice_rsv_ready (slice_rsv_ready),
    .slice_rsv_data  (slice_rsv_data),
    .slice_rsv_last  (slice_rsv_last),
    .slice_ok        (resolve_ok),
    .rsv_valid       (resolve_valid),
    .rsv_ready       (rsv_ready & rst_core_n),
    .rsv_data        (rsv_data),
    .rsv_last        (rsv_last),
    .busy            (resolve_busy)
  );

  assign rsv_valid = resolve_valid & rst_core_n;

  // ------------------------------------------------------------ statistics
  // A gated slice holds its pulse outputs, so a pulse counts only in the
  // cycle after an edge that reached the slice.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      stat_access       <= '0;
      stat_read         <= '0;
      stat_bin_resolved <= 1'b0;
    end else begin
      stat_access       <= slice_stat_access & slice_enable_prev;
      stat_read         <= slice_stat_read & slice_enable_prev;
      stat_bin_resolved <= rsv_valid & rsv_ready & rsv_last;
    end
  end

  // ------------------------------------------------------------ sensor and control
  thermal_droop_sensor u_sensor (
    .code (sensor_code),
    .req  (sensor_req),
    .ack  (sensor_ack)
  );

  dtu_top_control u_control (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hburst         (ahb_hburst),
    .ahb_hprot          (ahb_hprot),
    .ahb_hmastlock      (ahb_hmastlock),
    .ahb_hready         (ahb_hready),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .clk                (clk),
    .rst_core_n         (rst_core_n),
    .cfg_region_density (cfg_region_density),
    .cfg_region_x       (cfg_region_x),
    .cfg_region_y       (cfg_region_y),
    .cfg_clear_depth    (cfg_clear_depth),
    .cfg_valid          (cfg_valid),
    .cfg_pending        (cfg_pending),
    .bin_boundary       (bin_boundary),
    .stat_quads         (stat_quads),
    .stat_errors        (stat_errors),
    .stat_bin_resolved  (stat_bin_resolved),
    .stat_access        (stat_access),
    .stat_read          (stat_read),
    .sensor_code        (sensor_code),
    .sensor_req         (sensor_req),
    .sensor_ack         (sensor_ack),
    .pm_flag            (pm_flag)
  );

  // ------------------------------------------------------------ top scan chains
  // The flow stitches the three clk chains and the hclk chain of the top.
  assign scan_out[23:20] = 4'd0;

  logic unused_scan_in;
  assign unused_scan_in = ^scan_in[23:20];

endmodule
