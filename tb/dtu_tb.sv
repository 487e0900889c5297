// ============================================================================
// dtu_tb.sv  -  self-checking top-level testbench
// ============================================================================
module dtu_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import dtu_tb_pkg::*;

  // ==========================================================================
  // Limits and codes
  // ==========================================================================
  localparam int RAST_DEPTH    = 32768;
  localparam int PRIM_DEPTH    = 8192;
  localparam int CTRL_DEPTH    = 4096;
  localparam int COV_DEPTH     = 65536;
  localparam int RSV_DEPTH     = 16384;
  localparam int BIN_WORDS     = 2048;
  localparam int MAX_BINS      = 16;
  localparam int LATENCY_LIMIT = 16;
  localparam int RSV_SPAN_MAX  = BIN_WORDS + BIN_WORDS / 128 - 1;
  localparam int STALL_LIMIT   = 20000;
  localparam int CYCLE_LIMIT   = 400000;
  localparam int FAIL_LIMIT    = 8;

  localparam logic [3:0] STREAM_ITEM       = 4'd0;
  localparam logic [3:0] STREAM_WAIT_TOKEN = 4'd1;
  localparam logic [3:0] STREAM_WAIT_BINS  = 4'd2;
  localparam logic [3:0] STREAM_WAIT_COV   = 4'd3;
  localparam logic [3:0] STREAM_WAIT_PRIM  = 4'd4;
  localparam logic [3:0] STREAM_SEGMENT    = 4'd5;
  localparam logic [3:0] STREAM_END        = 4'd6;
  localparam logic [3:0] STREAM_POST_TOKEN = 4'd7;
  localparam logic [3:0] STREAM_WAIT_RAST  = 4'd8;

  localparam logic [7:0] CTRL_END          = 8'h00;
  localparam logic [7:0] CTRL_WAIT_CLK     = 8'h01;
  localparam logic [7:0] CTRL_WAIT_HCLK    = 8'h02;
  localparam logic [7:0] CTRL_WRITE        = 8'h03;
  localparam logic [7:0] CTRL_READ         = 8'h04;
  localparam logic [7:0] CTRL_CORE_ASSERT  = 8'h05;
  localparam logic [7:0] CTRL_CORE_RELEASE = 8'h06;
  localparam logic [7:0] CTRL_AHB_ASSERT   = 8'h07;
  localparam logic [7:0] CTRL_AHB_RELEASE  = 8'h08;
  localparam logic [7:0] CTRL_SENSOR       = 8'h09;
  localparam logic [7:0] CTRL_WAIT_PHASE   = 8'h0A;
  localparam logic [7:0] CTRL_WAIT_SENSED  = 8'h0B;
  localparam logic [7:0] CTRL_POST_TOKEN   = 8'h0C;
  localparam logic [7:0] CTRL_WAIT_TOKEN   = 8'h0D;
  localparam logic [7:0] CTRL_WAIT_RAST    = 8'h0E;
  localparam logic [7:0] CTRL_WAIT_PRIM    = 8'h0F;
  localparam logic [7:0] CTRL_WAIT_COV     = 8'h10;
  localparam logic [7:0] CTRL_WAIT_BINS    = 8'h11;
  localparam logic [7:0] CTRL_WAIT_DRAIN   = 8'h12;
  localparam logic [7:0] CTRL_COV_READY    = 8'h13;
  localparam logic [7:0] CTRL_RSV_READY    = 8'h14;
  localparam logic [7:0] CTRL_GAPS         = 8'h15;
  localparam logic [7:0] CTRL_LATENCY      = 8'h16;
  localparam logic [7:0] CTRL_EXPECT_PM    = 8'h17;
  localparam logic [7:0] CTRL_READY_LOW    = 8'h18;
  localparam logic [7:0] CTRL_REPORT       = 8'h19;
  localparam logic [7:0] CTRL_POLL         = 8'h1A;
  localparam logic [7:0] CTRL_WAIT_WORDS   = 8'h1B;
  localparam logic [7:0] CTRL_PIPELINE     = 8'h1C;
  localparam logic [7:0] CTRL_IDLE_WINDOW  = 8'h1D;
  localparam logic [7:0] CTRL_RESULT_RUN   = 8'h1E;
  localparam logic [7:0] CTRL_TEST_MODE    = 8'h1F;
  localparam logic [7:0] CTRL_RESULT_TIME  = 8'h20;
  localparam logic [7:0] CTRL_LATENCY_SPEC = 8'h21;
  localparam real        QUADS_PER_CYCLE_MIN = 3.2;

  localparam logic [1:0] RSV_RANDOM  = 2'd0;
  localparam logic [1:0] RSV_TOGGLE  = 2'd1;
  localparam logic [1:0] RSV_EDGES   = 2'd2;
  localparam logic [1:0] RSV_STRETCH = 2'd3;

  localparam logic [1:0] KIND_QUAD      = 2'd0;
  localparam logic [1:0] KIND_PRIM_END  = 2'd1;
  localparam logic [1:0] KIND_BIN_END   = 2'd2;
  localparam logic [1:0] KIND_MALFORMED = 2'd3;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         clk     = 1'b0;
  logic         hclk    = 1'b0;
  logic         rst_n   = 1'b1;
  logic         hresetn = 1'b1;

  logic [3:0]   rast_valid;
  logic [3:0]   rast_ready;
  logic [191:0] rast_quad;
  logic         prim_valid;
  logic         prim_ready;
  logic [127:0] prim_data;
  logic [3:0]   cov_valid;
  logic [3:0]   cov_ready;
  logic [95:0]  cov_data;
  logic         rsv_valid;
  logic         rsv_ready;
  logic [127:0] rsv_data;
  logic         rsv_last;
  logic         pm_flag;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic         ahb_hmastlock;
  logic         ahb_hready;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [23:0]  scan_in   = '0;
  logic [23:0]  scan_out;

  // Single slave on the bus, so its own hreadyout is the bus hready.
  assign ahb_hready = ahb_hreadyout;

  dtu_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .rast_valid    (rast_valid),
    .rast_ready    (rast_ready),
    .rast_quad     (rast_quad),
    .prim_valid    (prim_valid),
    .prim_ready    (prim_ready),
    .prim_data     (prim_data),
    .cov_valid     (cov_valid),
    .cov_ready     (cov_ready),
    .cov_data      (cov_data),
    .rsv_valid     (rsv_valid),
    .rsv_ready     (rsv_ready),
    .rsv_data      (rsv_data),
    .rsv_last      (rsv_last),
    .pm_flag       (pm_flag),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Cases
  // ==========================================================================
  logic [255:0] rast_mem [RAST_DEPTH];
  logic [191:0] prim_mem [PRIM_DEPTH];
  logic [127:0] ctrl_mem [CTRL_DEPTH];
  logic [27:0]  cov_mem  [COV_DEPTH];
  logic [143:0] rsv_mem  [RSV_DEPTH];

  int unsigned  cov_list  [4][COV_DEPTH];
  int unsigned  cov_count [4];
  int unsigned  cov_head  [4];
  int unsigned  rsv_count;
  int unsigned  rsv_head;
  int unsigned  rsv_repeat;
  int unsigned  rsv_word_index;
  bit           rsv_stalled;
  logic [128:0] rsv_stalled_word;

  string        test_name;
  int unsigned  seed;
  real          period_ns;

  // ==========================================================================
  // Bench state
  // ==========================================================================
  longint unsigned cycle;
  int unsigned     reset_cycles;
  longint unsigned progress_cycle;
  int unsigned     failures;
  bit              checks_armed;
  bit              finished;
  bit              tokens [256];

  // resolve stream under a steady ready
  longint unsigned rsv_first_cycle;
  bit              rsv_ready_held;

  // segment counters, cleared at every core reset
  int unsigned     segment_beats;
  int unsigned     segment_prims;
  int unsigned     segment_cov;
  int unsigned     segment_bins;
  int unsigned     segment_words;
  int unsigned     segment_prim_bins;

  // driver handshakes seen at the last rising edge
  bit              rast_taken;
  bit              prim_taken;

  // stream and ready settings
  int unsigned     cov_ready_pct [4];
  int unsigned     rsv_ready_pct;
  logic [1:0]      rsv_ready_mode;
  int unsigned     rsv_low_cycles;
  int unsigned     rsv_high_cycles;
  int unsigned     rsv_phase_cycles;
  int unsigned     gap_pct;
  bit              latency_check;
  bit              latency_log;
  int unsigned     ready_low_cycles;
  bit              reset_probe;
  logic [31:0]     random_state;

  // latency per lane, as handshake cycles of results still to come
  longint unsigned accept_cycle [4][$];
  int unsigned     latency_max;
  int unsigned     latency_max_split;
  int unsigned     latency_slice [4];
  int unsigned     latency_kind  [4][2];
  int unsigned     latency_spec  [4][2];

  // runs of results of a lane that must come in consecutive cycles
  int unsigned     run_first  [4][$];
  int unsigned     run_last   [4][$];
  longint unsigned run_cycle  [4];

  // results of a lane with an exact latency
  int unsigned     timed_result  [4][$];
  int unsigned     timed_latency [4][$];

  // throughput per rasterizer bin
  int unsigned     stat_bin;
  int unsigned     bin_quads     [MAX_BINS];
  int unsigned     bin_boundary  [MAX_BINS];
  longint unsigned bin_first     [MAX_BINS];
  longint unsigned bin_last      [MAX_BINS];
  int unsigned     bin_slice     [MAX_BINS][4];
  int unsigned     bin_access    [MAX_BINS][4][2];
  int unsigned     bin_writes    [MAX_BINS][4][2];
  int unsigned     result_count  [MAX_BINS];
  longint unsigned result_first  [MAX_BINS];
  longint unsigned result_last   [MAX_BINS];
  real             bin_first_ns  [MAX_BINS];
  real             bin_last_ns   [MAX_BINS];

  // kind-0 results still owed per rasterizer bin, for the bin-end order rule
  int unsigned     bin_owed      [256];
  bit              bin_end_early [4];

  // quads delivered per rasterizer bin, for the one clear depth rule
  logic [BIN_WORDS-1:0] touched_open;
  logic [BIN_WORDS-1:0] touched_bins [$];
  logic [BIN_WORDS-1:0] touched_resolving;
  bit              clear_seen;
  bit              clear_reported;
  int unsigned     clear_index;
  logic [127:0]    clear_word;
  int unsigned     rsv_mismatches;

  // planes at the primitive port per primitive bin
  int unsigned     prim_bin;
  int unsigned     prim_in_bin;
  int unsigned     burst_planes  [MAX_BINS];
  longint unsigned burst_first   [MAX_BINS];
  longint unsigned burst_last    [MAX_BINS];
  localparam int   BURST_PRIMS = 64;

  // ==========================================================================
  // Common functions
  // ==========================================================================
  task automatic fail(input string message);
    failures = failures + 1;
    $display("BENCH FAIL [cycle %0d, %0t] %s", cycle, $realtime, message);
    if (failures >= FAIL_LIMIT) begin
      $display("BENCH FAIL %0d errors, stopping", failures);
      $finish;
    end
  endtask

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(input int unsigned percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic logic [1:0] slice_of(input logic [5:0] qx, input logic [4:0] qy);
    return {qy[0] ^ qx[1], qx[0] ^ qy[1]};
  endfunction

  function automatic logic bank_of(input logic [5:0] qx, input logic [4:0] qy);
    return qx[1] ^ qy[1] ^ qx[2] ^ qy[2];
  endfunction

  function automatic int unsigned popcount8(input logic [7:0] value);
    int unsigned total = 0;
    for (int index = 0; index < 8; index++) total += value[index];
    return total;
  endfunction

  function automatic bit coverage_drained();
    for (int lane = 0; lane < 4; lane++) begin
      if (cov_head[lane] < cov_count[lane] && cov_mem[cov_list[lane][cov_head[lane]]][27:26] == 2'd0) begin
        return 1'b0;
      end
    end
    if (rsv_head < rsv_count && rsv_mem[rsv_head][143:140] == 4'd0) return 1'b0;
    return 1'b1;
  endfunction

  // ==========================================================================
  // Clocks and start-up
  // ==========================================================================
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.37;
    forever #1.0 hclk = ~hclk;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    latency_log = $test$plusargs("latency_log");
    random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 0) random_state = 32'h1;
    #0.1;
    rst_n   = 1'b0;
    hresetn = 1'b0;
  end

  // ---------------------------------------------------------------- case files
  initial begin
    for (int index = 0; index < COV_DEPTH; index++) cov_mem[index] = '1;
    for (int index = 0; index < RSV_DEPTH; index++) rsv_mem[index] = '1;
    for (int index = 0; index < RAST_DEPTH; index++) rast_mem[index] = {40'd0, 4'd6, 212'd0};
    for (int index = 0; index < PRIM_DEPTH; index++) prim_mem[index] = {60'd0, 4'd6, 128'd0};
    for (int index = 0; index < CTRL_DEPTH; index++) ctrl_mem[index] = '0;
    #0.01;
    $readmemh({"tests/cases/", test_name, ".rast.hex"}, rast_mem);
    $readmemh({"tests/cases/", test_name, ".prim.hex"}, prim_mem);
    $readmemh({"tests/cases/", test_name, ".ctrl.hex"}, ctrl_mem);
    $readmemh({"tests/cases/", test_name, ".cov.hex"}, cov_mem);
    $readmemh({"tests/cases/", test_name, ".rsv.hex"}, rsv_mem);
    for (int lane = 0; lane < 4; lane++) begin
      cov_count[lane] = 0;
      cov_head[lane]  = 0;
    end
    for (int index = 0; index < COV_DEPTH; index++) begin
      if (cov_mem[index][27:26] == 2'd3) break;
      cov_list[cov_mem[index][25:24]][cov_count[cov_mem[index][25:24]]] = index;
      cov_count[cov_mem[index][25:24]] += 1;
    end
    rsv_count = 0;
    while (rsv_count < RSV_DEPTH && rsv_mem[rsv_count][143:140] != 4'hF) rsv_count++;
    if (ctrl_mem[0] == '0 && rast_mem[0][199:196] == STREAM_END) begin
      fail({"no case files for test ", test_name});
    end
    $display("BENCH test %s seed %0d period %0.3f ns: %0d+%0d+%0d+%0d results, %0d resolve entries",
             test_name, seed, period_ns, cov_count[0], cov_count[1], cov_count[2], cov_count[3],
             rsv_count);
  end

  // ==========================================================================
  // Monitor (rising edge of clk)
  // ==========================================================================
  initial begin
    cycle          = 0;
    reset_cycles   = 0;
    progress_cycle = 0;
    failures       = 0;
    checks_armed   = 1'b0;
    finished       = 1'b0;
    segment_beats  = 0;
    segment_prims  = 0;
    segment_cov    = 0;
    segment_bins   = 0;
    segment_words  = 0;
    segment_prim_bins = 0;
    rsv_head       = 0;
    rsv_repeat     = 0;
    rsv_word_index = 0;
    rsv_stalled    = 1'b0;
    rsv_ready_held = 1'b0;
    latency_max    = 0;
    latency_max_split = 0;
    stat_bin       = 0;
    prim_bin       = 0;
    prim_in_bin    = 0;
    touched_open   = '0;
    touched_resolving = '1;
    clear_seen     = 1'b0;
    clear_reported = 1'b0;
    clear_index    = 0;
    clear_word     = '0;
    rsv_mismatches = 0;
    for (int bin = 0; bin < 256; bin++) bin_owed[bin] = 0;
    for (int lane = 0; lane < 4; lane++) bin_end_early[lane] = 1'b0;
    for (int slice = 0; slice < 4; slice++) begin
      latency_slice[slice] = 0;
      latency_kind[slice]  = '{0, 0};
      latency_spec[slice]  = '{0, 0};
    end
    for (int bin = 0; bin < MAX_BINS; bin++) begin
      bin_quads[bin]    = 0;
      result_count[bin] = 0;
      bin_boundary[bin] = 0;
      burst_planes[bin] = 0;
      for (int slice = 0; slice < 4; slice++) begin
        bin_slice[bin][slice] = 0;
        for (int bank = 0; bank < 2; bank++) begin
          bin_access[bin][slice][bank] = 0;
          bin_writes[bin][slice][bank] = 0;
        end
      end
    end
  end

  always @(posedge clk) begin
    logic [47:0] lane_word;
    logic [23:0] result;
    logic [27:0] expected;
    logic [143:0] entry;
    longint unsigned accepted;
    int unsigned latency;
    logic [1:0] owner;
    logic bank;
    int unsigned index;

    cycle = cycle + 1;
    reset_cycles = rst_n ? 0 : reset_cycles + 1;
    rast_taken = 1'b0;
    prim_taken = 1'b0;
    if (cycle == 4) checks_armed = 1'b1;
    if (cycle > CYCLE_LIMIT) begin
      fail("watchdog: cycle limit reached");
      $finish;
    end
    if (!finished && cycle - progress_cycle > STALL_LIMIT) begin
      $display("BENCH FAIL watchdog: no progress for %0d cycles (segment beats %0d prims %0d results %0d bins %0d)",
               STALL_LIMIT, segment_beats, segment_prims, segment_cov, segment_bins);
      $display("BENCH state: rasterizer entry %0d op %0d offered %0d, primitive entry %0d op %0d offered %0d, control entry %0d",
               rast_index, rast_mem[rast_index][199:196], rast_offer, prim_index,
               prim_mem[prim_index][131:128], prim_offer, ctrl_index);
      $display("BENCH state: rast_ready %b prim_ready %b cov_valid %b rsv_valid %b, primitive bin ends %0d, bins resolved %0d",
               rast_ready, prim_ready, cov_valid, rsv_valid, segment_prim_bins, segment_bins);
      for (int lane = 0; lane < 4; lane++) begin
        $display("BENCH state: lane %0d result %0d of %0d, next expected %06h", lane, cov_head[lane],
                 cov_count[lane], cov_mem[cov_list[lane][cov_head[lane]]][23:0]);
      end
      fail("watchdog: design or bench stalled");
      $finish;
    end

    // ------------------------------------------------------------ port rules
    if (checks_armed) begin
      if (rast_ready !== {4{rast_ready[0]}}) fail($sformatf("rast_ready lanes differ: %b", rast_ready));
      if (!rst_n) begin
        if ((rast_valid & rast_ready) != 4'b0) fail("rasterizer beat accepted during core reset");
        if (prim_valid && prim_ready) fail("primitive accepted during core reset");
        if (cov_valid != 4'b0) fail("cov_valid high during core reset");
        if (rsv_valid) fail("rsv_valid high during core reset");
      end
      if (reset_cycles > 2 && pm_flag !== 1'b0) fail("pm_flag high during core reset");
      if (ready_low_cycles != 0) begin
        ready_low_cycles = ready_low_cycles - 1;
        if (rast_ready != 4'b0 || prim_ready) fail("ready high before the configuration could arrive");
      end
    end

    // ------------------------------------------------------------ rasterizer
    if (rst_n && checks_armed && (rast_valid & rast_ready) != 4'b0) begin
      rast_taken     = 1'b1;
      progress_cycle = cycle;
      segment_beats  = segment_beats + 1;
      for (int lane = 0; lane < 4; lane++) begin
        if (!(rast_valid[lane] && rast_ready[lane])) continue;
        lane_word = rast_quad[48 * lane +: 48];
        case (lane_word[1:0])
          KIND_QUAD: begin
            accept_cycle[lane].push_back(cycle | (longint'(lane_word[24]) << 62)
                                         | (longint'(stat_bin[7:0]) << 40));
            if (stat_bin < MAX_BINS) begin
              if (bin_quads[stat_bin] == 0) begin
                bin_first[stat_bin]    = cycle;
                bin_first_ns[stat_bin] = $realtime;
              end
              bin_last[stat_bin]    = cycle;
              bin_last_ns[stat_bin] = $realtime;
              bin_quads[stat_bin] += 1;
              bin_boundary[stat_bin] += lane_word[24];
              owner = slice_of(lane_word[7:2], lane_word[12:8]);
              bank  = bank_of(lane_word[7:2], lane_word[12:8]);
              bin_slice[stat_bin][owner]        += 1;
              bin_access[stat_bin][owner][bank] += 1 + lane_word[24];
              bin_writes[stat_bin][owner][bank] += 1;
            end
            bin_owed[stat_bin[7:0]] += 1;
            touched_open[{lane_word[12:8], lane_word[7:2]}] = 1'b1;
          end
          KIND_BIN_END: begin
            accept_cycle[lane].push_back(cycle | (64'd1 << 63) | (longint'(stat_bin[7:0]) << 40));
            touched_bins.push_back(touched_open);
            touched_open = '0;
            stat_bin = stat_bin + 1;
          end
          default: begin
          end
        endcase
      end
    end

    // ------------------------------------------------------------ primitives
    if (rst_n && checks_armed && prim_valid && prim_ready) begin
      prim_taken     = 1'b1;
      progress_cycle = cycle;
      segment_prims  = segment_prims + 1;
      if (prim_data[108]) begin
        prim_bin    = prim_bin + 1;
        prim_in_bin = 0;
        segment_prim_bins = segment_prim_bins + 1;
      end else if (prim_bin < MAX_BINS) begin
        if (prim_in_bin < BURST_PRIMS) begin
          if (prim_in_bin == 0) burst_first[prim_bin] = cycle;
          burst_last[prim_bin] = cycle;
          burst_planes[prim_bin] += popcount8(prim_data[103:96]);
        end
        prim_in_bin = prim_in_bin + 1;
      end
    end

    // ------------------------------------------------------------ bin-end order
    // A bin-end result may be offered only after every result of its bin has
    // been taken on every lane, so one taken at this same edge is still owed.
    for (int lane = 0; lane < 4; lane++) begin
      string owing;
      string action;
      if (!(rst_n && checks_armed && cov_valid[lane]) || accept_cycle[lane].size() == 0) continue;
      accepted = accept_cycle[lane][0];
      if (!accepted[63] || bin_owed[accepted[47:40]] == 0 || bin_end_early[lane]) continue;
      owing = "";
      for (int other = 0; other < 4; other++) begin
        for (int position = 0; position < accept_cycle[other].size(); position++) begin
          if (!accept_cycle[other][position][63] && accept_cycle[other][position][47:40] == accepted[47:40]) begin
            owing = {owing, $sformatf(" %0d", other)};
            break;
          end
        end
      end
      action = cov_ready[lane] ? "taken" : "offered";
      fail($sformatf("lane %0d: bin-end result of bin %0d %s before every result of the bin was taken (%0d owed, on lanes%s)",
                     lane, accepted[47:40], action, bin_owed[accepted[47:40]], owing));
      bin_end_early[lane] = 1'b1;
    end

    // ------------------------------------------------------------ coverage
    for (int lane = 0; lane < 4; lane++) begin
      if (!(rst_n && checks_armed && cov_valid[lane] && cov_ready[lane])) continue;
      progress_cycle = cycle;
      segment_cov    = segment_cov + 1;
      result         = cov_data[24 * lane +: 24];
      if (cov_head[lane] >= cov_count[lane]) begin
        fail($sformatf("lane %0d: unexpected coverage %06h", lane, result));
        continue;
      end
      expected = cov_mem[cov_list[lane][cov_head[lane]]];
      if (expected[27:26] != 2'd0) begin
        fail($sformatf("lane %0d: coverage %06h after the end of the segment", lane, result));
        continue;
      end
      while (run_last[lane].size() != 0 && cov_head[lane] > run_last[lane][0]) begin
        void'(run_first[lane].pop_front());
        void'(run_last[lane].pop_front());
      end
      if (run_first[lane].size() != 0 && cov_head[lane] >= run_first[lane][0]) begin
        if (cov_head[lane] != run_first[lane][0] && cycle != run_cycle[lane] + 1) begin
          fail($sformatf("lane %0d result %0d: %0d cycles after the one before, expected the next cycle",
                         lane, cov_head[lane], cycle - run_cycle[lane]));
        end
        run_cycle[lane] = cycle;
      end
      index = cov_head[lane];
      if (result !== expected[23:0]) begin
        fail($sformatf("lane %0d result %0d: expected %06h (kind %0d qx %0d qy %0d pass %h tag %0d last %0d), got %06h (kind %0d qx %0d qy %0d pass %h tag %0d last %0d)",
                       lane, cov_head[lane], expected[23:0], expected[0], expected[6:1], expected[11:7],
                       expected[15:12], expected[22:16], expected[23], result, result[0], result[6:1],
                       result[11:7], result[15:12], result[22:16], result[23]));
      end
      cov_head[lane] += 1;
      if (accept_cycle[lane].size() == 0) begin
        fail($sformatf("lane %0d: result without an accepted entry", lane));
        continue;
      end
      accepted = accept_cycle[lane].pop_front();
      latency  = int'(cycle - accepted[39:0]);
      if (accepted[63]) bin_end_early[lane] = 1'b0;
      else if (bin_owed[accepted[47:40]] != 0) bin_owed[accepted[47:40]] -= 1;
      if (timed_result[lane].size() != 0 && timed_result[lane][0] == index) begin
        if (latency != timed_latency[lane][0]) begin
          fail($sformatf("lane %0d result %0d (quad %0d, %0d): latency %0d cycles, expected exactly %0d",
                         lane, index, result[6:1], result[11:7], latency, timed_latency[lane][0]));
        end
        void'(timed_result[lane].pop_front());
        void'(timed_latency[lane].pop_front());
      end
      if (!accepted[63] && accepted[47:40] < MAX_BINS) begin
        if (result_count[accepted[47:40]] == 0) result_first[accepted[47:40]] = cycle;
        result_last[accepted[47:40]]   = cycle;
        result_count[accepted[47:40]] += 1;
      end
      if (!accepted[63] && !result[0] && latency_check) begin
        if (latency > latency_max) latency_max = latency;
        if (accepted[62] && latency > latency_max_split) latency_max_split = latency;
        owner = slice_of(result[6:1], result[11:7]);
        if (latency > latency_slice[owner]) latency_slice[owner] = latency;
        if (latency > latency_kind[owner][accepted[62]]) latency_kind[owner][accepted[62]] = latency;
        if (latency_log) begin
          $display("BENCH latency lane %0d quad (%0d, %0d) split %0d: %0d cycles", lane, result[6:1],
                   result[11:7], accepted[62], latency);
        end
        if (latency > LATENCY_LIMIT) begin
          fail($sformatf("lane %0d: latency %0d cycles for quad (%0d, %0d), limit %0d",
                         lane, latency, result[6:1], result[11:7], LATENCY_LIMIT));
        end
      end
    end

    // ------------------------------------------------------------ resolve
    if (rst_n && checks_armed && rsv_stalled) begin
      if (!rsv_valid) begin
        fail($sformatf("rsv_valid withdrawn at word %0d while not taken", rsv_word_index));
      end else if ({rsv_last, rsv_data} !== rsv_stalled_word) begin
        fail($sformatf("resolve word %0d changed while not taken: %0d %032h, then %0d %032h",
                       rsv_word_index, rsv_stalled_word[128], rsv_stalled_word[127:0], rsv_last, rsv_data));
      end
    end
    rsv_stalled      = rst_n && rsv_valid && !rsv_ready;
    rsv_stalled_word = {rsv_last, rsv_data};

    // A slice starts its resolve only once its result store has room, so a
    // low cov_ready can delay the words of one slice as well.
    if (!rsv_ready || cov_ready != 4'hF) rsv_ready_held = 1'b0;

    if (rst_n && checks_armed && rsv_valid && rsv_ready) begin
      progress_cycle = cycle;
      if (rsv_head >= rsv_count || rsv_mem[rsv_head][143:140] != 4'd0) begin
        fail($sformatf("unexpected resolve word %032h", rsv_data));
      end else begin
        entry = rsv_mem[rsv_head];
        if (rsv_word_index == 0) rsv_mismatches = 0;

        // Only the first wrong word of a bin is a failure of its own, so that
        // one bad bin leaves room under the failure limit for the checks below.
        if (rsv_data !== entry[127:0]) begin
          if (rsv_mismatches == 0) begin
            fail($sformatf("bin %0d resolve word %0d (qx %0d qy %0d): expected %032h, got %032h",
                           segment_bins, rsv_word_index, rsv_word_index % 64, rsv_word_index / 64,
                           entry[127:0], rsv_data));
          end
          rsv_mismatches = rsv_mismatches + 1;
        end
        if (rsv_word_index == BIN_WORDS - 1 && rsv_mismatches > 1) begin
          $display("BENCH bin %0d: %0d of %0d resolve words differ from the expected", segment_bins,
                   rsv_mismatches, BIN_WORDS);
        end

        // one clear depth in every word that no quad of the bin touched
        if (rsv_word_index == 0) begin
          clear_seen     = 1'b0;
          clear_reported = 1'b0;
          touched_resolving = (touched_bins.size() != 0) ? touched_bins.pop_front() : '1;
        end
        if (!touched_resolving[rsv_word_index]) begin
          if (!clear_seen) begin
            clear_seen  = 1'b1;
            clear_index = rsv_word_index;
            clear_word  = {4{rsv_data[31:0]}};
          end
          if (!clear_reported && rsv_data !== clear_word) begin
            fail($sformatf("bin %0d: cleared word %0d (qx %0d qy %0d) reads %032h, cleared word %0d read %032h; a bin has one clear depth",
                           segment_bins, rsv_word_index, rsv_word_index % 64, rsv_word_index / 64,
                           rsv_data, clear_index, clear_word));
            clear_reported = 1'b1;
          end
        end
        if (rsv_last !== (rsv_word_index == BIN_WORDS - 1)) begin
          fail($sformatf("rsv_last %0d at word %0d", rsv_last, rsv_word_index));
        end

        // The slices leave one idle cycle where the raster reaches the next
        // pair of rows, so a bin under a steady ready takes 15 cycles more.
        if (rsv_word_index == 0) begin
          rsv_first_cycle = cycle;
          rsv_ready_held  = cov_ready == 4'hF;
        end
        if (rsv_word_index == BIN_WORDS - 1 && rsv_ready_held && cycle - rsv_first_cycle + 1 > RSV_SPAN_MAX) begin
          fail($sformatf("bin %0d streamed in %0d cycles with rsv_ready high, limit %0d",
                         segment_bins, cycle - rsv_first_cycle + 1, RSV_SPAN_MAX));
        end

        rsv_repeat    = rsv_repeat + 1;
        segment_words = segment_words + 1;
        if (rsv_repeat > entry[139:128]) begin
          rsv_repeat = 0;
          rsv_head   = rsv_head + 1;
        end
        if (rsv_word_index == BIN_WORDS - 1) begin
          rsv_word_index = 0;
          segment_bins   = segment_bins + 1;
        end else begin
          rsv_word_index = rsv_word_index + 1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- AHB reset rule
  // Every edge with hresetn low, and the first edge after the release, sees
  // ahb_hreadyout high and OKAY, whatever response was under way.
  bit hresetn_low_before;
  initial hresetn_low_before = 1'b0;

  always @(posedge hclk) begin
    string moment;
    moment = "with hresetn low";
    if (hresetn) moment = "right after the hresetn release";
    if (checks_armed && (!hresetn || hresetn_low_before)) begin
      if (ahb_hreadyout !== 1'b1) fail($sformatf("ahb_hreadyout %b at an hclk edge %s", ahb_hreadyout, moment));
      if (ahb_hresp !== 1'b0) fail($sformatf("ahb_hresp %b (ERROR) at an hclk edge %s", ahb_hresp, moment));
    end
    hresetn_low_before = !hresetn;
  end

  // ---------------------------------------------------------------- sensor watchdog
  int unsigned sensor_wait;
  initial sensor_wait = 0;
  always @(posedge clk) begin
    if (sensor_phase == 1 || sensor_phase == 3) sensor_wait = sensor_wait + 1;
    else sensor_wait = 0;
    if (sensor_wait == 2000) fail($sformatf("sensor handshake stuck in phase %0d", sensor_phase));
  end

  // ==========================================================================
  // Core reset bookkeeping
  // ==========================================================================
  // Drops what the segment still owed: results of entries lost in the reset are
  // skipped up to the segment marker, and the streams move to the next segment.
  bit rast_skip;
  bit prim_skip;

  task automatic flush_segment();
    for (int lane = 0; lane < 4; lane++) begin
      while (cov_head[lane] < cov_count[lane] && cov_mem[cov_list[lane][cov_head[lane]]][27:26] == 2'd0) begin
        cov_head[lane] += 1;
      end
      if (cov_head[lane] < cov_count[lane]) cov_head[lane] += 1;
      else fail($sformatf("lane %0d: no segment marker in the expected coverage", lane));
      accept_cycle[lane].delete();
    end
    while (rsv_head < rsv_count && rsv_mem[rsv_head][143:140] == 4'd0) rsv_head++;
    if (rsv_head < rsv_count) rsv_head++;
    else fail("no segment marker in the expected resolve stream");
    rsv_repeat     = 0;
    rsv_word_index = 0;
    segment_beats  = 0;
    segment_prims  = 0;
    segment_cov    = 0;
    segment_bins   = 0;
    segment_words  = 0;
    segment_prim_bins = 0;
    rsv_mismatches = 0;
    touched_open   = '0;
    touched_bins.delete();
    touched_resolving = '1;
    for (int bin = 0; bin < 256; bin++) bin_owed[bin] = 0;
    for (int lane = 0; lane < 4; lane++) bin_end_early[lane] = 1'b0;
    rast_skip      = 1'b1;
    prim_skip      = 1'b1;
  endtask

  // ==========================================================================
  // Rasterizer driver (drives 50 ps after the falling edge of clk)
  // ==========================================================================
  int unsigned rast_index;
  int unsigned rast_gap;
  bit          rast_offer;

  function automatic bit stream_condition(input logic [3:0] op, input int unsigned argument);
    case (op)
      STREAM_WAIT_TOKEN: return tokens[argument[7:0]];
      STREAM_WAIT_BINS:  return segment_bins >= argument;
      STREAM_WAIT_COV:   return segment_cov >= argument;
      STREAM_WAIT_PRIM:  return segment_prims >= argument;
      STREAM_WAIT_RAST:  return segment_beats >= argument;
      default:           return 1'b1;
    endcase
  endfunction

  initial begin
    rast_index = 0;
    rast_gap   = 0;
    rast_offer = 1'b0;
    rast_skip  = 1'b0;
    rast_valid = '0;
    rast_quad  = '0;
  end

  always @(negedge clk) begin
    logic [255:0] entry;
    #0.05;
    if (rast_offer && rast_taken) begin
      rast_offer = 1'b0;
      rast_index = rast_index + 1;
      rast_gap   = 0;
      rast_valid = '0;
    end
    if (rast_skip) begin
      rast_offer = 1'b0;
      while (rast_index < RAST_DEPTH && rast_mem[rast_index][199:196] != STREAM_SEGMENT) rast_index++;
      rast_index = rast_index + 1;
      rast_skip  = 1'b0;
    end
    if (!rst_n) begin
      rast_offer = 1'b0;
      if (reset_probe) begin
        rast_valid = 4'hF;
        rast_quad  = {4{48'h0000_0001_E000}};
      end else begin
        rast_valid = '0;
      end
    end else if (!rast_offer && checks_armed) begin
      rast_valid = '0;
      forever begin
        entry = rast_mem[rast_index];
        if (entry[199:196] == STREAM_ITEM) begin
          if (rast_gap < entry[215:200] || (gap_pct != 0 && chance(gap_pct))) begin
            rast_gap = rast_gap + 1;
          end else begin
            rast_valid = entry[195:192];
            rast_quad  = entry[191:0];
            rast_offer = 1'b1;
          end
          break;
        end else if (entry[199:196] == STREAM_POST_TOKEN) begin
          tokens[entry[223:216]] = 1'b1;
          rast_index = rast_index + 1;
        end else if (entry[199:196] == STREAM_SEGMENT || entry[199:196] == STREAM_END) begin
          break;
        end else if (stream_condition(entry[199:196], entry[247:216])) begin
          rast_index = rast_index + 1;
        end else begin
          break;
        end
      end
    end
  end

  // ==========================================================================
  // Primitive driver
  // ==========================================================================
  int unsigned prim_index;
  int unsigned prim_gap;
  bit          prim_offer;

  initial begin
    prim_index = 0;
    prim_gap   = 0;
    prim_offer = 1'b0;
    prim_skip  = 1'b0;
    prim_valid = 1'b0;
    prim_data  = '0;
  end

  always @(negedge clk) begin
    logic [191:0] entry;
    #0.05;
    if (prim_offer && prim_taken) begin
      prim_offer = 1'b0;
      prim_index = prim_index + 1;
      prim_gap   = 0;
      prim_valid = 1'b0;
    end
    if (prim_skip) begin
      prim_offer = 1'b0;
      while (prim_index < PRIM_DEPTH && prim_mem[prim_index][131:128] != STREAM_SEGMENT) prim_index++;
      prim_index = prim_index + 1;
      prim_skip  = 1'b0;
    end
    if (!rst_n) begin
      prim_offer = 1'b0;
      prim_valid = reset_probe;
      prim_data  = {20'd0, 1'b0, 1'b1, 3'd7, 8'h01, 96'h3F00_0000_0000_0000_0000_0000};
    end else if (!prim_offer && checks_armed) begin
      prim_valid = 1'b0;
      forever begin
        entry = prim_mem[prim_index];
        if (entry[131:128] == STREAM_ITEM) begin
          if (prim_gap < entry[147:132] || (gap_pct != 0 && chance(gap_pct))) begin
            prim_gap = prim_gap + 1;
          end else begin
            prim_valid = 1'b1;
            prim_data  = entry[127:0];
            prim_offer = 1'b1;
          end
          break;
        end else if (entry[131:128] == STREAM_POST_TOKEN) begin
          tokens[entry[155:148]] = 1'b1;
          prim_index = prim_index + 1;
        end else if (entry[131:128] == STREAM_SEGMENT || entry[131:128] == STREAM_END) begin
          break;
        end else if (stream_condition(entry[131:128], entry[179:148])) begin
          prim_index = prim_index + 1;
        end else begin
          break;
        end
      end
    end
  end

  // ==========================================================================
  // Result ready
  // ==========================================================================
  initial begin
    for (int lane = 0; lane < 4; lane++) cov_ready_pct[lane] = 100;
    rsv_ready_pct    = 100;
    rsv_ready_mode   = RSV_RANDOM;
    rsv_low_cycles   = 0;
    rsv_high_cycles  = 0;
    rsv_phase_cycles = 0;
    gap_pct          = 0;
    cov_ready        = 4'hF;
    rsv_ready        = 1'b1;
  end

  function automatic bit rsv_edge_offered();
    return rsv_valid && (rsv_word_index == 0 || rsv_word_index == BIN_WORDS - 1);
  endfunction

  always @(negedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      cov_ready[lane] = (cov_ready_pct[lane] >= 100) ? 1'b1 : chance(cov_ready_pct[lane]);
    end

    // resolve ready pattern
    case (rsv_ready_mode)
      RSV_TOGGLE: rsv_ready = ~rsv_ready;
      RSV_EDGES: begin
        if (!rsv_edge_offered()) begin
          rsv_phase_cycles = 0;
          rsv_ready        = 1'b1;
        end else if (rsv_phase_cycles < rsv_low_cycles) begin
          rsv_phase_cycles = rsv_phase_cycles + 1;
          rsv_ready        = 1'b0;
        end else begin
          rsv_ready = 1'b1;
        end
      end
      RSV_STRETCH: begin
        rsv_ready        = rsv_phase_cycles >= rsv_low_cycles;
        rsv_phase_cycles = rsv_phase_cycles + 1;
        if (rsv_phase_cycles >= rsv_low_cycles + rsv_high_cycles) rsv_phase_cycles = 0;
      end
      default: rsv_ready = (rsv_ready_pct >= 100) ? 1'b1 : chance(rsv_ready_pct);
    endcase
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================
  logic        ahb_ready_seen;
  logic        ahb_resp_seen;
  logic [31:0] ahb_rdata_seen;

  always @(posedge hclk) begin
    ahb_ready_seen = ahb_hreadyout;
    ahb_resp_seen  = ahb_hresp;
    ahb_rdata_seen = ahb_hrdata;
  end

  initial begin
    ahb_hsel      = 1'b0;
    ahb_haddr     = '0;
    ahb_htrans    = 2'b00;
    ahb_hwrite    = 1'b0;
    ahb_hsize     = 3'd2;
    ahb_hburst    = 3'd0;
    ahb_hprot     = 4'h3;
    ahb_hmastlock = 1'b0;
    ahb_hwdata    = '0;
  end

  // One transfer with an idle cycle behind it; the bus is otherwise idle.
  task automatic ahb_transfer(input logic [11:0] address, input bit write, input logic [2:0] size,
                              input logic [31:0] data, input bit select, input bit active,
                              output logic [31:0] read_data, output bit error);
    int unsigned waits;
    bit          error_first;
    logic [31:0] lanes;
    case (size)
      3'd0:    lanes = 32'hFF << (8 * address[1:0]);
      3'd1:    lanes = 32'hFFFF << (16 * address[1]);
      default: lanes = 32'hFFFF_FFFF;
    endcase
    @(negedge hclk);
    ahb_hsel      = select;
    ahb_haddr     = address;
    ahb_htrans    = active ? 2'b10 : 2'b00;
    ahb_hwrite    = write;
    ahb_hsize     = size;
    ahb_hburst    = 3'(next_random());
    ahb_hprot     = 4'(next_random());
    ahb_hmastlock = next_random() & 1;
    ahb_hwdata    = next_random();
    @(negedge hclk);
    if (!ahb_ready_seen) fail("hready low in the address phase of an idle bus");
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr  = 12'(next_random());
    ahb_hwrite = next_random() & 1;
    ahb_hwdata = write ? (data & lanes) | (next_random() & ~lanes) : next_random();
    waits       = 0;
    error_first = 1'b0;
    @(negedge hclk);
    while (!ahb_ready_seen) begin
      if (ahb_resp_seen) error_first = 1'b1;
      waits = waits + 1;
      if (waits > 16) begin
        fail($sformatf("AHB transfer at %03h never completes", address));
        break;
      end
      @(negedge hclk);
    end
    read_data = ahb_rdata_seen;
    error     = ahb_resp_seen;
    if (select && active) begin
      if (error && !(error_first && waits == 1)) begin
        fail($sformatf("AHB ERROR at %03h is not the two-cycle response (%0d wait states)", address, waits));
      end
      if (!error && waits != 0) fail($sformatf("AHB OKAY at %03h took %0d wait states", address, waits));
    end else if (error || waits != 0) begin
      fail($sformatf("AHB transfer with hsel %0d htrans %0d at %03h was answered", select, active, address));
    end
    progress_cycle = cycle;
  endtask

  // Address phase to an unmapped offset, left in the first cycle of its ERROR
  // response so that hresetn can fall inside the response.
  task automatic ahb_error_start(input logic [11:0] address, input bit write);
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize  = 3'd2;
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = next_random();
    if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b1) begin
      fail($sformatf("no ERROR response at %03h to reset in (hreadyout %b hresp %b)", address,
                     ahb_hreadyout, ahb_hresp));
    end
    progress_cycle = cycle;
  endtask

  // Back-to-back transfers taken from the control entries after a pipeline entry:
  // each address phase overlaps the data phase of the transfer before it.
  task automatic ahb_drive_address(input logic [127:0] entry);
    ahb_hsel      = 1'b1;
    ahb_haddr     = entry[43:32];
    ahb_htrans    = 2'b10;
    ahb_hwrite    = (entry[7:0] == CTRL_WRITE);
    ahb_hsize     = (entry[7:0] == CTRL_WRITE) ? entry[10:8] : 3'd2;
    ahb_hburst    = 3'(next_random());
    ahb_hprot     = 4'(next_random());
    ahb_hmastlock = next_random() & 1;
  endtask

  task automatic ahb_pipeline(input int unsigned first, input int unsigned count);
    logic [127:0] entry;
    logic [127:0] previous;
    @(negedge hclk);
    ahb_drive_address(ctrl_mem[first]);
    for (int unsigned index = 0; index <= count; index++) begin
      @(negedge hclk);
      if (!ahb_ready_seen || ahb_resp_seen) begin
        fail($sformatf("pipelined transfer %0d: hready %0d hresp %0d", index, ahb_ready_seen, ahb_resp_seen));
      end
      if (index > 0) begin
        previous = ctrl_mem[first + index - 1];
        if (previous[7:0] == CTRL_READ && (ahb_rdata_seen & previous[127:96]) !== (previous[95:64] & previous[127:96])) begin
          fail($sformatf("pipelined read of %03h: expected %08h under mask %08h, got %08h",
                         previous[43:32], previous[95:64], previous[127:96], ahb_rdata_seen));
        end
      end
      if (index < count) begin
        entry      = ctrl_mem[first + index];
        ahb_hwdata = (entry[7:0] == CTRL_WRITE) ? entry[95:64] : next_random();
      end
      if (index + 1 < count) begin
        ahb_drive_address(ctrl_mem[first + index + 1]);
      end else begin
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
      end
    end
    progress_cycle = cycle;
  endtask

  // ==========================================================================
  // Control program
  // ==========================================================================
  int unsigned ctrl_index;
  int unsigned ctrl_max_cycles_seen;

  task automatic wait_until_clk(input logic [7:0] op, input int unsigned argument);
    forever begin
      @(negedge clk);
      case (op)
        CTRL_WAIT_TOKEN: if (tokens[argument[7:0]]) break;
        CTRL_WAIT_RAST:  if (segment_beats >= argument) break;
        CTRL_WAIT_PRIM:  if (segment_prims >= argument) break;
        CTRL_WAIT_COV:   if (segment_cov >= argument) break;
        CTRL_WAIT_BINS:  if (segment_bins >= argument) break;
        CTRL_WAIT_WORDS: if (segment_words >= argument) break;
        CTRL_WAIT_PHASE: if (sensor_phase == argument) break;
        CTRL_WAIT_SENSED: if (sensor_completed >= argument) break;
        default: break;
      endcase
    end
  endtask

  function automatic bit streams_idle();
    logic [3:0] rast_op;
    logic [3:0] prim_op;
    rast_op = rast_mem[rast_index][199:196];
    prim_op = prim_mem[prim_index][131:128];
    return !rast_offer && !prim_offer
        && (rast_op == STREAM_SEGMENT || rast_op == STREAM_END)
        && (prim_op == STREAM_SEGMENT || prim_op == STREAM_END);
  endfunction

  // Quad throughput over the bins in quad_bins, plane rate over the results of the
  // bins in plane_bins, where every quad has a plane of its own.
  task automatic report_workload(input logic [31:0] quad_bins, input logic [31:0] plane_bins);
    longint unsigned span;
    longint unsigned total_span;
    longint unsigned total_quads;
    longint unsigned total_boundary;
    longint unsigned slice_quads [4];
    longint unsigned bank_ops [4][2];
    longint unsigned plane_span;
    longint unsigned plane_total;
    longint unsigned accept_span;
    longint unsigned accept_total;
    real             rate;
    real             start_ns;
    real             end_ns;
    start_ns       = 0.0;
    end_ns         = 0.0;
    total_span     = 0;
    total_quads    = 0;
    total_boundary = 0;
    plane_span     = 0;
    plane_total    = 0;
    accept_span    = 0;
    accept_total   = 0;
    for (int slice = 0; slice < 4; slice++) begin
      slice_quads[slice] = 0;
      bank_ops[slice][0] = 0;
      bank_ops[slice][1] = 0;
    end
    for (int bin = 0; bin < MAX_BINS && bin < stat_bin; bin++) begin
      if (bin_quads[bin] == 0) continue;
      span = bin_last[bin] - bin_first[bin] + 1;
      $display("BENCH bin %0d: %0d quads (%0d boundary) accepted in %0d cycles, %0.3f quads per cycle",
               bin, bin_quads[bin], bin_boundary[bin], span, real'(bin_quads[bin]) / real'(span));
      if (plane_bins[bin]) begin
        plane_span  += result_last[bin] - result_first[bin] + 1;
        plane_total += result_count[bin];
        accept_span  += burst_last[bin] - burst_first[bin] + 2;
        accept_total += burst_planes[bin];
      end
      if (!quad_bins[bin]) continue;
      if (total_span == 0) start_ns = bin_first_ns[bin];
      end_ns          = bin_last_ns[bin];
      total_span     += span;
      total_quads    += bin_quads[bin];
      total_boundary += bin_boundary[bin];
      for (int slice = 0; slice < 4; slice++) begin
        slice_quads[slice] += bin_slice[bin][slice];
        for (int bank = 0; bank < 2; bank++) begin
          bank_ops[slice][bank] += bin_access[bin][slice][bank] + bin_writes[bin][slice][bank];
        end
      end
    end
    if (total_span == 0) begin
      fail("workload report without quads");
      return;
    end
    rate = real'(total_quads) / real'(total_span);
    $display("FIGURE quads_per_cycle %0.4f", rate);
    if (rate < QUADS_PER_CYCLE_MIN) begin
      fail($sformatf("throughput %0.4f quads per cycle, target %0.1f", rate, QUADS_PER_CYCLE_MIN));
    end
    $display("FIGURE boundary_fraction %0.4f", real'(total_boundary) / real'(total_quads));
    if (plane_span != 0) begin
      $display("FIGURE planes_per_cycle %0.4f", real'(plane_total) / real'(plane_span));
      $display("FIGURE planes_accepted_per_cycle %0.4f", real'(accept_total) / real'(accept_span));
    end
    for (int slice = 0; slice < 4; slice++) begin
      $display("FIGURE slice%0d_quads_per_cycle %0.4f", slice, real'(slice_quads[slice]) / real'(total_span));
      for (int bank = 0; bank < 2; bank++) begin
        $display("FIGURE slice%0d_bank%0d_ops_per_cycle %0.4f", slice, bank,
                 real'(bank_ops[slice][bank]) / real'(total_span));
      end
    end
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", end_ns);
  endtask

  initial begin
    logic [127:0] entry;
    logic [7:0]   op;
    logic [7:0]   flags;
    logic [15:0]  aux;
    logic [31:0]  address;
    logic [31:0]  data;
    logic [31:0]  mask;
    logic [31:0]  read_data;
    bit           error;
    int unsigned  tries;

    ctrl_index       = 0;
    latency_check    = 1'b0;
    ready_low_cycles = 0;
    reset_probe      = 1'b0;
    for (int index = 0; index < 256; index++) tokens[index] = 1'b0;

    // AHB out of reset first; the core stays in reset until the program releases it
    repeat (6) @(posedge hclk);
    hresetn <= 1'b1;

    forever begin
      entry   = ctrl_mem[ctrl_index];
      op      = entry[7:0];
      flags   = entry[15:8];
      aux     = entry[31:16];
      address = entry[63:32];
      data    = entry[95:64];
      mask    = entry[127:96];
      progress_cycle = cycle;
      if (op == CTRL_END) break;
      case (op)
        CTRL_WAIT_CLK:  repeat (address) @(negedge clk);
        CTRL_WAIT_HCLK: repeat (address) @(negedge hclk);

        CTRL_WRITE: begin
          ahb_transfer(address[11:0], 1'b1, flags[2:0], data, !flags[4], !flags[5], read_data, error);
          if ((flags[5:4] == 2'b00) && error != flags[6]) begin
            fail($sformatf("write to %03h answered %s", address[11:0], error ? "ERROR" : "OKAY"));
          end
        end

        CTRL_READ, CTRL_POLL: begin
          tries = 0;
          forever begin
            ahb_transfer(address[11:0], 1'b0, 3'd2, 32'd0, 1'b1, 1'b1, read_data, error);
            if (op == CTRL_READ) break;
            if (!error && (read_data & mask) == data) break;
            tries = tries + 1;
            if (tries > 2000) begin
              fail($sformatf("poll of %03h never reached %08h under %08h (last %08h)",
                             address[11:0], data, mask, read_data));
              break;
            end
          end
          if (op == CTRL_READ) begin
            if (error !== flags[2]) begin
              fail($sformatf("read of %03h: response %s, expected %s", address[11:0],
                             error ? "ERROR" : "OKAY", flags[2] ? "ERROR" : "OKAY"));
            end else if (flags[2] && read_data != 0) begin
              fail($sformatf("ERROR read of %03h returned %08h", address[11:0], read_data));
            end else if (flags[3] && (read_data & mask) > data) begin
              fail($sformatf("read of %03h: %0d, expected at most %0d", address[11:0], read_data & mask, data));
            end else if (flags[4] && (read_data & mask) < data) begin
              fail($sformatf("read of %03h: %0d, expected at least %0d", address[11:0], read_data & mask, data));
            end else if (flags[4:3] == 2'b00 && (read_data & mask) !== (data & mask)) begin
              fail($sformatf("read of %03h: expected %08h under mask %08h, got %08h",
                             address[11:0], data, mask, read_data));
            end
          end
        end

        CTRL_CORE_ASSERT: begin
          if (!flags[1]) @(negedge clk);
          if (flags[1]) $display("BENCH core reset in sensor phase %0d", sensor_phase);
          reset_probe = flags[0];
          rst_n       = 1'b0;
          flush_segment();
        end

        CTRL_CORE_RELEASE: begin
          @(negedge clk);
          rst_n       = 1'b1;
          reset_probe = 1'b0;
        end

        CTRL_AHB_ASSERT: begin
          if (flags[1:0] != 2'd0) ahb_error_start(address[11:0], flags[2]);
          if (flags[1:0] != 2'd1) @(negedge hclk);
          #0.3;
          hresetn = 1'b0;
        end

        CTRL_AHB_RELEASE: begin
          @(posedge hclk);
          hresetn <= 1'b1;
        end

        CTRL_SENSOR: begin
          sensor_code     = address[9:0];
          sensor_hold_ns  = aux;
          sensor_requests = sensor_requests + 1;
        end

        CTRL_POST_TOKEN: tokens[address[7:0]] = 1'b1;

        CTRL_WAIT_TOKEN, CTRL_WAIT_RAST, CTRL_WAIT_PRIM, CTRL_WAIT_COV, CTRL_WAIT_BINS,
        CTRL_WAIT_WORDS, CTRL_WAIT_PHASE, CTRL_WAIT_SENSED: begin
          wait_until_clk(op, address);
          if (op == CTRL_WAIT_PHASE && sensor_phase != address) fail("sensor phase missed");
        end

        CTRL_WAIT_DRAIN: begin
          do @(negedge clk); while (!(streams_idle() && coverage_drained()));
        end

        CTRL_COV_READY: begin
          for (int lane = 0; lane < 4; lane++) begin
            if (!flags[0] || aux[lane]) cov_ready_pct[lane] = address;
          end
        end
        CTRL_RSV_READY: begin
          rsv_ready_mode   = flags[1:0];
          rsv_ready_pct    = address;
          rsv_low_cycles   = address;
          rsv_high_cycles  = data;
          rsv_phase_cycles = 0;
        end
        CTRL_GAPS:      gap_pct       = address;
        CTRL_LATENCY:   latency_check = address[0];

        CTRL_EXPECT_PM: begin
          @(negedge clk);
          if (pm_flag !== data[0]) fail($sformatf("pm_flag %0d, expected %0d", pm_flag, data[0]));
        end

        CTRL_READY_LOW: ready_low_cycles = address;

        CTRL_RESULT_RUN: begin
          run_first[aux[1:0]].push_back(address);
          run_last[aux[1:0]].push_back(address + data - 1);
        end

        CTRL_TEST_MODE: begin
          @(negedge clk);
          test_mode = address[0];
        end

        CTRL_RESULT_TIME: begin
          timed_result[aux[1:0]].push_back(address);
          timed_latency[aux[1:0]].push_back(data);
        end

        CTRL_LATENCY_SPEC: latency_spec[aux[1:0]][flags[0]] = data;

        CTRL_REPORT: report_workload(data, address);

        CTRL_IDLE_WINDOW: begin
          $display("FIGURE idle_start_ns %0.1f", $realtime);
          repeat (address) @(negedge clk);
          $display("FIGURE idle_end_ns %0.1f", $realtime);
        end

        CTRL_PIPELINE: begin
          ahb_pipeline(ctrl_index + 1, address);
          ctrl_index = ctrl_index + address;
        end

        default: fail($sformatf("unknown control operation %02h at %0d", op, ctrl_index));
      endcase
      ctrl_index = ctrl_index + 1;
    end

    // ------------------------------------------------------------ end of the run
    do @(negedge clk); while (!(streams_idle() && coverage_drained()));
    repeat (64) @(negedge clk);
    finished = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      if (cov_head[lane] != cov_count[lane]) begin
        fail($sformatf("lane %0d: %0d of %0d expected results seen", lane, cov_head[lane], cov_count[lane]));
      end
      if (accept_cycle[lane].size() != 0) fail($sformatf("lane %0d: entries without results", lane));
      if (timed_result[lane].size() != 0) fail($sformatf("lane %0d: result %0d never timed", lane, timed_result[lane][0]));
    end
    if (rsv_head != rsv_count) fail($sformatf("resolve: %0d of %0d entries seen", rsv_head, rsv_count));
    if (sensor_faults != 0) fail($sformatf("%0d sensor handshake faults", sensor_faults));
    if (sensor_phase != 0) fail("sensor handshake still open");
    $display("FIGURE cycles %0d", cycle);
    if (latency_max != 0) begin
      $display("FIGURE unloaded_latency_max %0d", latency_max);
      $display("FIGURE unloaded_latency_max_boundary %0d", latency_max_split);
      for (int slice = 0; slice < 4; slice++) begin
        $display("FIGURE unloaded_latency_slice%0d %0d", slice, latency_slice[slice]);
        $display("FIGURE unloaded_latency_slice%0d_plain %0d", slice, latency_kind[slice][0]);
        $display("FIGURE unloaded_latency_slice%0d_boundary %0d", slice, latency_kind[slice][1]);
      end
    end
    for (int slice = 0; slice < 4; slice++) begin
      for (int kind = 0; kind < 2; kind++) begin
        string quad;
        quad = "plain";
        if (kind == 1) quad = "boundary";
        if (latency_spec[slice][kind] == 0) continue;
        if (latency_kind[slice][kind] == 0) begin
          fail($sformatf("slice %0d: no unloaded %s quad measured", slice, quad));
        end else if (latency_kind[slice][kind] != latency_spec[slice][kind]) begin
          fail($sformatf("slice %0d: worst unloaded latency of a %s quad %0d cycles, specified %0d",
                         slice, quad, latency_kind[slice][kind], latency_spec[slice][kind]));
        end
      end
    end
    if (failures != 0) $display("BENCH FAIL %0d errors", failures);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
