// ============================================================================
// dtu_top_status_count.sv  -  core event counters and status snapshot
// ============================================================================
module dtu_top_status_count (
  input  logic        clk,
  input  logic        rst_core_n,

  input  logic [2:0]  stat_quads,
  input  logic [2:0]  stat_errors,
  input  logic        stat_bin_resolved,
  input  logic [3:0]  stat_access,
  input  logic [3:0]  stat_read,
  input  logic [9:0]  reading_code,
  input  logic        reading_valid,
  input  logic [7:0]  reading_count,

  input  logic        status_req,
  output logic        status_ack,
  output logic [9:0]  snapshot_reading_code,
  output logic        snapshot_reading_valid,
  output logic [7:0]  snapshot_reading_count,
  output logic [15:0] snapshot_bins,
  output logic [31:0] snapshot_quads,
  output logic [31:0] snapshot_accesses,
  output logic [31:0] snapshot_reads,
  output logic [15:0] snapshot_errors
);

  logic [2:0]  quads_step;
  logic [2:0]  errors_step;
  logic        bins_step;
  logic [2:0]  accesses_step;
  logic [2:0]  reads_step;

  logic [15:0] bins_count;
  logic [31:0] quads_count;
  logic [31:0] accesses_count;
  logic [31:0] reads_count;
  logic [15:0] errors_count;

  logic [4:0]  carry_pending;
  logic        req_sync;

  function automatic logic [2:0] count_ones(input logic [3:0] pulses);
    return {2'd0, pulses[0]} + {2'd0, pulses[1]} + {2'd0, pulses[2]} + {2'd0, pulses[3]};
  endfunction

  // ---------------------------------------------------------------- event inputs
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      quads_step    <= '0;
      errors_step   <= '0;
      bins_step     <= 1'b0;
      accesses_step <= '0;
      reads_step    <= '0;
    end else begin
      quads_step    <= stat_quads;
      errors_step   <= stat_errors;
      bins_step     <= stat_bin_resolved;
      accesses_step <= count_ones(stat_access);
      reads_step    <= count_ones(stat_read);
    end
  end

  // ---------------------------------------------------------------- counters
  dtu_top_status_counter #(.WIDTH(16), .LOW_BITS(8)) u_bins (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .step          ({2'd0, bins_step}),
    .count         (bins_count),
    .carry_pending (carry_pending[0])
  );

  dtu_top_status_counter #(.WIDTH(32), .LOW_BITS(16)) u_quads (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .step          (quads_step),
    .count         (quads_count),
    .carry_pending (carry_pending[1])
  );

  dtu_top_status_counter #(.WIDTH(32), .LOW_BITS(16)) u_accesses (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .step          (accesses_step),
    .count         (accesses_count),
    .carry_pending (carry_pending[2])
  );

  dtu_top_status_counter #(.WIDTH(32), .LOW_BITS(16)) u_reads (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .step          (reads_step),
    .count         (reads_count),
    .carry_pending (carry_pending[3])
  );

  dtu_top_status_counter #(.WIDTH(16), .LOW_BITS(8)) u_errors (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .step          (errors_step),
    .count         (errors_count),
    .carry_pending (carry_pending[4])
  );

  // ---------------------------------------------------------------- snapshot handshake
  dtu_sync u_req_sync (
    .clk (clk),
    .d   (status_req),
    .q   (req_sync)
  );

  // The acknowledge follows the request, in core reset too, so it never drops while
  // the AHB side samples. The snapshot tracks the counters while the acknowledge is
  // low and is frozen from the edge that raises it. A cycle with a counter carry in
  // flight is skipped, so the snapshot never holds a half-carried count.
  always_ff @(posedge clk) begin
    status_ack <= req_sync;
  end

  always_ff @(posedge clk) begin
    if (!status_ack && carry_pending == 5'd0) begin
      snapshot_reading_code  <= reading_code;
      snapshot_reading_valid <= reading_valid;
      snapshot_reading_count <= reading_count;
      snapshot_bins          <= bins_count;
      snapshot_quads         <= quads_count;
      snapshot_accesses      <= accesses_count;
      snapshot_reads         <= reads_count;
      snapshot_errors        <= errors_count;
    end
  end

endmodule
