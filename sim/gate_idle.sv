// ============================================================================
// gate_idle.sv  -  gated clock edges in the bench's quiet windows
// ============================================================================
// A gate's enable follows its activity term of the two cycles before
// (Lakebed-DTU Specification, section 6.2, Clock gating and wake-up), and the
// idle power target rests on those gates (section 10, Power Grid and IR Drop).
// So once the bench has drained and stays quiet, every gated clock must stop.
module gate_idle;
  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Windows
  // ==========================================================================
  // The window opens SETTLE_CYCLES after the bench drained. That covers the
  // synchronized reset, a retire event or fast clear still inside after the
  // last port transfer, and the two cycles that the enable holds. A run with
  // fewer quiet cycles than MINIMUM_CYCLES fails, so a lost window is seen.
  localparam int SETTLE_CYCLES  = 16;
  localparam int MINIMUM_CYCLES = 32;
  localparam int CLOCKS         = 7;

  localparam string CLOCK_NAMES [CLOCKS] = '{
    "dut.u_setup.clk",
    "dut.u_slice0.clk",
    "dut.u_slice1.clk",
    "dut.u_slice2.clk",
    "dut.u_slice3.clk",
    "dut.merge_clk",
    "dut.resolve_clk"
  };

  logic [CLOCKS-1:0] gated_clock;

  assign gated_clock = {dtu_tb.dut.resolve_clk, dtu_tb.dut.merge_clk, dtu_tb.dut.u_slice3.clk,
                        dtu_tb.dut.u_slice2.clk, dtu_tb.dut.u_slice1.clk, dtu_tb.dut.u_slice0.clk,
                        dtu_tb.dut.u_setup.clk};

  int unsigned     quiet_cycles;
  bit              window_open;
  string           window_kind;
  real             window_start_ns;
  int unsigned     window_cycles;
  int unsigned     window_edges [CLOCKS];
  int unsigned     last_edge    [CLOCKS];
  bit              edge_seen    [CLOCKS];

  int unsigned     windows;
  int unsigned     total_cycles;
  int unsigned     total_edges  [CLOCKS];
  bit              idle_requested;
  int unsigned     idle_cycles;

  initial begin
    quiet_cycles   = 0;
    window_open    = 1'b0;
    windows        = 0;
    total_cycles   = 0;
    idle_requested = 1'b0;
    idle_cycles    = 0;
    for (int index = 0; index < CLOCKS; index++) begin
      total_edges[index] = 0;
      edge_seen[index]   = 1'b0;
    end
  end

  // ==========================================================================
  // Edge counts
  // ==========================================================================
  for (genvar index = 0; index < CLOCKS; index++) begin : gen_clock
    always @(posedge gated_clock[index]) begin
      if (window_open) window_edges[index] += 1;
      else if (quiet_cycles != 0) begin
        last_edge[index] = quiet_cycles;
        edge_seen[index] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Window state
  // ==========================================================================
  // The state moves at the falling edge, half a cycle away from every gated
  // edge and before the bench's drivers act.
  function automatic string bench_window();
    logic [7:0] operation;
    operation = dtu_tb.ctrl_mem[dtu_tb.ctrl_index][7:0];
    if (operation == dtu_tb.CTRL_IDLE_WINDOW) return "idle window";
    if (operation == dtu_tb.CTRL_END) return "drained end";
    return "";
  endfunction

  task automatic close_window();
    string line;
    windows      += 1;
    total_cycles += window_cycles;
    line = $sformatf("GATE window %s at %0.1f ns: %0d cycles", window_kind, window_start_ns, window_cycles);
    for (int index = 0; index < CLOCKS; index++) begin
      total_edges[index] += window_edges[index];
      if (window_edges[index] != 0) line = {line, $sformatf(", %s %0d edges", CLOCK_NAMES[index], window_edges[index])};
    end
    $display("%s", line);
    window_open = 1'b0;
  endtask

  task automatic open_window(input string kind);
    string line;
    window_open     = 1'b1;
    window_kind     = kind;
    window_start_ns = $realtime;
    window_cycles   = 0;
    line = "GATE settle, cycles from the drain to the last edge:";
    for (int index = 0; index < CLOCKS; index++) begin
      window_edges[index] = 0;
      if (edge_seen[index]) line = {line, $sformatf(" %s %0d", CLOCK_NAMES[index], last_edge[index])};
      else line = {line, $sformatf(" %s -", CLOCK_NAMES[index])};
    end
    $display("%s", line);
  endtask

  always @(negedge dtu_tb.clk) begin
    bit    quiet;
    string kind;

    quiet = dtu_tb.rst_n === 1'b1 && dtu_tb.test_mode === 1'b0 && dtu_tb.checks_armed
         && dtu_tb.streams_idle() && dtu_tb.coverage_drained();
    if (quiet) quiet_cycles += 1;
    else begin
      quiet_cycles = 0;
      for (int index = 0; index < CLOCKS; index++) edge_seen[index] = 1'b0;
    end

    kind = quiet && quiet_cycles > SETTLE_CYCLES ? bench_window() : "";
    if (window_open && kind != window_kind) close_window();
    if (!window_open && kind != "") open_window(kind);
    if (window_open) window_cycles += 1;
    if (window_open && kind == "idle window") idle_cycles += 1;
    if (dtu_tb.ctrl_mem[dtu_tb.ctrl_index][7:0] == dtu_tb.CTRL_IDLE_WINDOW) idle_requested = 1'b1;
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================
  final begin
    int unsigned failures;
    if (window_open) close_window();
    failures = 0;
    for (int index = 0; index < CLOCKS; index++) begin
      if (total_edges[index] != 0) begin
        $display("GATE FAIL %s: %0d edges in %0d quiet cycles", CLOCK_NAMES[index], total_edges[index], total_cycles);
        failures += 1;
      end
    end
    // An idle window of the bench with traffic still inside is a case fault,
    // and must not pass as a window that was simply left out.
    if (idle_requested && idle_cycles == 0) begin
      $display("GATE FAIL the bench's idle window was never drained and quiet");
      failures += 1;
    end
    if (total_cycles < MINIMUM_CYCLES) begin
      $display("GATE FAIL %0d quiet cycles in %0d windows, at least %0d needed", total_cycles, windows, MINIMUM_CYCLES);
      failures += 1;
    end
    if (failures == 0) begin
      $display("GATE PASS %0d windows, %0d quiet cycles (%0d in the idle window), no gated clock edge",
               windows, total_cycles, idle_cycles);
    end
  end

endmodule

bind dtu_tb gate_idle u_gate_idle ();
