// ============================================================================
// dtu_setup_fix.sv  -  FP32 to 48-bit fixed point, three stages
// ============================================================================
module dtu_setup_fix
  import dtu_pkg::*;
(
  input  logic                clk,
  input  logic [31:0]         value,
  output logic [FIX_BITS-1:0] fixed
);

  // The scaled magnitude is M * 2^(e - 110) for the 24-bit significand M. Below
  // exponent 86 it rounds to zero, from exponent 134 it is at least 2^47.
  localparam logic [7:0] ROUND_EXPONENT    = 8'd86;
  localparam logic [7:0] SATURATE_EXPONENT = 8'd134;
  localparam int         MAGNITUDE_BITS    = FIX_BITS - 1;
  localparam int         BLOCK_BITS        = 8;
  localparam int         BLOCKS            = FIX_BITS / BLOCK_BITS;

  // ---------------------------------------------------------------- unpack
  logic [7:0]  exponent;
  logic [22:0] fraction;
  logic        not_a_number;

  assign exponent     = value[30:23];
  assign fraction     = value[22:0];
  assign not_a_number = (exponent == 8'hFF) & (fraction != '0);

  logic        unpack_sign;
  logic [23:0] unpack_significand;
  logic [5:0]  unpack_shift;
  logic        unpack_zero;
  logic        unpack_saturate;

  always_ff @(posedge clk) begin
    unpack_sign        <= value[31];
    unpack_significand <= {1'b1, fraction};
    unpack_shift       <= exponent[5:0] - ROUND_EXPONENT[5:0];
    unpack_zero        <= (exponent < ROUND_EXPONENT) | not_a_number;
    unpack_saturate    <= (exponent >= SATURATE_EXPONENT) & ~not_a_number;
  end

  // ---------------------------------------------------------------- align
  // The window holds the scaled magnitude above one bit of weight one half.
  logic [MAGNITUDE_BITS:0]   window;
  logic [MAGNITUDE_BITS-1:0] magnitude;
  logic                      round;
  logic [FIX_BITS-1:0]       flipped;
  logic [BLOCKS-2:0]         block_ones;

  assign window = (MAGNITUDE_BITS + 1)'(({{MAGNITUDE_BITS{1'b0}}, unpack_significand} << unpack_shift) >> 23);

  assign magnitude = unpack_zero ? '0 : (unpack_saturate ? '1 : window[MAGNITUDE_BITS:1]);
  assign round     = ~unpack_zero & ~unpack_saturate & window[0];

  // Rounding and negation share one increment: -(m + r) equals ~m + (1 - r).
  assign flipped = {1'b0, magnitude} ^ {FIX_BITS{unpack_sign}};

  for (genvar k = 0; k < BLOCKS - 1; k++) begin : g_block_ones
    assign block_ones[k] = &flipped[BLOCK_BITS*k +: BLOCK_BITS];
  end

  logic [FIX_BITS-1:0] align_flipped;
  logic                align_carry;
  logic [BLOCKS-2:0]   align_block_ones;

  always_ff @(posedge clk) begin
    align_flipped    <= flipped;
    align_carry      <= unpack_sign ^ round;
    align_block_ones <= block_ones;
  end

  // ---------------------------------------------------------------- increment
  // Block carries come from the all-ones flags of the previous stage, so only an
  // eight-bit carry chain is left in this cycle.
  logic [BLOCKS-1:0] block_carry;

  for (genvar k = 0; k < BLOCKS; k++) begin : g_block
    if (k == 0) begin : g_first
      assign block_carry[k] = align_carry;
    end else begin : g_next
      assign block_carry[k] = align_carry & (&align_block_ones[k-1:0]);
    end

    always_ff @(posedge clk) begin
      fixed[BLOCK_BITS*k +: BLOCK_BITS] <= align_flipped[BLOCK_BITS*k +: BLOCK_BITS] + BLOCK_BITS'(block_carry[k]);
    end
  end

endmodule
