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
