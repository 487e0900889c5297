// ============================================================================
// thermal_droop_sensor.sv  -  behavioural sensor model for the bench
// ============================================================================
module thermal_droop_sensor (
  output logic [9:0] code,
  output logic       req,
  input  logic       ack
);
  timeunit 1ns;
  timeprecision 1ps;

  import dtu_tb_pkg::*;

  int unsigned served;

  // ---------------------------------------------------------------- handshake
  // The code changes to its complement once ack is seen, so a capture taken
  // after ack reads a value the sensor no longer holds.
  initial begin
    code   = 10'h2C3;
    req    = 1'b0;
    served = 0;
    forever begin
      wait (sensor_requests != served);
      served = served + 1;
      code   = sensor_code;
      #1.5;
      req          = 1'b1;
      sensor_phase = 1;
      wait (ack === 1'b1);
      sensor_phase = 2;
      code         = ~sensor_code;
      #(sensor_hold_ns * 1.0);
      req          = 1'b0;
      sensor_phase = 3;
      wait (ack === 1'b0);
      sensor_phase     = 0;
      sensor_completed = sensor_completed + 1;
    end
  end

  // ---------------------------------------------------------------- design side
  // Edges in the first 20 ns are ignored, while the synchronizer flops still
  // hold their power-up values.
  always @(posedge ack) begin
    if (req !== 1'b1 && $realtime > 20.0) begin
      sensor_faults = sensor_faults + 1;
      $display("BENCH FAIL sensor: ack rose while req was low at %0t", $realtime);
    end
  end

  always @(negedge ack) begin
    if (req !== 1'b0 && $realtime > 20.0) begin
      sensor_faults = sensor_faults + 1;
      $display("BENCH FAIL sensor: ack fell while req was high at %0t", $realtime);
    end
  end

endmodule
