// ============================================================================
// dtu_top_ingress.sv  -  rasterizer lane registers and port ready
// ============================================================================
module dtu_top_ingress (
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic [dtu_pkg::LANES-1:0]                      rast_valid,
  output logic [dtu_pkg::LANES-1:0]                      rast_ready,
  input  logic [dtu_pkg::LANES*dtu_pkg::LANE_BITS-1:0]   rast_quad,
  input  logic                                           open,
  output logic [dtu_pkg::LANES-1:0]                      lane_valid,
  output logic [dtu_pkg::LANES-1:0][dtu_pkg::Q_RETIRE_BIT-1:0] lane_word,
  output logic                                           busy,
  output logic [2:0]                                     bin_ends,
  output logic [2:0]                                     stat_quads,
  output logic [2:0]                                     stat_errors
);

  localparam int LANES     = dtu_pkg::LANES;
  localparam int LANE_BITS = dtu_pkg::LANE_BITS;
  localparam int KEPT_BITS = dtu_pkg::Q_RETIRE_BIT;

  logic       ready_q;
  logic       port_ready;
  logic [2:0] quads;
  logic [2:0] errors;

  // The synchronized reset clears the port ready at once, without a clock edge.
  assign port_ready = ready_q & rst_n;
  assign rast_ready = {LANES{port_ready}};
  assign busy       = |lane_valid;

  // ------------------------------------------------------------ port ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= open;
    end
  end

  // ------------------------------------------------------------ lane registers
  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_valid[k] <= 1'b0;
      end else begin
        lane_valid[k] <= rast_valid[k] & port_ready;
      end
    end

    always_ff @(posedge clk) begin
      if (rast_valid[k] && port_ready) begin
        lane_word[k] <= rast_quad[LANE_BITS*k +: KEPT_BITS];
      end
    end
  end

  // Bits [47:44] of every lane are reserved and never read.
  logic unused_reserved;
  always_comb begin
    unused_reserved = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      unused_reserved = unused_reserved ^ (^rast_quad[LANE_BITS*k+KEPT_BITS +: LANE_BITS-KEPT_BITS]);
    end
  end

  // ------------------------------------------------------------ statistics
  always_comb begin
    quads    = 3'd0;
    errors   = 3'd0;
    bin_ends = 3'd0;
    for (int k = 0; k < LANES; k++) begin
      if (lane_valid[k] && lane_word[k][1:0] == dtu_pkg::KIND_BIN_END) begin
        bin_ends = bin_ends + 3'd1;
      end
      if (lane_valid[k] && lane_word[k][1:0] == dtu_pkg::KIND_QUAD) begin
        quads = quads + 3'd1;
      end
      if (lane_valid[k] && lane_word[k][1:0] == dtu_pkg::KIND_MALFORMED) begin
        errors = errors + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_quads  <= 3'd0;
      stat_errors <= 3'd0;
    end else begin
      stat_quads  <= quads;
      stat_errors <= errors;
    end
  end

endmodule
