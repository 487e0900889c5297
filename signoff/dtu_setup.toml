# ============================================================================
# dtu_setup.toml  -  setup partition sign-off configuration
# ============================================================================

include = "signoff/dtu_setup.limits.toml"
design = "designs/dtu_setup.json"

[files]
synth = "build/flow/dtu_setup/synth.v"
odb   = "build/route/dtu_setup/final.odb"
gds   = "build/route/dtu_setup/final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/dtu_setup.sdc"]
vars = { DTU_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/dtu_setup.sdc"]
vars = { DTU_MODE = "shift" }

# ============================================================================
# Partition port budgets
# ============================================================================
# Inputs arrive at 70% of the period and outputs leave by 30%, so each side
# of a port carries 70% as its external delay.
[[timing.port]]
name       = "*"
modes      = ["func", "shift"]
input_pct  = [0, 70]
output_pct = [0, 70]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeram7_128x64"
model = ["views/fakeram7_128x64.sv"]


# The rest of the block, around this partition in the testbench
[[macro]]
name  = "fakeram_256x128"
model = ["views/fakeram_256x128.sv"]

[[macro]]
name  = "thermal_droop_sensor"
model = ["tb/dtu_tb_pkg.sv", "tb/thermal_droop_sensor.sv"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
