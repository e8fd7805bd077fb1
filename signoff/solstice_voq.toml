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
# VDD: 45 bumps, 396 points
sources.VDD = [
  ["M9", 29.280, 6.530],
  ["M9", 29.280, 14.530],
  ["M9", 29.280, 22.530],
  ["M9", 22.080, 6.530],
  ["M9", 22.080, 14.530],
  ["M9", 22.080, 22.530],
  ["M9", 29.280, 56.530],
  ["M9", 29.280, 64.530],
  ["M9", 29.280, 72.530],
  ["M9", 22.080, 56.530],
  ["M9", 22.080, 64.530],
  ["M9", 22.080, 72.530],
  ["M9", 29.280, 106.530],
  ["M9", 29.280, 114.530],
  ["M9", 29.280, 122.530],
  ["M9", 22.080, 106.530],
  ["M9", 22.080, 114.530],
  ["M9", 22.080, 122.530],
  ["M9", 79.680, 6.530],
  ["M9", 79.680, 14.530],
  ["M9", 79.680, 22.530],
  ["M9", 72.480, 6.530],
  ["M9", 72.480, 14.530],
  ["M9", 72.480, 22.530],
  ["M9", 65.280, 6.530],
  ["M9", 65.280, 14.530],
  ["M9", 65.280, 22.530],
  ["M9", 79.680, 56.530],
  ["M9", 79.680, 64.530],
  ["M9", 79.680, 72.530],
  ["M9", 72.480, 56.530],
  ["M9", 72.480, 64.530],
  ["M9", 72.480, 72.530],
  ["M9", 65.280, 56.530],
  ["M9", 65.280, 64.530],
  ["M9", 65.280, 72.530],
  ["M9", 79.680, 106.530],
  ["M9", 79.680, 114.530],
  ["M9", 79.680, 122.530],
  ["M9", 72.480, 106.530],
  ["M9", 72.480, 114.530],
  ["M9", 72.480, 122.530],
  ["M9", 65.280, 106.530],
  ["M9", 65.280, 114.530],
  ["M9", 65.280, 122.530],
  ["M9", 130.080, 6.530],
  ["M9", 130.080, 14.530],
  ["M9", 130.080, 22.530],
  ["M9", 122.880, 6.530],
  ["M9", 122.880, 14.530],
  ["M9", 122.880, 22.530],
  ["M9", 115.680, 6.530],
  ["M9", 115.680, 14.530],
  ["M9", 115.680, 22.530],
  ["M9", 130.080, 56.530],
  ["M9", 130.080, 64.530],
  ["M9", 130.080, 72.530],
  ["M9", 122.880, 56.530],
  ["M9", 122.880, 64.530],
  ["M9", 122.880, 72.530],
  ["M9", 115.680, 56.530],
  ["M9", 115.680, 64.530],
  ["M9", 115.680, 72.530],
  ["M9", 130.080, 106.530],
  ["M9", 130.080, 114.530],
  ["M9", 130.080, 122.530],
  ["M9", 122.880, 106.530],
  ["M9", 122.880, 114.530],
  ["M9", 122.880, 122.530],
  ["M9", 115.680, 106.530],
  ["M9", 115.680, 114.530],
  ["M9", 115.680, 122.530],
  ["M9", 180.480, 6.530],
  ["M9", 180.480, 14.530],
  ["M9", 180.480, 22.530],
  ["M9", 173.280, 6.530],
  ["M9", 173.280, 14.530],
  ["M9", 173.280, 22.530],
  ["M9", 166.080, 6.530],
  ["M9", 166.080, 14.530],
  ["M9", 166.080, 22.530],
  ["M9", 180.480, 56.530],
  ["M9", 180.480, 64.530],
  ["M9", 180.480, 72.530],
  ["M9", 173.280, 56.530],
  ["M9", 173.280, 64.530],
  ["M9", 173.280, 72.530],
  ["M9", 166.080, 56.530],
  ["M9", 166.080, 64.530],
  ["M9", 166.080, 72.530],
  ["M9", 180.480, 106.530],
  ["M9", 180.480, 114.530],
  ["M9", 180.480, 122.530],
  ["M9", 173.280, 106.530],
  ["M9", 173.280, 114.530],
  ["M9", 173.280, 122.530],
  ["M9", 166.080, 106.530],
  ["M9", 166.080, 114.530],
  ["M9", 166.080, 122.530],
  ["M9", 230.880, 6.530],
  ["M9", 230.880, 14.530],
  ["M9", 230.880, 22.530],
  ["M9", 223.680, 6.530],
  ["M9", 223.680, 14.530],
  ["M9", 223.680, 22.530],
  ["M9", 216.480, 6.530],
  ["M9", 216.480, 14.530],
  ["M9", 216.480, 22.530],
  ["M9", 230.880, 56.530],
  ["M9", 230.880, 64.530],
  ["M9", 230.880, 72.530],
  ["M9", 223.680, 56.530],
  ["M9", 223.680, 64.530],
  ["M9", 223.680, 72.530],
  ["M9", 216.480, 56.530],
  ["M9", 216.480, 64.530],
  ["M9", 216.480, 72.530],
  ["M9", 230.880, 106.530],
  ["M9", 230.880, 114.530],
  ["M9", 230.880, 122.530],
  ["M9", 223.680, 106.530],
  ["M9", 223.680, 114.530],
  ["M9", 223.680, 122.530],
  ["M9", 216.480, 106.530],
  ["M9", 216.480, 114.530],
  ["M9", 216.480, 122.530],
  ["M9", 281.280, 6.530],
  ["M9", 281.280, 14.530],
  ["M9", 281.280, 22.530],
  ["M9", 274.080, 6.530],
  ["M9", 274.080, 14.530],
  ["M9", 274.080, 22.530],
  ["M9", 266.880, 6.530],
  ["M9", 266.880, 14.530],
  ["M9", 266.880, 22.530],
  ["M9", 281.280, 56.530],
  ["M9", 281.280, 64.530],
  ["M9", 281.280, 72.530],
  ["M9", 274.080, 56.530],
  ["M9", 274.080, 64.530],
  ["M9", 274.080, 72.530],
  ["M9", 266.880, 56.530],
  ["M9", 266.880, 64.530],
  ["M9", 266.880, 72.530],
  ["M9", 281.280, 106.530],
  ["M9", 281.280, 114.530],
  ["M9", 281.280, 122.530],
  ["M9", 274.080, 106.530],
  ["M9", 274.080, 114.530],
  ["M9", 274.080, 122.530],
  ["M9", 266.880, 106.530],
  ["M9", 266.880, 114.530],
  ["M9", 266.880, 122.530],
  ["M9", 331.680, 6.530],
  ["M9", 331.680, 14.530],
  ["M9", 331.680, 22.530],
  ["M9", 324.480, 6.530],
  ["M9", 324.480, 14.530],
  ["M9", 324.480, 22.530],
  ["M9", 317.280, 6.530],
  ["M9", 317.280, 14.530],
  ["M9", 317.280, 22.530],
  ["M9", 331.680, 56.530],
  ["M9", 331.680, 64.530],
  ["M9", 331.680, 72.530],
  ["M9", 324.480, 56.530],
  ["M9", 324.480, 64.530],
  ["M9", 324.480, 72.530],
  ["M9", 317.280, 56.530],
  ["M9", 317.280, 64.530],
  ["M9", 317.280, 72.530],
  ["M9", 331.680, 106.530],
  ["M9", 331.680, 114.530],
  ["M9", 331.680, 122.530],
  ["M9", 324.480, 106.530],
  ["M9", 324.480, 114.530],
  ["M9", 324.480, 122.530],
  ["M9", 317.280, 106.530],
  ["M9", 317.280, 114.530],
  ["M9", 317.280, 122.530],
  ["M9", 382.080, 6.530],
  ["M9", 382.080, 14.530],
  ["M9", 382.080, 22.530],
  ["M9", 374.880, 6.530],
  ["M9", 374.880, 14.530],
  ["M9", 374.880, 22.530],
  ["M9", 367.680, 6.530],
  ["M9", 367.680, 14.530],
  ["M9", 367.680, 22.530],
  ["M9", 382.080, 56.530],
  ["M9", 382.080, 64.530],
  ["M9", 382.080, 72.530],
  ["M9", 374.880, 56.530],
  ["M9", 374.880, 64.530],
  ["M9", 374.880, 72.530],
  ["M9", 367.680, 56.530],
  ["M9", 367.680, 64.530],
  ["M9", 367.680, 72.530],
  ["M9", 382.080, 106.530],
  ["M9", 382.080, 114.530],
  ["M9", 382.080, 122.530],
  ["M9", 374.880, 106.530],
  ["M9", 374.880, 114.530],
  ["M9", 374.880, 122.530],
  ["M9", 367.680, 106.530],
  ["M9", 367.680, 114.530],
  ["M9", 367.680, 122.530],
  ["M9", 432.480, 6.530],
  ["M9", 432.480, 14.530],
  ["M9", 432.480, 22.530],
  ["M9", 425.280, 6.530],
  ["M9", 425.280, 14.530],
  ["M9", 425.280, 22.530],
  ["M9", 418.080, 6.530],
  ["M9", 418.080, 14.530],
  ["M9", 418.080, 22.530],
  ["M9", 432.480, 56.530],
  ["M9", 432.480, 64.530],
  ["M9", 432.480, 72.530],
  ["M9", 425.280, 56.530],
  ["M9", 425.280, 64.530],
  ["M9", 425.280, 72.530],
  ["M9", 418.080, 56.530],
  ["M9", 418.080, 64.530],
  ["M9", 418.080, 72.530],
  ["M9", 432.480, 106.530],
  ["M9", 432.480, 114.530],
  ["M9", 432.480, 122.530],
  ["M9", 425.280, 106.530],
  ["M9", 425.280, 114.530],
  ["M9", 425.280, 122.530],
  ["M9", 418.080, 106.530],
  ["M9", 418.080, 114.530],
  ["M9", 418.080, 122.530],
  ["M9", 482.880, 6.530],
  ["M9", 482.880, 14.530],
  ["M9", 482.880, 22.530],
  ["M9", 475.680, 6.530],
  ["M9", 475.680, 14.530],
  ["M9", 475.680, 22.530],
  ["M9", 468.480, 6.530],
  ["M9", 468.480, 14.530],
  ["M9", 468.480, 22.530],
  ["M9", 482.880, 56.530],
  ["M9", 482.880, 64.530],
  ["M9", 482.880, 72.530],
  ["M9", 475.680, 56.530],
  ["M9", 475.680, 64.530],
  ["M9", 475.680, 72.530],
  ["M9", 468.480, 56.530],
  ["M9", 468.480, 64.530],
  ["M9", 468.480, 72.530],
  ["M9", 482.880, 106.530],
  ["M9", 482.880, 114.530],
  ["M9", 482.880, 122.530],
  ["M9", 475.680, 106.530],
  ["M9", 475.680, 114.530],
  ["M9", 475.680, 122.530],
  ["M9", 468.480, 106.530],
  ["M9", 468.480, 114.530],
  ["M9", 468.480, 122.530],
  ["M9", 533.280, 6.530],
  ["M9", 533.280, 14.530],
  ["M9", 533.280, 22.530],
  ["M9", 526.080, 6.530],
  ["M9", 526.080, 14.530],
  ["M9", 526.080, 22.530],
  ["M9", 518.880, 6.530],
  ["M9", 518.880, 14.530],
  ["M9", 518.880, 22.530],
  ["M9", 533.280, 56.530],
  ["M9", 533.280, 64.530],
  ["M9", 533.280, 72.530],
  ["M9", 526.080, 56.530],
  ["M9", 526.080, 64.530],
  ["M9", 526.080, 72.530],
  ["M9", 518.880, 56.530],
  ["M9", 518.880, 64.530],
  ["M9", 518.880, 72.530],
  ["M9", 533.280, 106.530],
  ["M9", 533.280, 114.530],
  ["M9", 533.280, 122.530],
  ["M9", 526.080, 106.530],
  ["M9", 526.080, 114.530],
  ["M9", 526.080, 122.530],
  ["M9", 518.880, 106.530],
  ["M9", 518.880, 114.530],
  ["M9", 518.880, 122.530],
  ["M9", 583.680, 6.530],
  ["M9", 583.680, 14.530],
  ["M9", 583.680, 22.530],
  ["M9", 576.480, 6.530],
  ["M9", 576.480, 14.530],
  ["M9", 576.480, 22.530],
  ["M9", 569.280, 6.530],
  ["M9", 569.280, 14.530],
  ["M9", 569.280, 22.530],
  ["M9", 583.680, 56.530],
  ["M9", 583.680, 64.530],
  ["M9", 583.680, 72.530],
  ["M9", 576.480, 56.530],
  ["M9", 576.480, 64.530],
  ["M9", 576.480, 72.530],
  ["M9", 569.280, 56.530],
  ["M9", 569.280, 64.530],
  ["M9", 569.280, 72.530],
  ["M9", 583.680, 106.530],
  ["M9", 583.680, 114.530],
  ["M9", 583.680, 122.530],
  ["M9", 576.480, 106.530],
  ["M9", 576.480, 114.530],
  ["M9", 576.480, 122.530],
  ["M9", 569.280, 106.530],
  ["M9", 569.280, 114.530],
  ["M9", 569.280, 122.530],
  ["M9", 634.080, 6.530],
  ["M9", 634.080, 14.530],
  ["M9", 634.080, 22.530],
  ["M9", 626.880, 6.530],
  ["M9", 626.880, 14.530],
  ["M9", 626.880, 22.530],
  ["M9", 619.680, 6.530],
  ["M9", 619.680, 14.530],
  ["M9", 619.680, 22.530],
  ["M9", 634.080, 56.530],
  ["M9", 634.080, 64.530],
  ["M9", 634.080, 72.530],
  ["M9", 626.880, 56.530],
  ["M9", 626.880, 64.530],
  ["M9", 626.880, 72.530],
  ["M9", 619.680, 56.530],
  ["M9", 619.680, 64.530],
  ["M9", 619.680, 72.530],
  ["M9", 634.080, 106.530],
  ["M9", 634.080, 114.530],
  ["M9", 634.080, 122.530],
  ["M9", 626.880, 106.530],
  ["M9", 626.880, 114.530],
  ["M9", 626.880, 122.530],
  ["M9", 619.680, 106.530],
  ["M9", 619.680, 114.530],
  ["M9", 619.680, 122.530],
  ["M9", 684.480, 6.530],
  ["M9", 684.480, 14.530],
  ["M9", 684.480, 22.530],
  ["M9", 677.280, 6.530],
  ["M9", 677.280, 14.530],
  ["M9", 677.280, 22.530],
  ["M9", 670.080, 6.530],
  ["M9", 670.080, 14.530],
  ["M9", 670.080, 22.530],
  ["M9", 684.480, 56.530],
  ["M9", 684.480, 64.530],
  ["M9", 684.480, 72.530],
  ["M9", 677.280, 56.530],
  ["M9", 677.280, 64.530],
  ["M9", 677.280, 72.530],
  ["M9", 670.080, 56.530],
  ["M9", 670.080, 64.530],
  ["M9", 670.080, 72.530],
  ["M9", 684.480, 106.530],
  ["M9", 684.480, 114.530],
  ["M9", 684.480, 122.530],
  ["M9", 677.280, 106.530],
  ["M9", 677.280, 114.530],
  ["M9", 677.280, 122.530],
  ["M9", 670.080, 106.530],
  ["M9", 670.080, 114.530],
  ["M9", 670.080, 122.530],
  ["M9", 734.880, 6.530],
  ["M9", 734.880, 14.530],
  ["M9", 734.880, 22.530],
  ["M9", 727.680, 6.530],
  ["M9", 727.680, 14.530],
  ["M9", 727.680, 22.530],
  ["M9", 720.480, 6.530],
  ["M9", 720.480, 14.530],
  ["M9", 720.480, 22.530],
  ["M9", 734.880, 56.530],
  ["M9", 734.880, 64.530],
  ["M9", 734.880, 72.530],
  ["M9", 727.680, 56.530],
  ["M9", 727.680, 64.530],
  ["M9", 727.680, 72.530],
  ["M9", 720.480, 56.530],
  ["M9", 720.480, 64.530],
  ["M9", 720.480, 72.530],
  ["M9", 734.880, 106.530],
  ["M9", 734.880, 114.530],
  ["M9", 734.880, 122.530],
  ["M9", 727.680, 106.530],
  ["M9", 727.680, 114.530],
  ["M9", 727.680, 122.530],
  ["M9", 720.480, 106.530],
  ["M9", 720.480, 114.530],
  ["M9", 720.480, 122.530],
]
# VSS: 45 bumps, 378 points
sources.VSS = [
  ["M9", 55.480, 6.530],
  ["M9", 55.480, 14.530],
  ["M9", 55.480, 22.530],
  ["M9", 48.280, 6.530],
  ["M9", 48.280, 14.530],
  ["M9", 48.280, 22.530],
  ["M9", 41.080, 6.530],
  ["M9", 41.080, 14.530],
  ["M9", 41.080, 22.530],
  ["M9", 55.480, 56.530],
  ["M9", 55.480, 64.530],
  ["M9", 55.480, 72.530],
  ["M9", 48.280, 56.530],
  ["M9", 48.280, 64.530],
  ["M9", 48.280, 72.530],
  ["M9", 41.080, 56.530],
  ["M9", 41.080, 64.530],
  ["M9", 41.080, 72.530],
  ["M9", 55.480, 106.530],
  ["M9", 55.480, 114.530],
  ["M9", 55.480, 122.530],
  ["M9", 48.280, 106.530],
  ["M9", 48.280, 114.530],
  ["M9", 48.280, 122.530],
  ["M9", 41.080, 106.530],
  ["M9", 41.080, 114.530],
  ["M9", 41.080, 122.530],
  ["M9", 105.880, 6.530],
  ["M9", 105.880, 14.530],
  ["M9", 105.880, 22.530],
  ["M9", 98.680, 6.530],
  ["M9", 98.680, 14.530],
  ["M9", 98.680, 22.530],
  ["M9", 91.480, 6.530],
  ["M9", 91.480, 14.530],
  ["M9", 91.480, 22.530],
  ["M9", 105.880, 56.530],
  ["M9", 105.880, 64.530],
  ["M9", 105.880, 72.530],
  ["M9", 98.680, 56.530],
  ["M9", 98.680, 64.530],
  ["M9", 98.680, 72.530],
  ["M9", 91.480, 56.530],
  ["M9", 91.480, 64.530],
  ["M9", 91.480, 72.530],
  ["M9", 105.880, 106.530],
  ["M9", 105.880, 114.530],
  ["M9", 105.880, 122.530],
  ["M9", 98.680, 106.530],
  ["M9", 98.680, 114.530],
  ["M9", 98.680, 122.530],
  ["M9", 91.480, 106.530],
  ["M9", 91.480, 114.530],
  ["M9", 91.480, 122.530],
  ["M9", 156.280, 6.530],
  ["M9", 156.280, 14.530],
  ["M9", 156.280, 22.530],
  ["M9", 149.080, 6.530],
  ["M9", 149.080, 14.530],
  ["M9", 149.080, 22.530],
  ["M9", 141.880, 6.530],
  ["M9", 141.880, 14.530],
  ["M9", 141.880, 22.530],
  ["M9", 156.280, 56.530],
  ["M9", 156.280, 64.530],
  ["M9", 156.280, 72.530],
  ["M9", 149.080, 56.530],
  ["M9", 149.080, 64.530],
  ["M9", 149.080, 72.530],
  ["M9", 141.880, 56.530],
  ["M9", 141.880, 64.530],
  ["M9", 141.880, 72.530],
  ["M9", 156.280, 106.530],
  ["M9", 156.280, 114.530],
  ["M9", 156.280, 122.530],
  ["M9", 149.080, 106.530],
  ["M9", 149.080, 114.530],
  ["M9", 149.080, 122.530],
  ["M9", 141.880, 106.530],
  ["M9", 141.880, 114.530],
  ["M9", 141.880, 122.530],
  ["M9", 206.680, 6.530],
  ["M9", 206.680, 14.530],
  ["M9", 206.680, 22.530],
  ["M9", 199.480, 6.530],
  ["M9", 199.480, 14.530],
  ["M9", 199.480, 22.530],
  ["M9", 192.280, 6.530],
  ["M9", 192.280, 14.530],
  ["M9", 192.280, 22.530],
  ["M9", 206.680, 56.530],
  ["M9", 206.680, 64.530],
  ["M9", 206.680, 72.530],
  ["M9", 199.480, 56.530],
  ["M9", 199.480, 64.530],
  ["M9", 199.480, 72.530],
  ["M9", 192.280, 56.530],
  ["M9", 192.280, 64.530],
  ["M9", 192.280, 72.530],
  ["M9", 206.680, 106.530],
  ["M9", 206.680, 114.530],
  ["M9", 206.680, 122.530],
  ["M9", 199.480, 106.530],
  ["M9", 199.480, 114.530],
  ["M9", 199.480, 122.530],
  ["M9", 192.280, 106.530],
  ["M9", 192.280, 114.530],
  ["M9", 192.280, 122.530],
  ["M9", 257.080, 6.530],
  ["M9", 257.080, 14.530],
  ["M9", 257.080, 22.530],
  ["M9", 249.880, 6.530],
  ["M9", 249.880, 14.530],
  ["M9", 249.880, 22.530],
  ["M9", 242.680, 6.530],
  ["M9", 242.680, 14.530],
  ["M9", 242.680, 22.530],
  ["M9", 257.080, 56.530],
  ["M9", 257.080, 64.530],
  ["M9", 257.080, 72.530],
  ["M9", 249.880, 56.530],
  ["M9", 249.880, 64.530],
  ["M9", 249.880, 72.530],
  ["M9", 242.680, 56.530],
  ["M9", 242.680, 64.530],
  ["M9", 242.680, 72.530],
  ["M9", 257.080, 106.530],
  ["M9", 257.080, 114.530],
  ["M9", 257.080, 122.530],
  ["M9", 249.880, 106.530],
  ["M9", 249.880, 114.530],
  ["M9", 249.880, 122.530],
  ["M9", 242.680, 106.530],
  ["M9", 242.680, 114.530],
  ["M9", 242.680, 122.530],
  ["M9", 307.480, 6.530],
  ["M9", 307.480, 14.530],
  ["M9", 307.480, 22.530],
  ["M9", 300.280, 6.530],
  ["M9", 300.280, 14.530],
  ["M9", 300.280, 22.530],
  ["M9", 293.080, 6.530],
  ["M9", 293.080, 14.530],
  ["M9", 293.080, 22.530],
  ["M9", 307.480, 56.530],
  ["M9", 307.480, 64.530],
  ["M9", 307.480, 72.530],
  ["M9", 300.280, 56.530],
  ["M9", 300.280, 64.530],
  ["M9", 300.280, 72.530],
  ["M9", 293.080, 56.530],
  ["M9", 293.080, 64.530],
  ["M9", 293.080, 72.530],
  ["M9", 307.480, 106.530],
  ["M9", 307.480, 114.530],
  ["M9", 307.480, 122.530],
  ["M9", 300.280, 106.530],
  ["M9", 300.280, 114.530],
  ["M9", 300.280, 122.530],
  ["M9", 293.080, 106.530],
  ["M9", 293.080, 114.530],
  ["M9", 293.080, 122.530],
  ["M9", 357.880, 6.530],
  ["M9", 357.880, 14.530],
  ["M9", 357.880, 22.530],
  ["M9", 350.680, 6.530],
  ["M9", 350.680, 14.530],
  ["M9", 350.680, 22.530],
  ["M9", 343.480, 6.530],
  ["M9", 343.480, 14.530],
  ["M9", 343.480, 22.530],
  ["M9", 357.880, 56.530],
  ["M9", 357.880, 64.530],
  ["M9", 357.880, 72.530],
  ["M9", 350.680, 56.530],
  ["M9", 350.680, 64.530],
  ["M9", 350.680, 72.530],
  ["M9", 343.480, 56.530],
  ["M9", 343.480, 64.530],
  ["M9", 343.480, 72.530],
  ["M9", 357.880, 106.530],
  ["M9", 357.880, 114.530],
  ["M9", 357.880, 122.530],
  ["M9", 350.680, 106.530],
  ["M9", 350.680, 114.530],
  ["M9", 350.680, 122.530],
  ["M9", 343.480, 106.530],
  ["M9", 343.480, 114.530],
  ["M9", 343.480, 122.530],
  ["M9", 408.280, 6.530],
  ["M9", 408.280, 14.530],
  ["M9", 408.280, 22.530],
  ["M9", 401.080, 6.530],
  ["M9", 401.080, 14.530],
  ["M9", 401.080, 22.530],
  ["M9", 393.880, 6.530],
  ["M9", 393.880, 14.530],
  ["M9", 393.880, 22.530],
  ["M9", 408.280, 56.530],
  ["M9", 408.280, 64.530],
  ["M9", 408.280, 72.530],
  ["M9", 401.080, 56.530],
  ["M9", 401.080, 64.530],
  ["M9", 401.080, 72.530],
  ["M9", 393.880, 56.530],
  ["M9", 393.880, 64.530],
  ["M9", 393.880, 72.530],
  ["M9", 408.280, 106.530],
  ["M9", 408.280, 114.530],
  ["M9", 408.280, 122.530],
  ["M9", 401.080, 106.530],
  ["M9", 401.080, 114.530],
  ["M9", 401.080, 122.530],
  ["M9", 393.880, 106.530],
  ["M9", 393.880, 114.530],
  ["M9", 393.880, 122.530],
  ["M9", 458.680, 6.530],
  ["M9", 458.680, 14.530],
  ["M9", 458.680, 22.530],
  ["M9", 451.480, 6.530],
  ["M9", 451.480, 14.530],
  ["M9", 451.480, 22.530],
  ["M9", 444.280, 6.530],
  ["M9", 444.280, 14.530],
  ["M9", 444.280, 22.530],
  ["M9", 458.680, 56.530],
  ["M9", 458.680, 64.530],
  ["M9", 458.680, 72.530],
  ["M9", 451.480, 56.530],
  ["M9", 451.480, 64.530],
  ["M9", 451.480, 72.530],
  ["M9", 444.280, 56.530],
  ["M9", 444.280, 64.530],
  ["M9", 444.280, 72.530],
  ["M9", 458.680, 106.530],
  ["M9", 458.680, 114.530],
  ["M9", 458.680, 122.530],
  ["M9", 451.480, 106.530],
  ["M9", 451.480, 114.530],
  ["M9", 451.480, 122.530],
  ["M9", 444.280, 106.530],
  ["M9", 444.280, 114.530],
  ["M9", 444.280, 122.530],
  ["M9", 509.080, 6.530],
  ["M9", 509.080, 14.530],
  ["M9", 509.080, 22.530],
  ["M9", 501.880, 6.530],
  ["M9", 501.880, 14.530],
  ["M9", 501.880, 22.530],
  ["M9", 494.680, 6.530],
  ["M9", 494.680, 14.530],
  ["M9", 494.680, 22.530],
  ["M9", 509.080, 56.530],
  ["M9", 509.080, 64.530],
  ["M9", 509.080, 72.530],
  ["M9", 501.880, 56.530],
  ["M9", 501.880, 64.530],
  ["M9", 501.880, 72.530],
  ["M9", 494.680, 56.530],
  ["M9", 494.680, 64.530],
  ["M9", 494.680, 72.530],
  ["M9", 509.080, 106.530],
  ["M9", 509.080, 114.530],
  ["M9", 509.080, 122.530],
  ["M9", 501.880, 106.530],
  ["M9", 501.880, 114.530],
  ["M9", 501.880, 122.530],
  ["M9", 494.680, 106.530],
  ["M9", 494.680, 114.530],
  ["M9", 494.680, 122.530],
  ["M9", 559.480, 6.530],
  ["M9", 559.480, 14.530],
  ["M9", 559.480, 22.530],
  ["M9", 552.280, 6.530],
  ["M9", 552.280, 14.530],
  ["M9", 552.280, 22.530],
  ["M9", 545.080, 6.530],
  ["M9", 545.080, 14.530],
  ["M9", 545.080, 22.530],
  ["M9", 559.480, 56.530],
  ["M9", 559.480, 64.530],
  ["M9", 559.480, 72.530],
  ["M9", 552.280, 56.530],
  ["M9", 552.280, 64.530],
  ["M9", 552.280, 72.530],
  ["M9", 545.080, 56.530],
  ["M9", 545.080, 64.530],
  ["M9", 545.080, 72.530],
  ["M9", 559.480, 106.530],
  ["M9", 559.480, 114.530],
  ["M9", 559.480, 122.530],
  ["M9", 552.280, 106.530],
  ["M9", 552.280, 114.530],
  ["M9", 552.280, 122.530],
  ["M9", 545.080, 106.530],
  ["M9", 545.080, 114.530],
  ["M9", 545.080, 122.530],
  ["M9", 609.880, 6.530],
  ["M9", 609.880, 14.530],
  ["M9", 609.880, 22.530],
  ["M9", 602.680, 6.530],
  ["M9", 602.680, 14.530],
  ["M9", 602.680, 22.530],
  ["M9", 595.480, 6.530],
  ["M9", 595.480, 14.530],
  ["M9", 595.480, 22.530],
  ["M9", 609.880, 56.530],
  ["M9", 609.880, 64.530],
  ["M9", 609.880, 72.530],
  ["M9", 602.680, 56.530],
  ["M9", 602.680, 64.530],
  ["M9", 602.680, 72.530],
  ["M9", 595.480, 56.530],
  ["M9", 595.480, 64.530],
  ["M9", 595.480, 72.530],
  ["M9", 609.880, 106.530],
  ["M9", 609.880, 114.530],
  ["M9", 609.880, 122.530],
  ["M9", 602.680, 106.530],
  ["M9", 602.680, 114.530],
  ["M9", 602.680, 122.530],
  ["M9", 595.480, 106.530],
  ["M9", 595.480, 114.530],
  ["M9", 595.480, 122.530],
  ["M9", 653.080, 6.530],
  ["M9", 653.080, 14.530],
  ["M9", 653.080, 22.530],
  ["M9", 645.880, 6.530],
  ["M9", 645.880, 14.530],
  ["M9", 645.880, 22.530],
  ["M9", 653.080, 56.530],
  ["M9", 653.080, 64.530],
  ["M9", 653.080, 72.530],
  ["M9", 645.880, 56.530],
  ["M9", 645.880, 64.530],
  ["M9", 645.880, 72.530],
  ["M9", 653.080, 106.530],
  ["M9", 653.080, 114.530],
  ["M9", 653.080, 122.530],
  ["M9", 645.880, 106.530],
  ["M9", 645.880, 114.530],
  ["M9", 645.880, 122.530],
  ["M9", 703.480, 6.530],
  ["M9", 703.480, 14.530],
  ["M9", 703.480, 22.530],
  ["M9", 696.280, 6.530],
  ["M9", 696.280, 14.530],
  ["M9", 696.280, 22.530],
  ["M9", 703.480, 56.530],
  ["M9", 703.480, 64.530],
  ["M9", 703.480, 72.530],
  ["M9", 696.280, 56.530],
  ["M9", 696.280, 64.530],
  ["M9", 696.280, 72.530],
  ["M9", 703.480, 106.530],
  ["M9", 703.480, 114.530],
  ["M9", 703.480, 122.530],
  ["M9", 696.280, 106.530],
  ["M9", 696.280, 114.530],
  ["M9", 696.280, 122.530],
  ["M9", 753.880, 6.530],
  ["M9", 753.880, 14.530],
  ["M9", 753.880, 22.530],
  ["M9", 746.680, 6.530],
  ["M9", 746.680, 14.530],
  ["M9", 746.680, 22.530],
  ["M9", 753.880, 56.530],
  ["M9", 753.880, 64.530],
  ["M9", 753.880, 72.530],
  ["M9", 746.680, 56.530],
  ["M9", 746.680, 64.530],
  ["M9", 746.680, 72.530],
  ["M9", 753.880, 106.530],
  ["M9", 753.880, 114.530],
  ["M9", 753.880, 122.530],
  ["M9", 746.680, 106.530],
  ["M9", 746.680, 114.530],
  ["M9", 746.680, 122.530],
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
