// ============================================================================
// dtu_tb_pkg.sv  -  bench variables shared with the sensor model
// ============================================================================
package dtu_tb_pkg;

  // ---------------------------------------------------------------- sensor requests
  int unsigned sensor_requests = 0;
  logic [9:0]  sensor_code     = '0;
  int unsigned sensor_hold_ns  = 4;

  // ---------------------------------------------------------------- sensor state
  // Phase 0 idle, 1 req high before ack, 2 ack seen with req still high,
  // 3 req low before ack falls.
  int unsigned sensor_phase     = 0;
  int unsigned sensor_completed = 0;
  int unsigned sensor_faults    = 0;

endpackage
