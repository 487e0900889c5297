// ============================================================================
// dtu_setup_product.sv  -  re-origin sum c + a*X + b*Y
// ============================================================================
module dtu_setup_product
  import dtu_pkg::*;
(
  input  logic                          clk,
  input  logic [FIX_BITS-1:0]           a,
  input  logic [FIX_BITS-1:0]           b,
  input  logic [FIX_BITS-1:0]           c,
  input  logic [ORIGIN_BITS/2-1:0]      x_one,
  input  logic [ORIGIN_BITS/2-1:0]      x_two,
  input  logic [ORIGIN_BITS/2-1:0]      x_negate,
  input  logic [ORIGIN_BITS/2-1:0]      y_one,
  input  logic [ORIGIN_BITS/2-1:0]      y_two,
  input  logic [ORIGIN_BITS/2-1:0]      y_negate,
  output logic [FIX_BITS+ORIGIN_BITS:0] total
);

  localparam int WIDTH      = FIX_BITS + ORIGIN_BITS + 1;
  localparam int DIGITS     = ORIGIN_BITS / 2;
  localparam int ROWS       = 2 * DIGITS + 2;
  localparam int CHUNK_BITS = 16;
  localparam int CHUNKS     = WIDTH / CHUNK_BITS;

  // ---------------------------------------------------------------- partial products
  logic [WIDTH-1:0] a_wide;
  logic [WIDTH-1:0] b_wide;
  logic [WIDTH-1:0] rows [ROWS];

  assign a_wide = {{(WIDTH - FIX_BITS){a[FIX_BITS-1]}}, a};
  assign b_wide = {{(WIDTH - FIX_BITS){b[FIX_BITS-1]}}, b};

  // A negated digit adds one at its own weight. That bit is carried in the free low
  // bits of the next row, and the two top digits share a row of their own.
  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic [WIDTH-1:0] multiple_a;
    logic [WIDTH-1:0] multiple_b;
    logic [WIDTH-1:0] flipped_a;
    logic [WIDTH-1:0] flipped_b;

    assign multiple_a = ({WIDTH{x_one[i]}} & a_wide) | ({WIDTH{x_two[i]}} & {a_wide[WIDTH-2:0], 1'b0});
    assign multiple_b = ({WIDTH{y_one[i]}} & b_wide) | ({WIDTH{y_two[i]}} & {b_wide[WIDTH-2:0], 1'b0});
    assign flipped_a  = multiple_a ^ {WIDTH{x_negate[i]}};
    assign flipped_b  = multiple_b ^ {WIDTH{y_negate[i]}};

    if (i == 0) begin : g_first
      assign rows[i]          = flipped_a;
      assign rows[DIGITS + i] = flipped_b;
    end else begin : g_next
      assign rows[i]          = (flipped_a << (2 * i)) | (WIDTH'(x_negate[i-1]) << (2 * i - 2));
      assign rows[DIGITS + i] = (flipped_b << (2 * i)) | (WIDTH'(y_negate[i-1]) << (2 * i - 2));
    end
  end

  assign rows[2*DIGITS]     = {{(WIDTH - FIX_BITS){c[FIX_BITS-1]}}, c};
  assign rows[2*DIGITS + 1] = WIDTH'({x_negate[DIGITS-1] & y_negate[DIGITS-1], x_negate[DIGITS-1] ^ y_negate[DIGITS-1]}) << (2 * DIGITS - 2);

  // ---------------------------------------------------------------- compress 18 to 3
  logic [WIDTH-1:0] level1 [12];
  logic [WIDTH-1:0] level2 [8];
  logic [WIDTH-1:0] level3 [6];
  logic [WIDTH-1:0] level4 [4];
  logic [WIDTH-1:0] level5 [3];

  for (genvar k = 0; k < 6; k++) begin : g_level1
    dtu_setup_compress #(.WIDTH(WIDTH)) u_compress (
      .first  (rows[3*k]),
      .second (rows[3*k + 1]),
      .third  (rows[3*k + 2]),
      .sum    (level1[2*k]),
      .carry  (level1[2*k + 1])
    );
  end

  for (genvar k = 0; k < 4; k++) begin : g_level2
    dtu_setup_compress #(.WIDTH(WIDTH)) u_compress (
      .first  (level1[3*k]),
      .second (level1[3*k + 1]),
      .third  (level1[3*k + 2]),
      .sum    (level2[2*k]),
      .carry  (level2[2*k + 1])
    );
  end

  for (genvar k = 0; k < 2; k++) begin : g_level3
    dtu_setup_compress #(.WIDTH(WIDTH)) u_compress (
      .first  (level2[3*k]),
      .second (level2[3*k + 1]),
      .third  (level2[3*k + 2]),
      .sum    (level3[2*k]),
      .carry  (level3[2*k + 1])
    );
  end

  assign level3[4] = level2[6];
  assign level3[5] = level2[7];

  for (genvar k = 0; k < 2; k++) begin : g_level4
    dtu_setup_compress #(.WIDTH(WIDTH)) u_compress (
      .first  (level3[3*k]),
      .second (level3[3*k + 1]),
      .third  (level3[3*k + 2]),
      .sum    (level4[2*k]),
      .carry  (level4[2*k + 1])
    );
  end

  dtu_setup_compress #(.WIDTH(WIDTH)) u_level5 (
    .first  (level4[0]),
    .second (level4[1]),
    .third  (level4[2]),
    .sum    (level5[0]),
    .carry  (level5[1])
  );

  assign level5[2] = level4[3];

  logic [WIDTH-1:0] partial [3];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      partial[k] <= level5[k];
    end
  end

  // ---------------------------------------------------------------- compress 3 to 2, chunk sums
  logic [WIDTH-1:0] level6 [2];

  dtu_setup_compress #(.WIDTH(WIDTH)) u_level6 (
    .first  (partial[0]),
    .second (partial[1]),
    .third  (partial[2]),
    .sum    (level6[0]),
    .carry  (level6[1])
  );

  // Every chunk above the lowest is added for both values of its carry in, so the
  // carry chain across chunks is resolved by selects in the next cycle.
  logic [WIDTH-1:0]          chunk_plain;
  logic [WIDTH-1:CHUNK_BITS] chunk_carried;
  logic [CHUNKS-2:0]         carry_plain;
  logic [CHUNKS-2:1]         carry_carried;

  for (genvar k = 0; k < CHUNKS; k++) begin : g_chunk
    localparam int LSB  = CHUNK_BITS * k;
    localparam int BITS = (k == CHUNKS - 1) ? WIDTH - LSB : CHUNK_BITS;

    if (k == CHUNKS - 1) begin : g_top
      dtu_setup_adder #(.WIDTH(BITS)) u_plain (
        .first    (level6[0][LSB +: BITS]),
        .second   (level6[1][LSB +: BITS]),
        .carry_in (1'b0),
        .sum      (chunk_plain[LSB +: BITS])
      );

      dtu_setup_adder #(.WIDTH(BITS)) u_carried (
        .first    (level6[0][LSB +: BITS]),
        .second   (level6[1][LSB +: BITS]),
        .carry_in (1'b1),
        .sum      (chunk_carried[LSB +: BITS])
      );
    end else if (k == 0) begin : g_bottom
      dtu_setup_adder #(.WIDTH(BITS + 1)) u_plain (
        .first    ({1'b0, level6[0][LSB +: BITS]}),
        .second   ({1'b0, level6[1][LSB +: BITS]}),
        .carry_in (1'b0),
        .sum      ({carry_plain[k], chunk_plain[LSB +: BITS]})
      );
    end else begin : g_middle
      dtu_setup_adder #(.WIDTH(BITS + 1)) u_plain (
        .first    ({1'b0, level6[0][LSB +: BITS]}),
        .second   ({1'b0, level6[1][LSB +: BITS]}),
        .carry_in (1'b0),
        .sum      ({carry_plain[k], chunk_plain[LSB +: BITS]})
      );

      dtu_setup_adder #(.WIDTH(BITS + 1)) u_carried (
        .first    ({1'b0, level6[0][LSB +: BITS]}),
        .second   ({1'b0, level6[1][LSB +: BITS]}),
        .carry_in (1'b1),
        .sum      ({carry_carried[k], chunk_carried[LSB +: BITS]})
      );
    end
  end

  logic [WIDTH-1:0]          sum_plain;
  logic [WIDTH-1:CHUNK_BITS] sum_carried;
  logic [CHUNKS-2:0]         sum_carry_plain;
  logic [CHUNKS-2:1]         sum_carry_carried;

  always_ff @(posedge clk) begin
    sum_plain         <= chunk_plain;
    sum_carried       <= chunk_carried;
    sum_carry_plain   <= carry_plain;
    sum_carry_carried <= carry_carried;
  end

  // ---------------------------------------------------------------- chunk select
  logic [CHUNKS-1:1] carry_into;

  assign carry_into[1] = sum_carry_plain[0];

  for (genvar k = 2; k < CHUNKS; k++) begin : g_carry
    assign carry_into[k] = carry_into[k-1] ? sum_carry_carried[k-1] : sum_carry_plain[k-1];
  end

  assign total[CHUNK_BITS-1:0] = sum_plain[CHUNK_BITS-1:0];

  for (genvar k = 1; k < CHUNKS; k++) begin : g_select
    localparam int LSB  = CHUNK_BITS * k;
    localparam int BITS = (k == CHUNKS - 1) ? WIDTH - LSB : CHUNK_BITS;

    assign total[LSB +: BITS] = carry_into[k] ? sum_carried[LSB +: BITS] : sum_plain[LSB +: BITS];
  end

endmodule
