# Sign-off configuration of the flat intra predictor
include = "signoff/intra_pred.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/intra_pred.v"
def = "build/final/6_final.def"
gds = "build/final/6_final.gds"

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

# Scan ports and chains are added after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"
