include = "signoff/solstice_voq.limits.toml"
design = "design.json"

[files]
synth = "build/solstice_voq/synth/solstice_voq.v"
def = "build/solstice_voq/orfs/results/asap7/solstice_voq/base/6_final.def"
gds = "build/solstice_voq/orfs/results/asap7/solstice_voq/base/6_final.gds"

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
sdc = ["flow/constraints/solstice_voq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/solstice_voq_shift.sdc"]

# PORT BUDGETS
# The locked budgets hold in func mode, and shift mode keeps them. The tester
# takes half the shift period at the test pins, which are quiet in func mode.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "port_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "xbar_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "cong_*"
modes = ["shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# BUMP PLAN
# VDD bumps start at x = 25 um and VSS bumps at 50 um, in three rows about
# the die's middle. make bump-sources prints this block again.
[power]
# Written by flow/solstice_voq/bump_sources.py from the floorplan: bumps on a 50 um grid per rail, each a 20 um pad over the M9 straps below it
# VDD: 45 bumps, 261 points
sources.VDD = [
  ["M9", 29.280, 6.530],
  ["M9", 29.280, 14.530],
  ["M9", 29.280, 22.530],
  ["M9", 18.480, 6.530],
  ["M9", 18.480, 14.530],
  ["M9", 18.480, 22.530],
  ["M9", 29.280, 56.530],
  ["M9", 29.280, 64.530],
  ["M9", 29.280, 72.530],
  ["M9", 18.480, 56.530],
  ["M9", 18.480, 64.530],
  ["M9", 18.480, 72.530],
  ["M9", 29.280, 106.530],
  ["M9", 29.280, 114.530],
  ["M9", 29.280, 122.530],
  ["M9", 18.480, 106.530],
  ["M9", 18.480, 114.530],
  ["M9", 18.480, 122.530],
  ["M9", 83.280, 6.530],
  ["M9", 83.280, 14.530],
  ["M9", 83.280, 22.530],
  ["M9", 72.480, 6.530],
  ["M9", 72.480, 14.530],
  ["M9", 72.480, 22.530],
  ["M9", 83.280, 56.530],
  ["M9", 83.280, 64.530],
  ["M9", 83.280, 72.530],
  ["M9", 72.480, 56.530],
  ["M9", 72.480, 64.530],
  ["M9", 72.480, 72.530],
  ["M9", 83.280, 106.530],
  ["M9", 83.280, 114.530],
  ["M9", 83.280, 122.530],
  ["M9", 72.480, 106.530],
  ["M9", 72.480, 114.530],
  ["M9", 72.480, 122.530],
  ["M9", 126.480, 6.530],
  ["M9", 126.480, 14.530],
  ["M9", 126.480, 22.530],
  ["M9", 115.680, 6.530],
  ["M9", 115.680, 14.530],
  ["M9", 115.680, 22.530],
  ["M9", 126.480, 56.530],
  ["M9", 126.480, 64.530],
  ["M9", 126.480, 72.530],
  ["M9", 115.680, 56.530],
  ["M9", 115.680, 64.530],
  ["M9", 115.680, 72.530],
  ["M9", 126.480, 106.530],
  ["M9", 126.480, 114.530],
  ["M9", 126.480, 122.530],
  ["M9", 115.680, 106.530],
  ["M9", 115.680, 114.530],
  ["M9", 115.680, 122.530],
  ["M9", 180.480, 6.530],
  ["M9", 180.480, 14.530],
  ["M9", 180.480, 22.530],
  ["M9", 169.680, 6.530],
  ["M9", 169.680, 14.530],
  ["M9", 169.680, 22.530],
  ["M9", 180.480, 56.530],
  ["M9", 180.480, 64.530],
  ["M9", 180.480, 72.530],
  ["M9", 169.680, 56.530],
  ["M9", 169.680, 64.530],
  ["M9", 169.680, 72.530],
  ["M9", 180.480, 106.530],
  ["M9", 180.480, 114.530],
  ["M9", 180.480, 122.530],
  ["M9", 169.680, 106.530],
  ["M9", 169.680, 114.530],
  ["M9", 169.680, 122.530],
  ["M9", 234.480, 6.530],
  ["M9", 234.480, 14.530],
  ["M9", 234.480, 22.530],
  ["M9", 223.680, 6.530],
  ["M9", 223.680, 14.530],
  ["M9", 223.680, 22.530],
  ["M9", 234.480, 56.530],
  ["M9", 234.480, 64.530],
  ["M9", 234.480, 72.530],
  ["M9", 223.680, 56.530],
  ["M9", 223.680, 64.530],
  ["M9", 223.680, 72.530],
  ["M9", 234.480, 106.530],
  ["M9", 234.480, 114.530],
  ["M9", 234.480, 122.530],
  ["M9", 223.680, 106.530],
  ["M9", 223.680, 114.530],
  ["M9", 223.680, 122.530],
  ["M9", 277.680, 6.530],
  ["M9", 277.680, 14.530],
  ["M9", 277.680, 22.530],
  ["M9", 266.880, 6.530],
  ["M9", 266.880, 14.530],
  ["M9", 266.880, 22.530],
  ["M9", 277.680, 56.530],
  ["M9", 277.680, 64.530],
  ["M9", 277.680, 72.530],
  ["M9", 266.880, 56.530],
  ["M9", 266.880, 64.530],
  ["M9", 266.880, 72.530],
  ["M9", 277.680, 106.530],
  ["M9", 277.680, 114.530],
  ["M9", 277.680, 122.530],
  ["M9", 266.880, 106.530],
  ["M9", 266.880, 114.530],
  ["M9", 266.880, 122.530],
  ["M9", 331.680, 6.530],
  ["M9", 331.680, 14.530],
  ["M9", 331.680, 22.530],
  ["M9", 320.880, 6.530],
  ["M9", 320.880, 14.530],
  ["M9", 320.880, 22.530],
  ["M9", 331.680, 56.530],
  ["M9", 331.680, 64.530],
  ["M9", 331.680, 72.530],
  ["M9", 320.880, 56.530],
  ["M9", 320.880, 64.530],
  ["M9", 320.880, 72.530],
  ["M9", 331.680, 106.530],
  ["M9", 331.680, 114.530],
  ["M9", 331.680, 122.530],
  ["M9", 320.880, 106.530],
  ["M9", 320.880, 114.530],
  ["M9", 320.880, 122.530],
  ["M9", 374.880, 6.530],
  ["M9", 374.880, 14.530],
  ["M9", 374.880, 22.530],
  ["M9", 374.880, 56.530],
  ["M9", 374.880, 64.530],
  ["M9", 374.880, 72.530],
  ["M9", 374.880, 106.530],
  ["M9", 374.880, 114.530],
  ["M9", 374.880, 122.530],
  ["M9", 428.880, 6.530],
  ["M9", 428.880, 14.530],
  ["M9", 428.880, 22.530],
  ["M9", 418.080, 6.530],
  ["M9", 418.080, 14.530],
  ["M9", 418.080, 22.530],
  ["M9", 428.880, 56.530],
  ["M9", 428.880, 64.530],
  ["M9", 428.880, 72.530],
  ["M9", 418.080, 56.530],
  ["M9", 418.080, 64.530],
  ["M9", 418.080, 72.530],
  ["M9", 428.880, 106.530],
  ["M9", 428.880, 114.530],
  ["M9", 428.880, 122.530],
  ["M9", 418.080, 106.530],
  ["M9", 418.080, 114.530],
  ["M9", 418.080, 122.530],
  ["M9", 482.880, 6.530],
  ["M9", 482.880, 14.530],
  ["M9", 482.880, 22.530],
  ["M9", 472.080, 6.530],
  ["M9", 472.080, 14.530],
  ["M9", 472.080, 22.530],
  ["M9", 482.880, 56.530],
  ["M9", 482.880, 64.530],
  ["M9", 482.880, 72.530],
  ["M9", 472.080, 56.530],
  ["M9", 472.080, 64.530],
  ["M9", 472.080, 72.530],
  ["M9", 482.880, 106.530],
  ["M9", 482.880, 114.530],
  ["M9", 482.880, 122.530],
  ["M9", 472.080, 106.530],
  ["M9", 472.080, 114.530],
  ["M9", 472.080, 122.530],
  ["M9", 526.080, 6.530],
  ["M9", 526.080, 14.530],
  ["M9", 526.080, 22.530],
  ["M9", 515.280, 6.530],
  ["M9", 515.280, 14.530],
  ["M9", 515.280, 22.530],
  ["M9", 526.080, 56.530],
  ["M9", 526.080, 64.530],
  ["M9", 526.080, 72.530],
  ["M9", 515.280, 56.530],
  ["M9", 515.280, 64.530],
  ["M9", 515.280, 72.530],
  ["M9", 526.080, 106.530],
  ["M9", 526.080, 114.530],
  ["M9", 526.080, 122.530],
  ["M9", 515.280, 106.530],
  ["M9", 515.280, 114.530],
  ["M9", 515.280, 122.530],
  ["M9", 580.080, 6.530],
  ["M9", 580.080, 14.530],
  ["M9", 580.080, 22.530],
  ["M9", 569.280, 6.530],
  ["M9", 569.280, 14.530],
  ["M9", 569.280, 22.530],
  ["M9", 580.080, 56.530],
  ["M9", 580.080, 64.530],
  ["M9", 580.080, 72.530],
  ["M9", 569.280, 56.530],
  ["M9", 569.280, 64.530],
  ["M9", 569.280, 72.530],
  ["M9", 580.080, 106.530],
  ["M9", 580.080, 114.530],
  ["M9", 580.080, 122.530],
  ["M9", 569.280, 106.530],
  ["M9", 569.280, 114.530],
  ["M9", 569.280, 122.530],
  ["M9", 634.080, 6.530],
  ["M9", 634.080, 14.530],
  ["M9", 634.080, 22.530],
  ["M9", 623.280, 6.530],
  ["M9", 623.280, 14.530],
  ["M9", 623.280, 22.530],
  ["M9", 634.080, 56.530],
  ["M9", 634.080, 64.530],
  ["M9", 634.080, 72.530],
  ["M9", 623.280, 56.530],
  ["M9", 623.280, 64.530],
  ["M9", 623.280, 72.530],
  ["M9", 634.080, 106.530],
  ["M9", 634.080, 114.530],
  ["M9", 634.080, 122.530],
  ["M9", 623.280, 106.530],
  ["M9", 623.280, 114.530],
  ["M9", 623.280, 122.530],
  ["M9", 677.280, 6.530],
  ["M9", 677.280, 14.530],
  ["M9", 677.280, 22.530],
  ["M9", 666.480, 6.530],
  ["M9", 666.480, 14.530],
  ["M9", 666.480, 22.530],
  ["M9", 677.280, 56.530],
  ["M9", 677.280, 64.530],
  ["M9", 677.280, 72.530],
  ["M9", 666.480, 56.530],
  ["M9", 666.480, 64.530],
  ["M9", 666.480, 72.530],
  ["M9", 677.280, 106.530],
  ["M9", 677.280, 114.530],
  ["M9", 677.280, 122.530],
  ["M9", 666.480, 106.530],
  ["M9", 666.480, 114.530],
  ["M9", 666.480, 122.530],
  ["M9", 731.280, 6.530],
  ["M9", 731.280, 14.530],
  ["M9", 731.280, 22.530],
  ["M9", 720.480, 6.530],
  ["M9", 720.480, 14.530],
  ["M9", 720.480, 22.530],
  ["M9", 731.280, 56.530],
  ["M9", 731.280, 64.530],
  ["M9", 731.280, 72.530],
  ["M9", 720.480, 56.530],
  ["M9", 720.480, 64.530],
  ["M9", 720.480, 72.530],
  ["M9", 731.280, 106.530],
  ["M9", 731.280, 114.530],
  ["M9", 731.280, 122.530],
  ["M9", 720.480, 106.530],
  ["M9", 720.480, 114.530],
  ["M9", 720.480, 122.530],
]
# VSS: 45 bumps, 243 points
sources.VSS = [
  ["M9", 59.080, 6.530],
  ["M9", 59.080, 14.530],
  ["M9", 59.080, 22.530],
  ["M9", 48.280, 6.530],
  ["M9", 48.280, 14.530],
  ["M9", 48.280, 22.530],
  ["M9", 59.080, 56.530],
  ["M9", 59.080, 64.530],
  ["M9", 59.080, 72.530],
  ["M9", 48.280, 56.530],
  ["M9", 48.280, 64.530],
  ["M9", 48.280, 72.530],
  ["M9", 59.080, 106.530],
  ["M9", 59.080, 114.530],
  ["M9", 59.080, 122.530],
  ["M9", 48.280, 106.530],
  ["M9", 48.280, 114.530],
  ["M9", 48.280, 122.530],
  ["M9", 102.280, 6.530],
  ["M9", 102.280, 14.530],
  ["M9", 102.280, 22.530],
  ["M9", 91.480, 6.530],
  ["M9", 91.480, 14.530],
  ["M9", 91.480, 22.530],
  ["M9", 102.280, 56.530],
  ["M9", 102.280, 64.530],
  ["M9", 102.280, 72.530],
  ["M9", 91.480, 56.530],
  ["M9", 91.480, 64.530],
  ["M9", 91.480, 72.530],
  ["M9", 102.280, 106.530],
  ["M9", 102.280, 114.530],
  ["M9", 102.280, 122.530],
  ["M9", 91.480, 106.530],
  ["M9", 91.480, 114.530],
  ["M9", 91.480, 122.530],
  ["M9", 156.280, 6.530],
  ["M9", 156.280, 14.530],
  ["M9", 156.280, 22.530],
  ["M9", 145.480, 6.530],
  ["M9", 145.480, 14.530],
  ["M9", 145.480, 22.530],
  ["M9", 156.280, 56.530],
  ["M9", 156.280, 64.530],
  ["M9", 156.280, 72.530],
  ["M9", 145.480, 56.530],
  ["M9", 145.480, 64.530],
  ["M9", 145.480, 72.530],
  ["M9", 156.280, 106.530],
  ["M9", 156.280, 114.530],
  ["M9", 156.280, 122.530],
  ["M9", 145.480, 106.530],
  ["M9", 145.480, 114.530],
  ["M9", 145.480, 122.530],
  ["M9", 199.480, 6.530],
  ["M9", 199.480, 14.530],
  ["M9", 199.480, 22.530],
  ["M9", 199.480, 56.530],
  ["M9", 199.480, 64.530],
  ["M9", 199.480, 72.530],
  ["M9", 199.480, 106.530],
  ["M9", 199.480, 114.530],
  ["M9", 199.480, 122.530],
  ["M9", 253.480, 6.530],
  ["M9", 253.480, 14.530],
  ["M9", 253.480, 22.530],
  ["M9", 242.680, 6.530],
  ["M9", 242.680, 14.530],
  ["M9", 242.680, 22.530],
  ["M9", 253.480, 56.530],
  ["M9", 253.480, 64.530],
  ["M9", 253.480, 72.530],
  ["M9", 242.680, 56.530],
  ["M9", 242.680, 64.530],
  ["M9", 242.680, 72.530],
  ["M9", 253.480, 106.530],
  ["M9", 253.480, 114.530],
  ["M9", 253.480, 122.530],
  ["M9", 242.680, 106.530],
  ["M9", 242.680, 114.530],
  ["M9", 242.680, 122.530],
  ["M9", 307.480, 6.530],
  ["M9", 307.480, 14.530],
  ["M9", 307.480, 22.530],
  ["M9", 296.680, 6.530],
  ["M9", 296.680, 14.530],
  ["M9", 296.680, 22.530],
  ["M9", 307.480, 56.530],
  ["M9", 307.480, 64.530],
  ["M9", 307.480, 72.530],
  ["M9", 296.680, 56.530],
  ["M9", 296.680, 64.530],
  ["M9", 296.680, 72.530],
  ["M9", 307.480, 106.530],
  ["M9", 307.480, 114.530],
  ["M9", 307.480, 122.530],
  ["M9", 296.680, 106.530],
  ["M9", 296.680, 114.530],
  ["M9", 296.680, 122.530],
  ["M9", 350.680, 6.530],
  ["M9", 350.680, 14.530],
  ["M9", 350.680, 22.530],
  ["M9", 350.680, 56.530],
  ["M9", 350.680, 64.530],
  ["M9", 350.680, 72.530],
  ["M9", 350.680, 106.530],
  ["M9", 350.680, 114.530],
  ["M9", 350.680, 122.530],
  ["M9", 404.680, 6.530],
  ["M9", 404.680, 14.530],
  ["M9", 404.680, 22.530],
  ["M9", 393.880, 6.530],
  ["M9", 393.880, 14.530],
  ["M9", 393.880, 22.530],
  ["M9", 404.680, 56.530],
  ["M9", 404.680, 64.530],
  ["M9", 404.680, 72.530],
  ["M9", 393.880, 56.530],
  ["M9", 393.880, 64.530],
  ["M9", 393.880, 72.530],
  ["M9", 404.680, 106.530],
  ["M9", 404.680, 114.530],
  ["M9", 404.680, 122.530],
  ["M9", 393.880, 106.530],
  ["M9", 393.880, 114.530],
  ["M9", 393.880, 122.530],
  ["M9", 458.680, 6.530],
  ["M9", 458.680, 14.530],
  ["M9", 458.680, 22.530],
  ["M9", 447.880, 6.530],
  ["M9", 447.880, 14.530],
  ["M9", 447.880, 22.530],
  ["M9", 458.680, 56.530],
  ["M9", 458.680, 64.530],
  ["M9", 458.680, 72.530],
  ["M9", 447.880, 56.530],
  ["M9", 447.880, 64.530],
  ["M9", 447.880, 72.530],
  ["M9", 458.680, 106.530],
  ["M9", 458.680, 114.530],
  ["M9", 458.680, 122.530],
  ["M9", 447.880, 106.530],
  ["M9", 447.880, 114.530],
  ["M9", 447.880, 122.530],
  ["M9", 501.880, 6.530],
  ["M9", 501.880, 14.530],
  ["M9", 501.880, 22.530],
  ["M9", 491.080, 6.530],
  ["M9", 491.080, 14.530],
  ["M9", 491.080, 22.530],
  ["M9", 501.880, 56.530],
  ["M9", 501.880, 64.530],
  ["M9", 501.880, 72.530],
  ["M9", 491.080, 56.530],
  ["M9", 491.080, 64.530],
  ["M9", 491.080, 72.530],
  ["M9", 501.880, 106.530],
  ["M9", 501.880, 114.530],
  ["M9", 501.880, 122.530],
  ["M9", 491.080, 106.530],
  ["M9", 491.080, 114.530],
  ["M9", 491.080, 122.530],
  ["M9", 555.880, 6.530],
  ["M9", 555.880, 14.530],
  ["M9", 555.880, 22.530],
  ["M9", 545.080, 6.530],
  ["M9", 545.080, 14.530],
  ["M9", 545.080, 22.530],
  ["M9", 555.880, 56.530],
  ["M9", 555.880, 64.530],
  ["M9", 555.880, 72.530],
  ["M9", 545.080, 56.530],
  ["M9", 545.080, 64.530],
  ["M9", 545.080, 72.530],
  ["M9", 555.880, 106.530],
  ["M9", 555.880, 114.530],
  ["M9", 555.880, 122.530],
  ["M9", 545.080, 106.530],
  ["M9", 545.080, 114.530],
  ["M9", 545.080, 122.530],
  ["M9", 609.880, 6.530],
  ["M9", 609.880, 14.530],
  ["M9", 609.880, 22.530],
  ["M9", 599.080, 6.530],
  ["M9", 599.080, 14.530],
  ["M9", 599.080, 22.530],
  ["M9", 609.880, 56.530],
  ["M9", 609.880, 64.530],
  ["M9", 609.880, 72.530],
  ["M9", 599.080, 56.530],
  ["M9", 599.080, 64.530],
  ["M9", 599.080, 72.530],
  ["M9", 609.880, 106.530],
  ["M9", 609.880, 114.530],
  ["M9", 609.880, 122.530],
  ["M9", 599.080, 106.530],
  ["M9", 599.080, 114.530],
  ["M9", 599.080, 122.530],
  ["M9", 653.080, 6.530],
  ["M9", 653.080, 14.530],
  ["M9", 653.080, 22.530],
  ["M9", 642.280, 6.530],
  ["M9", 642.280, 14.530],
  ["M9", 642.280, 22.530],
  ["M9", 653.080, 56.530],
  ["M9", 653.080, 64.530],
  ["M9", 653.080, 72.530],
  ["M9", 642.280, 56.530],
  ["M9", 642.280, 64.530],
  ["M9", 642.280, 72.530],
  ["M9", 653.080, 106.530],
  ["M9", 653.080, 114.530],
  ["M9", 653.080, 122.530],
  ["M9", 642.280, 106.530],
  ["M9", 642.280, 114.530],
  ["M9", 642.280, 122.530],
  ["M9", 707.080, 6.530],
  ["M9", 707.080, 14.530],
  ["M9", 707.080, 22.530],
  ["M9", 696.280, 6.530],
  ["M9", 696.280, 14.530],
  ["M9", 696.280, 22.530],
  ["M9", 707.080, 56.530],
  ["M9", 707.080, 64.530],
  ["M9", 707.080, 72.530],
  ["M9", 696.280, 56.530],
  ["M9", 696.280, 64.530],
  ["M9", 696.280, 72.530],
  ["M9", 707.080, 106.530],
  ["M9", 707.080, 114.530],
  ["M9", 707.080, 122.530],
  ["M9", 696.280, 106.530],
  ["M9", 696.280, 114.530],
  ["M9", 696.280, 122.530],
  ["M9", 750.280, 6.530],
  ["M9", 750.280, 14.530],
  ["M9", 750.280, 22.530],
  ["M9", 750.280, 56.530],
  ["M9", 750.280, 64.530],
  ["M9", 750.280, 72.530],
  ["M9", 750.280, 106.530],
  ["M9", 750.280, 114.530],
  ["M9", 750.280, 122.530],
]

# HARDENED PARTITION
[[macro]]
name = "voq_port"
lef = "build/voq_port/views/voq_port.lef"
gds = "build/voq_port/orfs/results/asap7/voq_port/base/6_final.gds"
lib = { slow = "build/voq_port/views/voq_port_slow.lib", typical = "build/voq_port/views/voq_port_typical.lib", fast = "build/voq_port/views/voq_port_fast.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, "u_port*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's registers are swapped for scan flops in layout and joined with the partitions' chains into sixteen chains, which rewires the partitions' scan inputs; with scan_en low they select nothing"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches, open while clk is low, where a top chain crosses from one partition to the next"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave decodes a 4 KB window (HADDR[11:2]) with HSEL, ignores HBURST and HPROT, and tells a transfer by HTRANS[1] alone, as the specification says"

# RESET
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "the tester holds rst_n high through every scan load, so the reset does not change in shift mode"
