// ============================================================================
// dtu_top_broadcast.sv  -  plane broadcast stage and retired levels
// ============================================================================
module dtu_top_broadcast (
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          setup_plane_valid,
  input  logic [dtu_pkg::TAG_BITS-1:0]                  setup_plane_tag,
  input  logic [dtu_pkg::PLANE_BITS-1:0]                setup_plane_data,
  input  logic                                          setup_fresh,
  output logic                                          plane_valid,
  output logic [dtu_pkg::TAG_BITS-1:0]                  plane_tag,
  output logic [dtu_pkg::PLANE_BITS-1:0]                plane_data,
  input  logic [dtu_pkg::SLICES-1:0][dtu_pkg::TAG_BITS-1:0] slice_retired,
  output logic [dtu_pkg::SLICES-1:0][dtu_pkg::TAG_BITS-1:0] setup_retired
);

  localparam int SLICES   = dtu_pkg::SLICES;
  localparam int TAG_BITS = dtu_pkg::TAG_BITS;

  logic capture;

  // A gated setup partition holds its outputs, so a plane counts only in the
  // cycle after an edge that reached the partition.
  assign capture = setup_plane_valid & setup_fresh;

  // ------------------------------------------------------------ plane stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plane_valid <= 1'b0;
    end else begin
      plane_valid <= capture;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      plane_tag  <= setup_plane_tag;
      plane_data <= setup_plane_data;
    end
  end

  // ------------------------------------------------------------ retired levels
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_retired <= {SLICES{{TAG_BITS{1'b1}}}};
    end else begin
      setup_retired <= slice_retired;
    end
  end

endmodule
