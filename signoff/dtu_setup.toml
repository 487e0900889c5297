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

# ============================================================================
# Unread inputs
# ============================================================================
[[allow]]
what   = "unread_input"
names  = ["prim_data[108]", "prim_data[109]", "prim_data[110]", "prim_data[111]", "prim_data[112]", "prim_data[113]", "prim_data[114]", "prim_data[115]", "prim_data[116]", "prim_data[117]", "prim_data[118]", "prim_data[119]", "prim_data[120]", "prim_data[121]", "prim_data[122]", "prim_data[123]", "prim_data[124]", "prim_data[125]", "prim_data[126]", "prim_data[127]"]
reason = "bit 108 of the primitive word marks a bin end and is consumed by the top, and bits 109 to 127 are reserved"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition holds no clock gate or reset bypass of its own, since its root gate sits in the top; the pin keeps the partitions' test ports alike"
