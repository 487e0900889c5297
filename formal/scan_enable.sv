// ============================================================================
// scan_enable.sv  -  scan_en multicycle against the tester's clock rule
// ============================================================================
module scan_enable #(
  parameter int SETUP_CYCLES = 6,
  parameter int QUIET_EDGES  = 5
) (
  input  logic       clk,
  input  logic       pulse,
  input  logic       scan_en,
  input  logic [1:0] scan_en_unsettled,
  input  logic       scan_in,
  input  logic [1:0] functional_d
);

  // Each step is one clk period of the flow mode, and pulse says whether the
  // tester lets that edge through. scan_en is the value that the edge would
  // take in a zero-delay simulation. A change before edge t is launched from
  // edge t - 1, and the multicycle only guarantees it at edge t - 1 +
  // SETUP_CYCLES, so the edges in between may see either value.

  // ---------------------------------------------------------------- settling
  logic       scan_en_last;
  logic [2:0] age = 3'd7;
  logic [2:0] age_now;
  logic       settled;

  assign age_now = (scan_en != scan_en_last) ? 3'd0 : age;
  assign settled = (age_now >= 3'(SETUP_CYCLES - 1));

  always_ff @(posedge clk) begin
    scan_en_last <= scan_en;
    if (age_now != 3'd7) begin
      age <= age_now + 3'd1;
    end else begin
      age <= age_now;
    end
  end

  // ---------------------------------------------------------------- tester rule
  // The relaxation holds only if the clock is stopped for QUIET_EDGES edges
  // after every change of scan_en.
  always_comb begin
    if (age_now < 3'(QUIET_EDGES)) begin
      assume (!pulse);
    end
  end

  // ---------------------------------------------------------------- scan flops
  // Two scan flops in a chain, each selecting scan data or function data by
  // the enable value that reaches its own SE pin.
  logic [1:0] select_seen;
  logic [1:0] chain_real;
  logic [1:0] chain_ideal;

  assign select_seen = settled ? {2{scan_en}} : scan_en_unsettled;

  always_ff @(posedge clk) begin
    if (pulse) begin
      chain_real[0]  <= select_seen[0] ? scan_in       : functional_d[0];
      chain_real[1]  <= select_seen[1] ? chain_real[0] : functional_d[1];
      chain_ideal[0] <= scan_en ? scan_in        : functional_d[0];
      chain_ideal[1] <= scan_en ? chain_ideal[0] : functional_d[1];
    end
  end

  // ---------------------------------------------------------------- same as zero delay
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (chain_real == chain_ideal);
    end
    assert (chain_real == chain_ideal);
  end

  // ---------------------------------------------------------------- reach
  // The first edge allowed after a change, in both directions.
  always_comb begin
    cover (started && pulse && age_now == 3'(QUIET_EDGES) && scan_en);
    cover (started && pulse && age_now == 3'(QUIET_EDGES) && !scan_en);
  end

endmodule
