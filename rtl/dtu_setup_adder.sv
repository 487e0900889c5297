// ============================================================================
// dtu_setup_adder.sv  -  Kogge-Stone carry-propagate adder
// ============================================================================
module dtu_setup_adder #(
  parameter int WIDTH = 65
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // The prefix tree is written out instead of being left to the adder mapping of
  // the synthesis tool, which may build a ripple of adder cells.
  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] carry_generate  [LEVELS+1];
  logic [WIDTH-1:0] carry_propagate [LEVELS+1];

  assign half_sum           = first ^ second;
  assign carry_generate[0]  = (first & second) | WIDTH'(half_sum[0] & carry_in);
  assign carry_propagate[0] = half_sum;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 2 ** level;

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_merge
        assign carry_generate[level+1][i]  = carry_generate[level][i] | (carry_propagate[level][i] & carry_generate[level][i-SPAN]);
        assign carry_propagate[level+1][i] = carry_propagate[level][i] & carry_propagate[level][i-SPAN];
      end else begin : g_pass
        assign carry_generate[level+1][i]  = carry_generate[level][i];
        assign carry_propagate[level+1][i] = carry_propagate[level][i];
      end
    end
  end

  assign sum = half_sum ^ {carry_generate[LEVELS][WIDTH-2:0], carry_in};

endmodule
