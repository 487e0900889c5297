// ============================================================================
// sensor_stub.sv  -  quiet sensor for the scan shift test
// ============================================================================
module thermal_droop_sensor (
  output logic [9:0] code,
  output logic       req,
  input  logic       ack
);

  assign code = 10'h2C3;
  assign req  = 1'b0;

endmodule
