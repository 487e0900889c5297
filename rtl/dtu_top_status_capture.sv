// ============================================================================
// dtu_top_status_capture.sv  -  AHB side of the status snapshot handshake
// ============================================================================
module dtu_top_status_capture (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        handshake_settled,

  output logic        status_req,
  input  logic        status_ack,
  input  logic [9:0]  snapshot_reading_code,
  input  logic        snapshot_reading_valid,
  input  logic [7:0]  snapshot_reading_count,
  input  logic [15:0] snapshot_bins,
  input  logic [31:0] snapshot_quads,
  input  logic [31:0] snapshot_accesses,
  input  logic [31:0] snapshot_reads,
  input  logic [15:0] snapshot_errors,

  output logic [9:0]  status_reading_code,
  output logic        status_reading_valid,
  output logic [7:0]  status_reading_count,
  output logic [15:0] status_bins,
  output logic [31:0] status_quads,
  output logic [31:0] status_accesses,
  output logic [31:0] status_reads,
  output logic [15:0] status_errors
);

  logic ack_sync;
  logic capture;

  // ---------------------------------------------------------------- request
  dtu_sync u_ack_sync (
    .clk (hclk),
    .d   (status_ack),
    .q   (ack_sync)
  );

  assign capture = status_req & ack_sync;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      status_req <= 1'b0;
    end else begin
      status_req <= !ack_sync & (status_req | handshake_settled);
    end
  end

  // ---------------------------------------------------------------- status registers
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      status_reading_code  <= '0;
      status_reading_valid <= 1'b0;
      status_reading_count <= '0;
      status_bins          <= '0;
      status_quads         <= '0;
      status_accesses      <= '0;
      status_reads         <= '0;
      status_errors        <= '0;
    end else if (capture) begin
      status_reading_code  <= snapshot_reading_code;
      status_reading_valid <= snapshot_reading_valid;
      status_reading_count <= snapshot_reading_count;
      status_bins          <= snapshot_bins;
      status_quads         <= snapshot_quads;
      status_accesses      <= snapshot_accesses;
      status_reads         <= snapshot_reads;
      status_errors        <= snapshot_errors;
    end
  end

endmodule
