// ============================================================================
// dtu_top_sensor.sv  -  droop sensor handshake and threshold flag
// ============================================================================
module dtu_top_sensor (
  input  logic       clk,
  input  logic       rst_core_n,

  input  logic [9:0] sensor_code,
  input  logic       sensor_req,
  output logic       sensor_ack,

  input  logic [9:0] pm_threshold,
  output logic       pm_flag,

  output logic [9:0] reading_code,
  output logic       reading_valid,
  output logic [7:0] reading_count
);

  logic req_sync;
  logic captured;
  logic capture;

  // ---------------------------------------------------------------- request
  dtu_sync u_req_sync (
    .clk (clk),
    .d   (sensor_req),
    .q   (req_sync)
  );

  // The acknowledge follows the synchronized request one cycle late, also
  // during core reset, so the code is taken at the edge before ack rises and the
  // sensor's answer to ack never races the capture. A request still high when
  // the reset ends is already acknowledged and waits for a fresh code.
  always_ff @(posedge clk) begin
    captured   <= req_sync;
    sensor_ack <= captured;
  end

  assign capture = req_sync & !captured & !sensor_ack;

  // ---------------------------------------------------------------- reading
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      reading_code  <= '0;
      reading_valid <= 1'b0;
      reading_count <= '0;
    end else if (capture) begin
      reading_code  <= sensor_code;
      reading_valid <= 1'b1;
      reading_count <= reading_count + 8'd1;
    end
  end

  // ---------------------------------------------------------------- threshold flag
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      pm_flag <= 1'b0;
    end else begin
      pm_flag <= reading_valid & (reading_code >= pm_threshold);
    end
  end

endmodule
