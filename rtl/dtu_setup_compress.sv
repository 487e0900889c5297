// ============================================================================
// dtu_setup_compress.sv  -  row of 3:2 carry-save counters
// ============================================================================
module dtu_setup_compress #(
  parameter int WIDTH = 65
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  input  logic [WIDTH-1:0] third,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-2:0] majority;

  // The carry out of the top bit is dropped, so sums wrap modulo 2^WIDTH.
  assign sum      = first ^ second ^ third;
  assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0]) | (second[WIDTH-2:0] & third[WIDTH-2:0]);
  assign carry    = {majority, 1'b0};

endmodule
