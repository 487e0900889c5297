// ============================================================================
// thermal_droop_sensor.sv  -  port declaration of the sensor macro
// ============================================================================
(* blackbox *)
module thermal_droop_sensor (
  output logic [9:0] code,
  output logic       req,
  input  logic       ack
);
endmodule
