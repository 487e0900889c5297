# ============================================================================
# dtu_slice.toml  -  depth slice sign-off configuration
# ============================================================================

include = "signoff/dtu_slice.limits.toml"
design = "designs/dtu_slice.json"

[files]
synth = "build/flow/dtu_slice/synth.v"
odb   = "build/route/dtu_slice/final.odb"
gds   = "build/route/dtu_slice/final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/dtu_slice.sdc"]
vars = { DTU_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/dtu_slice.sdc"]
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
name  = "fakeram_256x128"
model = ["views/fakeram_256x128.sv"]


# The rest of the block, around this partition in the testbench
[[macro]]
name  = "fakeram7_128x64"
model = ["views/fakeram7_128x64.sv"]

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

# ============================================================================
# Unread inputs
# ============================================================================
[[allow]]
what   = "unread_input"
names  = ["cfg_slice_id[0]"]
reason = "bit 0 of the slice number sets only qx[0] of a resolved quad, which neither the bank nor the word of the storage mapping uses"

[[allow]]
what   = "unread_input"
names  = ["plane_data[127]"]
reason = "bit 127 of the plane word marks the last plane of a primitive, which the top uses; the slice holds each plane by its tag and needs no last flag"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the slice holds no clock gate or reset bypass of its own, since its root gate sits in the top; the pin keeps the partitions' test ports alike"
