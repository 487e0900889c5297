// ============================================================================
// dtu_slice_evaluator.sv  -  sample depths of a quad in two stages
// ============================================================================
module dtu_slice_evaluator
  import dtu_pkg::*;
(
  input  logic                     clk,
  input  logic                     advance,
  input  logic [PLANE_C_BITS-1:0]  plane_c,
  input  logic [PLANE_AB_BITS-1:0] plane_a,
  input  logic [PLANE_AB_BITS-1:0] plane_b,
  input  logic [QX_BITS-1:0]       qx,
  input  logic [QY_BITS-1:0]       qy,
  output logic [4*DEPTH_BITS-1:0]  depth
);

  // Every sum fits in 49 bits, since |C'| < 2^42 and |A'*sx|, |B'*sy| < 2^46.6.
  localparam int SUM_BITS  = 49;
  localparam int ROWS      = 2 + QX_BITS + QY_BITS;
  localparam int ROUND_BIT = 7;

  function automatic logic [SUM_BITS-1:0] sum_of(input logic [SUM_BITS-1:0] x,
                                                 input logic [SUM_BITS-1:0] y,
                                                 input logic [SUM_BITS-1:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [SUM_BITS-1:0] carry_of(input logic [SUM_BITS-1:0] x,
                                                   input logic [SUM_BITS-1:0] y,
                                                   input logic [SUM_BITS-1:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  function automatic logic [DEPTH_BITS-1:0] clamp(input logic [SUM_BITS-1:0] e);
    if (e[SUM_BITS-1]) begin
      return '0;
    end else if (|e[SUM_BITS-2:DEPTH_BITS+8]) begin
      return '1;
    end else begin
      return e[DEPTH_BITS+7:8];
    end
  endfunction

  logic [SUM_BITS-1:0] a_wide;
  logic [SUM_BITS-1:0] b_wide;
  logic [SUM_BITS-1:0] rows   [ROWS];
  logic [SUM_BITS-1:0] level1 [9];
  logic [SUM_BITS-1:0] level2 [6];
  logic [SUM_BITS-1:0] level3 [4];
  logic [SUM_BITS-1:0] level4 [3];
  logic [SUM_BITS-1:0] base_sum;
  logic [SUM_BITS-1:0] base_carry;
  logic [PLANE_AB_BITS:0]   both;

  logic [SUM_BITS-1:0] stage_sum;
  logic [SUM_BITS-1:0] stage_carry;
  logic [PLANE_AB_BITS-1:0] stage_a;
  logic [PLANE_AB_BITS-1:0] stage_b;
  logic [PLANE_AB_BITS:0]   stage_both;
  logic [SUM_BITS-1:0] offsets [4];
  logic [SUM_BITS-1:0] sample  [4];

  // ---------------------------------------------------------------- stage 1: partial products
  // Base is C' + 128 + A'*2qx + B'*2qy, the rounded depth of sample 0 before the shift.
  assign a_wide = SUM_BITS'(signed'(plane_a));
  assign b_wide = SUM_BITS'(signed'(plane_b));

  always_comb begin
    rows[0] = SUM_BITS'(signed'(plane_c));
    rows[1] = SUM_BITS'(1) << ROUND_BIT;
    for (int k = 0; k < QX_BITS; k++) begin
      rows[2 + k] = qx[k] ? (a_wide << (k + 1)) : '0;
    end
    for (int k = 0; k < QY_BITS; k++) begin
      rows[2 + QX_BITS + k] = qy[k] ? (b_wide << (k + 1)) : '0;
    end
  end

  // ---------------------------------------------------------------- stage 1: carry-save tree
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      level1[2*g]     = sum_of(rows[3*g], rows[3*g+1], rows[3*g+2]);
      level1[2*g + 1] = carry_of(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end
    level1[8] = rows[12];
    for (int g = 0; g < 3; g++) begin
      level2[2*g]     = sum_of(level1[3*g], level1[3*g+1], level1[3*g+2]);
      level2[2*g + 1] = carry_of(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    for (int g = 0; g < 2; g++) begin
      level3[2*g]     = sum_of(level2[3*g], level2[3*g+1], level2[3*g+2]);
      level3[2*g + 1] = carry_of(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end
    level4[0] = sum_of(level3[0], level3[1], level3[2]);
    level4[1] = carry_of(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
  end

  assign base_sum   = sum_of(level4[0], level4[1], level4[2]);
  assign base_carry = carry_of(level4[0], level4[1], level4[2]);
  assign both       = {plane_a[PLANE_AB_BITS-1], plane_a} + {plane_b[PLANE_AB_BITS-1], plane_b};

  always_ff @(posedge clk) begin
    if (advance) begin
      stage_sum   <= base_sum;
      stage_carry <= base_carry;
      stage_a     <= plane_a;
      stage_b     <= plane_b;
      stage_both  <= both;
    end
  end

  // ---------------------------------------------------------------- stage 2: samples
  // Sample i sits at (2qx + i[0], 2qy + i[1]).
  assign offsets[0] = '0;
  assign offsets[1] = SUM_BITS'(signed'(stage_a));
  assign offsets[2] = SUM_BITS'(signed'(stage_b));
  assign offsets[3] = SUM_BITS'(signed'(stage_both));

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      sample[i] = sum_of(stage_sum, stage_carry, offsets[i]) + carry_of(stage_sum, stage_carry, offsets[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int i = 0; i < 4; i++) begin
        depth[DEPTH_BITS*i +: DEPTH_BITS] <= clamp(sample[i]);
      end
    end
  end

endmodule
