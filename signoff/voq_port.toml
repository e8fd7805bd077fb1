include = "signoff/voq_port.limits.toml"
design = "designs/voq_port.json"

[files]
synth = "build/voq_port/synth/voq_port.v"
def = "build/voq_port/orfs/results/asap7/voq_port/base/6_final.def"
gds = "build/voq_port/orfs/results/asap7/voq_port/base/6_final.gds"

# KIT COPY WITHOUT THE WITHDRAWN REGISTER FILE
[platform]
lef = [
  "build/kit/asap7/lef/asap7_tech_1x_201209.lef",
  "build/kit/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "build/kit/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/kit/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]
gds = [
  "build/kit/asap7/gds/asap7sc7p5t_28_R_220121a.gds",
  "build/kit/asap7/gds/asap7sc7p5t_28_L_220121a.gds",
  "build/kit/asap7/gds/asap7sc7p5t_28_SL_220121a.gds",
]

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/voq_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/voq_port_shift.sdc"]

# PORT BUDGETS
# The top's budgets carried to the partition's pins. Every pin is driven and
# loaded by one of the top's repeaters.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.290]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "port_*"
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.440]

[[timing.port]]
name = "xbar_*"
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.620]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.550]
output_ns = [0.0, 5.550]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into four chains after global placement"
