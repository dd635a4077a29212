# Sign-off configuration of the flat intra predictor
include = "signoff/intra_pred.limits.toml"
design = "design.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/synth/intra_pred.v"
def = "$build/final/6_final.def"
gds = "$build/final/6_final.gds"

# Scan ports are held by case analysis in func, and shift has its own port budgets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[mode]]
name = "func"
sdc = ["flow/constraints/intra_pred_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/intra_pred_shift.sdc"]

# Kit macros with the project's own behavioral models
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_32x46"
model = ["rtl/macros/fakeram_32x46.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.v"]

# Voltage and temperature sensor, a black box with the project's own views
[[macro]]
name = "volt_temp_sensor"
lef = "views/volt_temp_sensor.lef"
lib = { slow = "views/volt_temp_sensor_ss.lib", typical = "views/volt_temp_sensor_tt.lib", fast = "views/volt_temp_sensor_ff.lib" }
model = ["tb/sensor_env_pkg.sv", "tb/models/volt_temp_sensor.sv"]

# Resets enter asynchronously and are synchronized by two flops
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn", "sens_rst_n"]
modes = ["func"]
reason = "each domain's reset port is synchronized into its own clock"

# Inputs that the interface defines and the design does not read
[[allow]]
what = "unread_input"
names = ["apb_pwdata[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "desc_data[39]", "desc_data[40]", "desc_data[63]"]
reason = "CTRL and SENSOR_CTRL use write-data bits 0 and 15:8 only; the block's row is used modulo 256 (bits 38:31 of the descriptor), as the line buffer and the writeback address need; descriptor bit 63 is reserved"

# Toggles of the held-data crossings, and the sensor's alarm
[[crossing]]
scheme = "synchroniser"
from = ["u_*_crossing.request", "u_*_crossing.acknowledge", "u_*_crossing.alive", "u_*_crossing.alive_seen_low"]
reason = "request, acknowledge and alive toggles of each held-data crossing, each into its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_sensor.alarm"]
reason = "the droop alarm is an asynchronous level from the sensor, synchronized by two flops at its pin"

# Held data, loaded only after the acknowledge toggle has come back
[[crossing]]
scheme = "qualified"
from = ["u_*_crossing.held"]
to = ["u_*_crossing.destination_data"]
reason = "CTRL, STATUS and BLOCKS, SENSOR_CTRL and SENSOR_CODE are held stable from the source's toggle until its acknowledge is back, also through a source reset, so the destination's synchronized toggle loads them stable"

# Scan ports and chains are added after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# Hand-off views, committed and rebuilt by make views from the final layout
[[rebuilt]]
committed = "views/intra_pred.lef"
built = "$build/views/intra_pred.lef"

[[rebuilt]]
committed = "views/intra_pred_*.lib"
built = "$build/views/intra_pred_*.lib"
