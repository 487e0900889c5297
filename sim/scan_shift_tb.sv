// ============================================================================
// scan_shift_tb.sv  -  scan shift test of one level's netlist
// ============================================================================
`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef LEVEL_DTU_TOP
  localparam int CHAINS = 24;
`else
  localparam int CHAINS = 4;
`endif
  localparam int WINDOW     = 256;
  localparam int MAX_CYCLES = 8192;

  logic                clock;
  logic                reset_n;
  logic                scan_enable;
  logic                test_mode;
  logic [CHAINS-1:0]   scan_in;
  logic [CHAINS-1:0]   scan_out;

  logic [31:0]         expected_length [CHAINS];
  logic [CHAINS-1:0]   shifted_in      [MAX_CYCLES];
  logic [CHAINS-1:0]   shifted_out     [MAX_CYCLES];
  logic [30:0]         lfsr            [CHAINS];

  // ==========================================================================
  // Device under test
  // ==========================================================================
  // Every functional input is held at 0, and both clocks run from one source.
`ifdef LEVEL_DTU_TOP
  dtu_top dut (
    .clk           (clock),
    .rst_n         (reset_n),
    .hclk          (clock),
    .hresetn       (reset_n),
    .rast_valid    ('0),
    .rast_ready    (),
    .rast_quad     ('0),
    .prim_valid    (1'b0),
    .prim_ready    (),
    .prim_data     ('0),
    .cov_valid     (),
    .cov_ready     ('0),
    .cov_data      (),
    .rsv_valid     (),
    .rsv_ready     (1'b0),
    .rsv_data      (),
    .rsv_last      (),
    .pm_flag       (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hburst    ('0),
    .ahb_hprot     ('0),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (1'b1),
    .ahb_hwdata    ('0),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .scan_en       (scan_enable),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`elsif LEVEL_DTU_SETUP
  dtu_setup dut (
    .clk                (clock),
    .rst_n              (reset_n),
    .prim_valid         (1'b0),
    .prim_ready         (),
    .prim_data          ('0),
    .plane_valid        (),
    .plane_tag          (),
    .plane_data         (),
    .plane_retired0     ('0),
    .plane_retired1     ('0),
    .plane_retired2     ('0),
    .plane_retired3     ('0),
    .cfg_region_density ('0),
    .cfg_region_x       ('0),
    .cfg_region_y       ('0),
    .busy               (),
    .scan_en            (scan_enable),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );
`else
  dtu_slice dut (
    .clk             (clock),
    .rst_n           (reset_n),
    .quad_valid      (1'b0),
    .quad_ready      (),
    .quad_data       ('0),
    .plane_valid     (1'b0),
    .plane_tag       ('0),
    .plane_data      ('0),
    .plane_retired   (),
    .cov_valid       (),
    .cov_ready       (1'b0),
    .cov_data        (),
    .rsv_valid       (),
    .rsv_ready       (1'b0),
    .rsv_data        (),
    .rsv_last        (),
    .cfg_clear_depth ('0),
    .cfg_slice_id    ('0),
    .busy            (),
    .stat_access     (),
    .stat_read       (),
    .scan_en         (scan_enable),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`endif

  initial clock = 1'b0;
  always #2.5 clock = ~clock;

  // ==========================================================================
  // Chain names
  // ==========================================================================
  function automatic string chain_owner(int chain);
    if (CHAINS == 4) begin
      return $sformatf("chain %0d", chain);
    end
    if (chain < 4) begin
      return $sformatf("u_setup chain %0d", chain);
    end
    if (chain < 20) begin
      return $sformatf("u_slice%0d chain %0d", (chain - 4) / 4, chain % 4);
    end
    return $sformatf("dtu_top chain %0d", chain);
  endfunction

  // Mismatches of one chain when its output lags its input by lag cycles.
  function automatic int mismatches(int chain, int lag, logic invert, int cycles);
    int count = 0;
    for (int cycle = lag; cycle < cycles; cycle++) begin
      if (shifted_out[cycle][chain] !== (shifted_in[cycle - lag][chain] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================
  string length_file;
  int    longest;
  int    cycles;
  int    failed;

  initial begin
    if (!$value$plusargs("lengths=%s", length_file)) begin
      $fatal(1, "scan shift: FAIL, no +lengths file");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected_length[chain] = '0;
    end
    $readmemh(length_file, expected_length);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (int'(expected_length[chain]) > longest) begin
        longest = int'(expected_length[chain]);
      end
      lfsr[chain] = 31'h1234567 + 31'(chain * 7919);
    end
    cycles = longest + WINDOW;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan shift: FAIL, chains longer than %0d flops", MAX_CYCLES - WINDOW);
    end

    // Reset, then shift mode
    reset_n     = 1'b0;
    scan_enable = 1'b0;
    test_mode   = 1'b1;
    scan_in     = '0;
    repeat (4) @(negedge clock);
    reset_n     = 1'b1;
    scan_enable = 1'b1;
    repeat (2) @(negedge clock);

    // Each bit is driven and each output sampled at the falling edge, so a
    // bit driven at cycle n leaves a chain of L flops at cycle n + L.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      shifted_out[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
        scan_in[chain] = lfsr[chain][0];
      end
      shifted_in[cycle] = scan_in;
    end

    // ========================================================================
    // Check
    // ========================================================================
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int    length;
      logic  invert;
      int    errors;
      string found;

      length = int'(expected_length[chain]);
      invert = length[0];

      if (length == 0) begin
        $display("scan chain %2d  %-18s  no length in the chain report  FAIL", chain, chain_owner(chain));
        failed++;
        continue;
      end
      errors = mismatches(chain, length, invert, cycles);

      // On a failure, look for the length and parity that the chain does have.
      found = "";
      if (errors != 0) begin
        found = "  measured none";
        for (int lag = 1; lag <= cycles - WINDOW / 2; lag++) begin
          if (mismatches(chain, lag, 1'b0, cycles) == 0) begin
            found = $sformatf("  measured %0d non-inverting", lag);
            break;
          end
          if (mismatches(chain, lag, 1'b1, cycles) == 0) begin
            found = $sformatf("  measured %0d inverting", lag);
            break;
          end
        end
        failed++;
      end
      $display("scan chain %2d  %-18s  length %4d  %-14s  bits %4d  errors %4d%s  %s", chain,
               chain_owner(chain), length, invert ? "inverting" : "non-inverting", cycles - length,
               errors, found, errors == 0 ? "PASS" : "FAIL");
    end

    if (failed == 0) begin
      $display("scan shift: PASS, %0d of %0d chains, %0d shift cycles", CHAINS, CHAINS, cycles);
    end else begin
      $display("scan shift: FAIL, %0d of %0d chains failed", failed, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
