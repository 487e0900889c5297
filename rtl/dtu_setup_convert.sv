// ============================================================================
// dtu_setup_convert.sv  -  plane conversion pipeline, region to plane
// ============================================================================
module dtu_setup_convert
  import dtu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [31:0]            active_a,
  input  logic [31:0]            active_b,
  input  logic [31:0]            active_c,

  input  logic                   region_valid,
  input  logic                   region_last,
  input  logic [1:0]             region_density,
  input  logic [ORIGIN_BITS-1:0] region_x,
  input  logic [ORIGIN_BITS-1:0] region_y,
  input  logic [2:0]             region_function,
  input  logic                   region_write,

  output logic                   arrival_valid,
  output logic [PLANE_BITS-1:0]  arrival_plane
);

  localparam int DIGITS     = ORIGIN_BITS / 2;
  localparam int SUM_BITS   = FIX_BITS + ORIGIN_BITS + 1;
  localparam int SLOPE_BITS = FIX_BITS + 2;

  // ---------------------------------------------------------------- fixed point
  // The first stage of each converter registers on the same edge as the region
  // stage, from the expansion register that is still holding the primitive.
  logic [FIX_BITS-1:0] fixed_a;
  logic [FIX_BITS-1:0] fixed_b;
  logic [FIX_BITS-1:0] fixed_c;

  dtu_setup_fix u_fix_a (
    .clk   (clk),
    .value (active_a),
    .fixed (fixed_a)
  );

  dtu_setup_fix u_fix_b (
    .clk   (clk),
    .value (active_b),
    .fixed (fixed_b)
  );

  dtu_setup_fix u_fix_c (
    .clk   (clk),
    .value (active_c),
    .fixed (fixed_c)
  );

  // ---------------------------------------------------------------- control pipeline
  typedef struct packed {
    logic       last;
    logic [2:0] function_code;
    logic       write;
  } control_t;

  logic     align_valid;
  logic     fixed_valid;
  logic     compress_valid;
  logic     sum_valid;
  control_t region_control;
  control_t align_control;
  control_t fixed_control;
  control_t compress_control;
  control_t sum_control;

  logic [1:0] align_density;
  logic [1:0] fixed_density;

  assign region_control.last          = region_last;
  assign region_control.function_code = region_function;
  assign region_control.write         = region_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid    <= 1'b0;
      fixed_valid    <= 1'b0;
      compress_valid <= 1'b0;
      sum_valid      <= 1'b0;
      arrival_valid  <= 1'b0;
    end else begin
      align_valid    <= region_valid;
      fixed_valid    <= align_valid;
      compress_valid <= fixed_valid;
      sum_valid      <= compress_valid;
      arrival_valid  <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    align_control    <= region_control;
    fixed_control    <= align_control;
    compress_control <= fixed_control;
    sum_control      <= compress_control;
    align_density    <= region_density;
    fixed_density    <= align_density;
  end

  // ---------------------------------------------------------------- origin digits
  logic [ORIGIN_BITS-1:0] align_x;
  logic [ORIGIN_BITS-1:0] align_y;
  logic [DIGITS-1:0]      digit_x_one;
  logic [DIGITS-1:0]      digit_x_two;
  logic [DIGITS-1:0]      digit_x_negate;
  logic [DIGITS-1:0]      digit_y_one;
  logic [DIGITS-1:0]      digit_y_two;
  logic [DIGITS-1:0]      digit_y_negate;

  always_ff @(posedge clk) begin
    align_x <= region_x;
    align_y <= region_y;
  end

  dtu_setup_booth u_booth_x (
    .multiplier (align_x),
    .select_one (digit_x_one),
    .select_two (digit_x_two),
    .negate     (digit_x_negate)
  );

  dtu_setup_booth u_booth_y (
    .multiplier (align_y),
    .select_one (digit_y_one),
    .select_two (digit_y_two),
    .negate     (digit_y_negate)
  );

  logic [DIGITS-1:0] fixed_x_one;
  logic [DIGITS-1:0] fixed_x_two;
  logic [DIGITS-1:0] fixed_x_negate;
  logic [DIGITS-1:0] fixed_y_one;
  logic [DIGITS-1:0] fixed_y_two;
  logic [DIGITS-1:0] fixed_y_negate;

  always_ff @(posedge clk) begin
    fixed_x_one    <= digit_x_one;
    fixed_x_two    <= digit_x_two;
    fixed_x_negate <= digit_x_negate;
    fixed_y_one    <= digit_y_one;
    fixed_y_two    <= digit_y_two;
    fixed_y_negate <= digit_y_negate;
  end

  // ---------------------------------------------------------------- offset
  logic [SUM_BITS-1:0] sum_offset;

  dtu_setup_product u_product (
    .clk      (clk),
    .a        (fixed_a),
    .b        (fixed_b),
    .c        (fixed_c),
    .x_one    (fixed_x_one),
    .x_two    (fixed_x_two),
    .x_negate (fixed_x_negate),
    .y_one    (fixed_y_one),
    .y_two    (fixed_y_two),
    .y_negate (fixed_y_negate),
    .total    (sum_offset)
  );

  // ---------------------------------------------------------------- slopes
  logic [SLOPE_BITS-1:0]    shifted_a;
  logic [SLOPE_BITS-1:0]    shifted_b;
  logic [PLANE_AB_BITS-1:0] slope_a;
  logic [PLANE_AB_BITS-1:0] slope_b;

  assign shifted_a = {{2{fixed_a[FIX_BITS-1]}}, fixed_a} << fixed_density;
  assign shifted_b = {{2{fixed_b[FIX_BITS-1]}}, fixed_b} << fixed_density;

  dtu_setup_saturate #(
    .IN_WIDTH  (SLOPE_BITS),
    .OUT_WIDTH (PLANE_AB_BITS)
  ) u_saturate_a (
    .value   (shifted_a),
    .clamped (slope_a)
  );

  dtu_setup_saturate #(
    .IN_WIDTH  (SLOPE_BITS),
    .OUT_WIDTH (PLANE_AB_BITS)
  ) u_saturate_b (
    .value   (shifted_b),
    .clamped (slope_b)
  );

  logic [PLANE_AB_BITS-1:0] compress_slope_a;
  logic [PLANE_AB_BITS-1:0] compress_slope_b;
  logic [PLANE_AB_BITS-1:0] sum_slope_a;
  logic [PLANE_AB_BITS-1:0] sum_slope_b;

  always_ff @(posedge clk) begin
    compress_slope_a <= slope_a;
    compress_slope_b <= slope_b;
    sum_slope_a      <= compress_slope_a;
    sum_slope_b      <= compress_slope_b;
  end

  // ---------------------------------------------------------------- plane word
  logic [PLANE_C_BITS-1:0] offset;

  dtu_setup_saturate #(
    .IN_WIDTH  (SUM_BITS),
    .OUT_WIDTH (PLANE_C_BITS)
  ) u_saturate_c (
    .value   (sum_offset),
    .clamped (offset)
  );

  always_ff @(posedge clk) begin
    arrival_plane[PLANE_C_LSB +: PLANE_C_BITS]  <= offset;
    arrival_plane[PLANE_A_LSB +: PLANE_AB_BITS] <= sum_slope_a;
    arrival_plane[PLANE_B_LSB +: PLANE_AB_BITS] <= sum_slope_b;
    arrival_plane[PLANE_FUNC_LSB +: 3]          <= sum_control.function_code;
    arrival_plane[PLANE_WRITE_BIT]              <= sum_control.write;
    arrival_plane[PLANE_LAST_BIT]               <= sum_control.last;
  end

endmodule
