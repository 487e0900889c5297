// ============================================================================
// scan_shift.vlt  -  Verilator settings of the scan shift test
// ============================================================================
`verilator_config

// Each partition is compiled once and shared by its instances.
hier_block -module "dtu_slice"
hier_block -module "dtu_setup"
