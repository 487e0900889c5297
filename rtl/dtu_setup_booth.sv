// ============================================================================
// dtu_setup_booth.sv  -  radix-4 Booth digits of a 16-bit origin
// ============================================================================
module dtu_setup_booth
  import dtu_pkg::*;
(
  input  logic [ORIGIN_BITS-1:0]   multiplier,
  output logic [ORIGIN_BITS/2-1:0] select_one,
  output logic [ORIGIN_BITS/2-1:0] select_two,
  output logic [ORIGIN_BITS/2-1:0] negate
);

  logic [ORIGIN_BITS:0] padded;

  assign padded = {multiplier, 1'b0};

  for (genvar i = 0; i < ORIGIN_BITS / 2; i++) begin : g_digit
    logic [2:0] triple;

    assign triple        = padded[2*i +: 3];
    assign select_one[i] = triple[1] ^ triple[0];
    assign select_two[i] = (triple == 3'b100) | (triple == 3'b011);
    assign negate[i]     = triple[2];
  end

endmodule
