include = "signoff/dtu_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/dtu_top/synth.v"
odb   = "build/flow/dtu_top/final.odb"
gds   = "build/flow/dtu_top/final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/dtu_top.sdc"]
vars = { DTU_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/dtu_top.sdc"]
vars = { DTU_MODE = "shift" }

# ============================================================================
# Functional mode budgets of the test, clock and reset ports
# ============================================================================
# Scan ports idle in functional mode and get a fifth of the core period.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.18]
output_ns = [0.0, 0.18]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4
against   = "mean"

[[timing.port]]
name     = "test_mode"
modes    = ["func"]
input_ns = [0.0, 0.18]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4
against  = "mean"

# Clocks and resets carry no budget in functional mode, only the driver.
[[timing.port]]
name    = "clk"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name    = "hclk"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name    = "rst_n"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name    = "hresetn"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

# ============================================================================
# Partitions, memories and sensor
# ============================================================================
[[macro]]
name = "dtu_slice"
lef  = "build/flow/dtu_slice/abstract/dtu_slice.lef"
gds  = "build/flow/dtu_slice/final.gds"
lib  = { slow = "build/flow/dtu_slice/abstract/dtu_slice_SS.lib", typical = "build/flow/dtu_slice/abstract/dtu_slice_TT.lib", fast = "build/flow/dtu_slice/abstract/dtu_slice_FF.lib" }

[[macro]]
name = "dtu_setup"
lef  = "build/flow/dtu_setup/abstract/dtu_setup.lef"
gds  = "build/flow/dtu_setup/final.gds"
lib  = { slow = "build/flow/dtu_setup/abstract/dtu_setup_SS.lib", typical = "build/flow/dtu_setup/abstract/dtu_setup_TT.lib", fast = "build/flow/dtu_setup/abstract/dtu_setup_FF.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["views/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["views/fakeram7_128x64.sv"]

[[macro]]
name = "thermal_droop_sensor"
lef  = "views/thermal_droop_sensor.lef"
lib  = { slow = "views/thermal_droop_sensor_ss.lib", typical = "views/thermal_droop_sensor_tt.lib", fast = "views/thermal_droop_sensor_ff.lib" }
model = ["tb/dtu_tb_pkg.sv", "tb/thermal_droop_sensor.sv"]

# ============================================================================
# Resets
# ============================================================================
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset pin, asserted at once and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test mode hands rst_n past the synchronizer to the partitions, so capture cycles can control it"

[[crossing]]
scheme = "other"
from   = ["hresetn"]
reason = "AHB-Lite reset, released synchronously to hclk by the bus, and used directly as the slave's synchronous reset and to hold ahb_hreadyout high"

# ============================================================================
# Configuration and status handshakes
# ============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["u_control.config_req", "u_control.config_ack", "u_control.need_config", "u_control.status_req", "u_control.status_ack"]
reason = "four-phase request and acknowledge of the configuration and status transfers, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_config_send.image_*", "u_control.u_status_count.snapshot_*"]
reason = "held transfer image and status snapshot, read only after the synchronized request and stable until the acknowledge"

# ============================================================================
# Sensor
# ============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["sensor_req"]
reason = "unclocked sensor request, through a two-flop synchronizer on the ungated clk"

[[crossing]]
scheme = "qualified"
from   = ["sensor_code"]
reason = "the sensor holds its code from before req rises until ack, and the code is captured on the synchronized rising edge of req"

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the top chains are stitched by location after global placement"
