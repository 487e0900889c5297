// ============================================================================
// reset_tb.sv  -  four-state reset check of the dtu_top RTL
// ============================================================================
`timescale 1ns / 1ps

module reset_tb;

  localparam realtime CLK_HALF   = 0.4545;
  localparam realtime HCLK_HALF  = 1.0;
  localparam int      RESET_CLKS = 24;
  localparam int      ACTED_CLKS = 8;
  localparam int      RUN_CLKS   = 400;

  logic         clk;
  logic         hclk;
  logic         rst_n;
  logic         hresetn;

  logic [3:0]   rast_ready;
  logic         prim_ready;
  logic [3:0]   cov_valid;
  logic [95:0]  cov_data;
  logic         rsv_valid;
  logic [127:0] rsv_data;
  logic         rsv_last;
  logic         pm_flag;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [23:0]  scan_out;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  // Every input is known and idle, so an unknown output can only come from
  // state that the resets left unknown.
  dtu_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .rast_valid    (4'b0000),
    .rast_ready    (rast_ready),
    .rast_quad     ('0),
    .prim_valid    (1'b0),
    .prim_ready    (prim_ready),
    .prim_data     ('0),
    .cov_valid     (cov_valid),
    .cov_ready     (4'b1111),
    .cov_data      (cov_data),
    .rsv_valid     (rsv_valid),
    .rsv_ready     (1'b1),
    .rsv_data      (rsv_data),
    .rsv_last      (rsv_last),
    .pm_flag       (pm_flag),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (1'b1),
    .ahb_hwdata    ('0),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // Clocks start out of phase, because they are asynchronous.
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #0.13;
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  // ==========================================================================
  // Checked signals
  // ==========================================================================
  // Control outputs of the top, then the handshakes between its blocks. A
  // sideband that travels with data (rsv_last, plane_tag) is checked only
  // while its valid is high.
  localparam int SIGNALS = 40;
  localparam int OUTPUTS = 8;
  string names [SIGNALS];
  logic  values [SIGNALS];
  logic  qualifiers [SIGNALS];
  int    unknown_at [SIGNALS];
  int    checked [SIGNALS];

  always_comb begin
    for (int index = 0; index < SIGNALS; index++) begin
      qualifiers[index] = 1'b1;
    end
    values[0]      = ^rast_ready;
    values[1]      = prim_ready;
    values[2]      = ^cov_valid;
    values[3]      = rsv_valid;
    values[4]      = pm_flag;
    values[5]      = ahb_hreadyout;
    values[6]      = ahb_hresp;
    values[7]      = rsv_last;
    qualifiers[7]  = rsv_valid === 1'b1;
    values[8]      = dut.rst_core_n;
    values[9]      = dut.u_control.cfg_valid;
    values[10]     = dut.u_control.cfg_pending;
    values[11]     = dut.bin_boundary;
    values[12]     = dut.u_control.config_req;
    values[13]     = dut.u_control.config_ack;
    values[14]     = dut.u_control.status_req;
    values[15]     = dut.u_control.status_ack;
    values[16]     = dut.u_control.sensor_ack;
    values[17]     = dut.setup_prim_valid;
    values[18]     = dut.setup_prim_ready;
    values[19]     = dut.setup_plane_valid;
    values[20]     = dut.setup_busy;
    values[21]     = dut.plane_valid;
    values[22]     = ^dut.plane_tag;
    qualifiers[22] = dut.plane_valid === 1'b1;
    values[23]     = ^dut.slice_quad_valid;
    values[24]     = ^dut.slice_quad_ready;
    values[25]     = ^dut.slice_cov_valid;
    values[26]     = ^dut.slice_cov_ready;
    values[27]     = ^dut.slice_rsv_valid;
    values[28]     = ^dut.slice_rsv_ready;
    values[29]     = ^dut.slice_busy;
    values[30]     = ^dut.slice_plane_retired;
    values[31]     = ^dut.slice_stat_access;
    values[32]     = ^dut.slice_stat_read;
    values[33]     = dut.merge_busy;
    values[34]     = dut.resolve_busy;
    values[35]     = dut.ingress_busy;
    values[36]     = ^dut.crossbar_pending;
    values[37]     = dut.setup_enable;
    values[38]     = ^dut.slice_enable;
    values[39]     = dut.merge_enable & dut.resolve_enable;
  end

  initial begin
    names = '{"rast_ready[3:0]", "prim_ready", "cov_valid[3:0]", "rsv_valid", "pm_flag",
              "ahb_hreadyout", "ahb_hresp", "rsv_last", "rst_core_n", "u_control.cfg_valid",
              "u_control.cfg_pending", "bin_boundary", "u_control.config_req",
              "u_control.config_ack", "u_control.status_req", "u_control.status_ack",
              "u_control.sensor_ack", "setup_prim_valid", "setup_prim_ready", "setup_plane_valid",
              "setup_busy", "plane_valid", "plane_tag[6:0]", "slice_quad_valid[3:0]",
              "slice_quad_ready[3:0]", "slice_cov_valid[3:0]", "slice_cov_ready[3:0]",
              "slice_rsv_valid[3:0]", "slice_rsv_ready[3:0]", "slice_busy[3:0]",
              "slice_plane_retired", "slice_stat_access[3:0]", "slice_stat_read[3:0]",
              "merge_busy", "resolve_busy", "ingress_busy", "crossbar_pending[3:0]",
              "setup_enable", "slice_enable[3:0]", "merge_enable, resolve_enable"};
  end

  // ==========================================================================
  // Sampling
  // ==========================================================================
  // Both clock edges of both domains sample every signal once the resets
  // have acted, and the first unknown value of each signal is kept.
  logic sampling;
  int   clk_cycle;

  initial begin
    sampling  = 1'b0;
    clk_cycle = 0;
    for (int index = 0; index < SIGNALS; index++) begin
      unknown_at[index] = -1;
      checked[index]    = 0;
    end
  end

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
  end

  task automatic sample();
    for (int index = 0; index < SIGNALS; index++) begin
      if (qualifiers[index]) begin
        checked[index]++;
        if ($isunknown(values[index]) && unknown_at[index] < 0) begin
          unknown_at[index] = clk_cycle;
        end
      end
    end
  endtask

  always @(clk or hclk) begin
    if (sampling) begin
      #0.05;
      sample();
    end
  end

  // ==========================================================================
  // Sequence and report
  // ==========================================================================
  int failed;
  int known;
  int skipped;

  initial begin
    rst_n   = 1'b0;
    hresetn = 1'b0;

    repeat (ACTED_CLKS) @(posedge clk);
    sampling = 1'b1;
    repeat (RESET_CLKS - ACTED_CLKS) @(posedge clk);
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (RUN_CLKS) @(posedge clk);
    #0.2;

    failed  = 0;
    known   = 0;
    skipped = 0;
    for (int index = 0; index < SIGNALS; index++) begin
      string place;
      string phase;

      place = index < OUTPUTS ? "output" : "inside";
      if (checked[index] == 0) begin
        $display("reset check  %-30s  %s  never qualified by its valid, not checked", names[index], place);
        skipped++;
      end else if (unknown_at[index] < 0) begin
        $display("reset check  %-30s  %s  known in %0d samples from clk cycle %0d  PASS", names[index],
                 place, checked[index], ACTED_CLKS);
        known++;
      end else begin
        phase = unknown_at[index] < RESET_CLKS ? "in reset" : "after release";
        $display("reset check  %-30s  %s  unknown at clk cycle %0d (%s)  FAIL", names[index], place,
                 unknown_at[index], phase);
        failed++;
      end
    end
    $display("reset check  data buses (not checked): cov_data %0s, rsv_data %0s, ahb_hrdata %0s",
             $isunknown(cov_data) ? "unknown" : "known", $isunknown(rsv_data) ? "unknown" : "known",
             $isunknown(ahb_hrdata) ? "unknown" : "known");
    $display("reset check  rast_ready %b, prim_ready %b, cfg_valid %b after %0d cycles out of reset",
             rast_ready, prim_ready, dut.u_control.cfg_valid, RUN_CLKS);

    if (failed == 0) begin
      $display("reset check: PASS, %0d signals known, %0d sidebands not qualified", known, skipped);
      $finish;
    end
    $display("reset check: FAIL, %0d of %0d signals unknown after reset", failed, known + failed);
    $fatal(1);
  end

endmodule
