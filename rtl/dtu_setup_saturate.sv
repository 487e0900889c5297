// ============================================================================
// dtu_setup_saturate.sv  -  signed clamp to a narrower width
// ============================================================================
module dtu_setup_saturate #(
  parameter int IN_WIDTH  = 65,
  parameter int OUT_WIDTH = 43
) (
  input  logic [IN_WIDTH-1:0]  value,
  output logic [OUT_WIDTH-1:0] clamped
);

  logic [IN_WIDTH-OUT_WIDTH:0] upper;
  logic                        fits;

  assign upper   = value[IN_WIDTH-1:OUT_WIDTH-1];
  assign fits    = (&upper) | ~(|upper);
  assign clamped = fits ? value[OUT_WIDTH-1:0] : {value[IN_WIDTH-1], {(OUT_WIDTH - 1){~value[IN_WIDTH-1]}}};

endmodule
