# ============================================================================
# dtu_top.toml  -  top level sign-off configuration
# ============================================================================

include = "signoff/dtu_top.limits.toml"
design = "design.json"

# The whole hierarchy is about 211,000 cells, so every tool gets three times
# its time-out.
patience = 3

# Partition views, written by the flow from the routed partitions.
[vars]
views = "build/route"

[files]
synth = "build/flow/dtu_top/synth.v"
odb   = "build/route/dtu_top/final.odb"
gds   = "build/route/dtu_top/final.gds"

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

[[timing.port]]
name     = "test_mode"
modes    = ["func"]
input_ns = [0.0, 0.18]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4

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
lef  = "$views/dtu_slice/views/dtu_slice.lef"
gds  = "$views/dtu_slice/final.gds"
lib  = { slow = "$views/dtu_slice/views/dtu_slice_SS.lib", typical = "$views/dtu_slice/views/dtu_slice_TT.lib", fast = "$views/dtu_slice/views/dtu_slice_FF.lib" }

[[macro]]
name = "dtu_setup"
lef  = "$views/dtu_setup/views/dtu_setup.lef"
gds  = "$views/dtu_setup/final.gds"
lib  = { slow = "$views/dtu_setup/views/dtu_setup_SS.lib", typical = "$views/dtu_setup/views/dtu_setup_TT.lib", fast = "$views/dtu_setup/views/dtu_setup_FF.lib" }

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
# Core state into hclk
# ============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_sync.second_stage_n", "u_control.u_sensor_interface.pm_flag"]
reason = "the core reset state and the threshold flag are single-bit levels, each sampled by a two-flop synchronizer on hclk, and they are read only as status bits and to hold back a configuration request while the core is in reset, so a lag of a few hclk cycles is harmless"

# ============================================================================
# Configuration handshake
# ============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_config_send.config_req", "u_control.u_config_apply.config_ack", "u_control.u_config_apply.need_config"]
reason = "request and acknowledge of the four-phase configuration transfer, and the core's request for a configuration after its reset, are single bits that each pass a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_config_send.image_*"]
reason = "the transfer image is loaded only while request and acknowledge are both low and is then held until the acknowledge has fallen again, and the core loads it only on an apply, which needs the synchronized request"

# ============================================================================
# Status handshake
# ============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_status_capture.status_req", "u_control.u_status_count.status_ack"]
reason = "request and acknowledge of the repeated four-phase status snapshot are single bits that each pass a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_status_count.snapshot_*"]
reason = "the snapshot is frozen from the clk edge that raises the acknowledge until the request has fallen, and the status registers load it only in the hclk cycle in which the synchronized acknowledge is first seen high"

# ============================================================================
# Sensor
# ============================================================================
# The sensor's Liberty gives req and code a combinational arc from ack, so the
# crossing search takes them as clk data launched by the sensor_ack register
# and finds nothing to list. The req synchronizer and the code capture are
# exercised by the testbench's sensor case.

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the top chains are stitched by location after global placement"


# ============================================================================
# Supply
# ============================================================================
# Bumps on a 50 um pitch for each rail feed the M9 mesh, three points under
# each pad. The points follow the floorplan, and make dtu_top-sources writes
# them again when the outline moves.
[power]
sources.VDD = [
  ["M9", 8.280, 26.480],
  ["M9", 8.280, 32.480],
  ["M9", 8.280, 38.480],
  ["M9", 8.280, 76.480],
  ["M9", 8.280, 82.480],
  ["M9", 8.280, 88.480],
  ["M9", 8.280, 126.480],
  ["M9", 8.280, 132.480],
  ["M9", 8.280, 138.480],
  ["M9", 8.280, 176.480],
  ["M9", 8.280, 182.480],
  ["M9", 8.280, 188.480],
  ["M9", 8.280, 226.480],
  ["M9", 8.280, 232.480],
  ["M9", 8.280, 238.480],
  ["M9", 8.280, 276.480],
  ["M9", 8.280, 282.480],
  ["M9", 8.280, 288.480],
  ["M9", 8.280, 326.480],
  ["M9", 8.280, 332.480],
  ["M9", 8.280, 338.480],
  ["M9", 8.280, 376.480],
  ["M9", 8.280, 382.480],
  ["M9", 8.280, 388.480],
  ["M9", 8.280, 426.480],
  ["M9", 8.280, 432.480],
  ["M9", 8.280, 438.480],
  ["M9", 8.280, 476.480],
  ["M9", 8.280, 482.480],
  ["M9", 8.280, 488.480],
  ["M9", 8.280, 526.480],
  ["M9", 8.280, 532.480],
  ["M9", 58.280, 26.480],
  ["M9", 58.280, 32.480],
  ["M9", 58.280, 38.480],
  ["M9", 58.280, 76.480],
  ["M9", 58.280, 82.480],
  ["M9", 58.280, 88.480],
  ["M9", 58.280, 126.480],
  ["M9", 58.280, 132.480],
  ["M9", 58.280, 138.480],
  ["M9", 58.280, 176.480],
  ["M9", 58.280, 182.480],
  ["M9", 58.280, 188.480],
  ["M9", 58.280, 226.480],
  ["M9", 58.280, 232.480],
  ["M9", 58.280, 238.480],
  ["M9", 58.280, 276.480],
  ["M9", 58.280, 282.480],
  ["M9", 58.280, 288.480],
  ["M9", 58.280, 326.480],
  ["M9", 58.280, 332.480],
  ["M9", 58.280, 338.480],
  ["M9", 58.280, 376.480],
  ["M9", 58.280, 382.480],
  ["M9", 58.280, 388.480],
  ["M9", 58.280, 426.480],
  ["M9", 58.280, 432.480],
  ["M9", 58.280, 438.480],
  ["M9", 58.280, 476.480],
  ["M9", 58.280, 482.480],
  ["M9", 58.280, 488.480],
  ["M9", 58.280, 526.480],
  ["M9", 58.280, 532.480],
  ["M9", 108.280, 26.480],
  ["M9", 108.280, 32.480],
  ["M9", 108.280, 38.480],
  ["M9", 108.280, 76.480],
  ["M9", 108.280, 82.480],
  ["M9", 108.280, 88.480],
  ["M9", 108.280, 126.480],
  ["M9", 108.280, 132.480],
  ["M9", 108.280, 138.480],
  ["M9", 108.280, 176.480],
  ["M9", 108.280, 182.480],
  ["M9", 108.280, 188.480],
  ["M9", 108.280, 226.480],
  ["M9", 108.280, 232.480],
  ["M9", 108.280, 238.480],
  ["M9", 108.280, 276.480],
  ["M9", 108.280, 282.480],
  ["M9", 108.280, 288.480],
  ["M9", 108.280, 326.480],
  ["M9", 108.280, 332.480],
  ["M9", 108.280, 338.480],
  ["M9", 108.280, 376.480],
  ["M9", 108.280, 382.480],
  ["M9", 108.280, 388.480],
  ["M9", 108.280, 426.480],
  ["M9", 108.280, 432.480],
  ["M9", 108.280, 438.480],
  ["M9", 108.280, 476.480],
  ["M9", 108.280, 482.480],
  ["M9", 108.280, 488.480],
  ["M9", 108.280, 526.480],
  ["M9", 108.280, 532.480],
  ["M9", 158.280, 26.480],
  ["M9", 158.280, 32.480],
  ["M9", 158.280, 38.480],
  ["M9", 158.280, 76.480],
  ["M9", 158.280, 82.480],
  ["M9", 158.280, 88.480],
  ["M9", 158.280, 126.480],
  ["M9", 158.280, 132.480],
  ["M9", 158.280, 138.480],
  ["M9", 158.280, 176.480],
  ["M9", 158.280, 182.480],
  ["M9", 158.280, 188.480],
  ["M9", 158.280, 226.480],
  ["M9", 158.280, 232.480],
  ["M9", 158.280, 238.480],
  ["M9", 158.280, 276.480],
  ["M9", 158.280, 282.480],
  ["M9", 158.280, 288.480],
  ["M9", 158.280, 326.480],
  ["M9", 158.280, 332.480],
  ["M9", 158.280, 338.480],
  ["M9", 158.280, 376.480],
  ["M9", 158.280, 382.480],
  ["M9", 158.280, 388.480],
  ["M9", 158.280, 426.480],
  ["M9", 158.280, 432.480],
  ["M9", 158.280, 438.480],
  ["M9", 158.280, 476.480],
  ["M9", 158.280, 482.480],
  ["M9", 158.280, 488.480],
  ["M9", 158.280, 526.480],
  ["M9", 158.280, 532.480],
  ["M9", 208.280, 26.480],
  ["M9", 208.280, 32.480],
  ["M9", 208.280, 38.480],
  ["M9", 208.280, 76.480],
  ["M9", 208.280, 82.480],
  ["M9", 208.280, 88.480],
  ["M9", 208.280, 126.480],
  ["M9", 208.280, 132.480],
  ["M9", 208.280, 138.480],
  ["M9", 208.280, 176.480],
  ["M9", 208.280, 182.480],
  ["M9", 208.280, 188.480],
  ["M9", 208.280, 226.480],
  ["M9", 208.280, 232.480],
  ["M9", 208.280, 238.480],
  ["M9", 208.280, 276.480],
  ["M9", 208.280, 282.480],
  ["M9", 208.280, 288.480],
  ["M9", 208.280, 326.480],
  ["M9", 208.280, 332.480],
  ["M9", 208.280, 338.480],
  ["M9", 208.280, 376.480],
  ["M9", 208.280, 382.480],
  ["M9", 208.280, 388.480],
  ["M9", 208.280, 426.480],
  ["M9", 208.280, 432.480],
  ["M9", 208.280, 438.480],
  ["M9", 208.280, 476.480],
  ["M9", 208.280, 482.480],
  ["M9", 208.280, 488.480],
  ["M9", 208.280, 526.480],
  ["M9", 208.280, 532.480],
]
sources.VSS = [
  ["M9", 5.080, 23.280],
  ["M9", 5.080, 29.280],
  ["M9", 5.080, 35.280],
  ["M9", 5.080, 73.280],
  ["M9", 5.080, 79.280],
  ["M9", 5.080, 85.280],
  ["M9", 5.080, 123.280],
  ["M9", 5.080, 129.280],
  ["M9", 5.080, 135.280],
  ["M9", 5.080, 173.280],
  ["M9", 5.080, 179.280],
  ["M9", 5.080, 185.280],
  ["M9", 5.080, 223.280],
  ["M9", 5.080, 229.280],
  ["M9", 5.080, 235.280],
  ["M9", 5.080, 273.280],
  ["M9", 5.080, 279.280],
  ["M9", 5.080, 285.280],
  ["M9", 5.080, 323.280],
  ["M9", 5.080, 329.280],
  ["M9", 5.080, 335.280],
  ["M9", 5.080, 373.280],
  ["M9", 5.080, 379.280],
  ["M9", 5.080, 385.280],
  ["M9", 5.080, 423.280],
  ["M9", 5.080, 429.280],
  ["M9", 5.080, 435.280],
  ["M9", 5.080, 473.280],
  ["M9", 5.080, 479.280],
  ["M9", 5.080, 485.280],
  ["M9", 5.080, 523.280],
  ["M9", 5.080, 529.280],
  ["M9", 55.080, 23.280],
  ["M9", 55.080, 29.280],
  ["M9", 55.080, 35.280],
  ["M9", 55.080, 73.280],
  ["M9", 55.080, 79.280],
  ["M9", 55.080, 85.280],
  ["M9", 55.080, 123.280],
  ["M9", 55.080, 129.280],
  ["M9", 55.080, 135.280],
  ["M9", 55.080, 173.280],
  ["M9", 55.080, 179.280],
  ["M9", 55.080, 185.280],
  ["M9", 55.080, 223.280],
  ["M9", 55.080, 229.280],
  ["M9", 55.080, 235.280],
  ["M9", 55.080, 273.280],
  ["M9", 55.080, 279.280],
  ["M9", 55.080, 285.280],
  ["M9", 55.080, 323.280],
  ["M9", 55.080, 329.280],
  ["M9", 55.080, 335.280],
  ["M9", 55.080, 373.280],
  ["M9", 55.080, 379.280],
  ["M9", 55.080, 385.280],
  ["M9", 55.080, 423.280],
  ["M9", 55.080, 429.280],
  ["M9", 55.080, 435.280],
  ["M9", 55.080, 473.280],
  ["M9", 55.080, 479.280],
  ["M9", 55.080, 485.280],
  ["M9", 55.080, 523.280],
  ["M9", 55.080, 529.280],
  ["M9", 105.080, 23.280],
  ["M9", 105.080, 29.280],
  ["M9", 105.080, 35.280],
  ["M9", 105.080, 73.280],
  ["M9", 105.080, 79.280],
  ["M9", 105.080, 85.280],
  ["M9", 105.080, 123.280],
  ["M9", 105.080, 129.280],
  ["M9", 105.080, 135.280],
  ["M9", 105.080, 173.280],
  ["M9", 105.080, 179.280],
  ["M9", 105.080, 185.280],
  ["M9", 105.080, 223.280],
  ["M9", 105.080, 229.280],
  ["M9", 105.080, 235.280],
  ["M9", 105.080, 273.280],
  ["M9", 105.080, 279.280],
  ["M9", 105.080, 285.280],
  ["M9", 105.080, 323.280],
  ["M9", 105.080, 329.280],
  ["M9", 105.080, 335.280],
  ["M9", 105.080, 373.280],
  ["M9", 105.080, 379.280],
  ["M9", 105.080, 385.280],
  ["M9", 105.080, 423.280],
  ["M9", 105.080, 429.280],
  ["M9", 105.080, 435.280],
  ["M9", 105.080, 473.280],
  ["M9", 105.080, 479.280],
  ["M9", 105.080, 485.280],
  ["M9", 105.080, 523.280],
  ["M9", 105.080, 529.280],
  ["M9", 155.080, 23.280],
  ["M9", 155.080, 29.280],
  ["M9", 155.080, 35.280],
  ["M9", 155.080, 73.280],
  ["M9", 155.080, 79.280],
  ["M9", 155.080, 85.280],
  ["M9", 155.080, 123.280],
  ["M9", 155.080, 129.280],
  ["M9", 155.080, 135.280],
  ["M9", 155.080, 173.280],
  ["M9", 155.080, 179.280],
  ["M9", 155.080, 185.280],
  ["M9", 155.080, 223.280],
  ["M9", 155.080, 229.280],
  ["M9", 155.080, 235.280],
  ["M9", 155.080, 273.280],
  ["M9", 155.080, 279.280],
  ["M9", 155.080, 285.280],
  ["M9", 155.080, 323.280],
  ["M9", 155.080, 329.280],
  ["M9", 155.080, 335.280],
  ["M9", 155.080, 373.280],
  ["M9", 155.080, 379.280],
  ["M9", 155.080, 385.280],
  ["M9", 155.080, 423.280],
  ["M9", 155.080, 429.280],
  ["M9", 155.080, 435.280],
  ["M9", 155.080, 473.280],
  ["M9", 155.080, 479.280],
  ["M9", 155.080, 485.280],
  ["M9", 155.080, 523.280],
  ["M9", 155.080, 529.280],
  ["M9", 205.080, 23.280],
  ["M9", 205.080, 29.280],
  ["M9", 205.080, 35.280],
  ["M9", 205.080, 73.280],
  ["M9", 205.080, 79.280],
  ["M9", 205.080, 85.280],
  ["M9", 205.080, 123.280],
  ["M9", 205.080, 129.280],
  ["M9", 205.080, 135.280],
  ["M9", 205.080, 173.280],
  ["M9", 205.080, 179.280],
  ["M9", 205.080, 185.280],
  ["M9", 205.080, 223.280],
  ["M9", 205.080, 229.280],
  ["M9", 205.080, 235.280],
  ["M9", 205.080, 273.280],
  ["M9", 205.080, 279.280],
  ["M9", 205.080, 285.280],
  ["M9", 205.080, 323.280],
  ["M9", 205.080, 329.280],
  ["M9", 205.080, 335.280],
  ["M9", 205.080, 373.280],
  ["M9", 205.080, 379.280],
  ["M9", 205.080, 385.280],
  ["M9", 205.080, 423.280],
  ["M9", 205.080, 429.280],
  ["M9", 205.080, 435.280],
  ["M9", 205.080, 473.280],
  ["M9", 205.080, 479.280],
  ["M9", 205.080, 485.280],
  ["M9", 205.080, 523.280],
  ["M9", 205.080, 529.280],
]

# ============================================================================
# Unread inputs
# ============================================================================
[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hmastlock", "ahb_hprot", "ahb_htrans[0]"]
reason = "the AHB-Lite slave treats every access as a single transfer, ignores protection and lock, and tells an active transfer by HTRANS[1] alone, so BUSY is taken as IDLE"

[[allow]]
what   = "unread_input"
names  = ["prim_data[109]", "prim_data[110]", "prim_data[111]", "prim_data[112]", "prim_data[113]", "prim_data[114]", "prim_data[115]", "prim_data[116]", "prim_data[117]", "prim_data[118]", "prim_data[119]", "prim_data[120]", "prim_data[121]", "prim_data[122]", "prim_data[123]", "prim_data[124]", "prim_data[125]", "prim_data[126]", "prim_data[127]"]
reason = "bits 109 to 127 of the primitive word are reserved"

[[allow]]
what   = "unread_input"
names  = ["rast_quad[44]", "rast_quad[45]", "rast_quad[46]", "rast_quad[47]", "rast_quad[92]", "rast_quad[93]", "rast_quad[94]", "rast_quad[95]", "rast_quad[140]", "rast_quad[141]", "rast_quad[142]", "rast_quad[143]", "rast_quad[188]", "rast_quad[189]", "rast_quad[190]", "rast_quad[191]"]
reason = "bits 44 to 47 of each 48-bit lane word are reserved"
