# CHECKS ACROSS THE LEVELS
CHECK_PYTHON   ?= python3
TOP_RESULTS    ?= $(BUILD)/solstice_voq/orfs/results/asap7/solstice_voq/base
TOP_SIGNOFF    ?= $(BUILD)/signoff/solstice_voq
BLOCK_SIGNOFF  ?= $(BUILD)/signoff/voq_port
FLAT_CHECKS    := $(BUILD)/checks/flat
FLAT_CASES     := tests/cases

# LIBRARIES
# The flow's lists from the kit, in all three flavours, with the macros'
# typical views.
flat_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(KIT)/lib/NLDM/asap7sc7p5t_,\
	AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
	SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
FLAT_MACRO_LIBS = $(KIT)/lib/NLDM/fakeregfile_64x64.lib $(KIT)/lib/NLDM/fakeram7_256x32.lib
FLAT_LIBS = $(foreach corner,SS FF,$(addprefix --lib $(corner)=,$(call flat_libs,$(corner)) $(FLAT_MACRO_LIBS)))
FLAT_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(BUILD)/voq_port/views/voq_port.lef

# FLAT TIMING
# Both levels are read as sign-off wrote them: each layout/final.v and the
# parasitics of each corner, the partition's once for every copy. Setup is
# timed at SS, hold at SS and FF, one corner and mode to a session.
FLAT_TIMING_JOBS ?= 4
FLAT_ESTIMATE_DEF ?= $(TOP_RESULTS)/4_cts.def

FLAT_TIMING = $(CHECK_PYTHON) checks/flat_timing/flat_timing.py --top solstice_voq --block voq_port \
	--block-netlist $(BLOCK_SIGNOFF)/layout/final.v \
	--block-spef SS=$(BLOCK_SIGNOFF)/parasitics/SS.spef --block-spef FF=$(BLOCK_SIGNOFF)/parasitics/FF.spef \
	$(FLAT_LIBS) --mode func=flow/constraints/solstice_voq_func.sdc --mode shift=flow/constraints/solstice_voq_shift.sdc \
	--setup SS --hold SS --hold FF --typical-macro fakeregfile_64x64 --typical-macro fakeram7_256x32 \
	--jobs $(FLAT_TIMING_JOBS)

.PHONY: check-flat-timing check-flat-timing-estimate check-ir-sum check-flat-bad-inputs

check-flat-timing:
	checks/own_check.sh flat_timing -- $(FLAT_TIMING) --top-netlist $(TOP_SIGNOFF)/layout/final.v \
		--top-spef SS=$(TOP_SIGNOFF)/parasitics/SS.spef --top-spef FF=$(TOP_SIGNOFF)/parasitics/FF.spef \
		--work $(FLAT_CHECKS)/timing

# The top's wires are estimated from a placed DEF, for a trial before the top
# is routed. Its result never settles the check above.
check-flat-timing-estimate:
	$(FLAT_TIMING) --top-def $(FLAT_ESTIMATE_DEF) $(addprefix --lef ,$(FLAT_LEFS)) --rc-script $(KIT)/setRC.tcl \
		--work $(FLAT_CHECKS)/estimate

# IR-DROP SUM
check-ir-sum:
	checks/own_check.sh ir_sum -- $(CHECK_PYTHON) checks/ir_sum/ir_sum.py \
		--partition $(BLOCK_SIGNOFF)/report.json signoff/voq_port.limits.toml \
		--top $(TOP_SIGNOFF)/report.json signoff/solstice_voq.limits.toml

# BAD INPUTS
# The small case is two copies of a four-stage block between two registers of
# a top, clocked at 60 ps, so that the path from one copy to the next misses
# setup. Its second SPEF leaves out the net between the copies. The IR case
# gives the partition a share of 1.5%, so that both levels stay within their
# shares and only the sum misses.
TINY_CASE = $(FLAT_CASES)/checks_flat_timing
TINY_TIMING = $(CHECK_PYTHON) checks/flat_timing/flat_timing.py --top tiny_top --block tiny_port \
	--block-netlist $(TINY_CASE)/tiny_port.v \
	--block-spef SS=$(TINY_CASE)/tiny_port.spef --block-spef FF=$(TINY_CASE)/tiny_port.spef \
	$(FLAT_LIBS) --mode func=$(TINY_CASE)/tiny_func.sdc --setup SS --hold SS --hold FF
IR_CASE = $(FLAT_CASES)/checks_ir_sum

check-flat-bad-inputs:
	checks/expect_failure.sh "FAIL  setup at SS in func mode: -" "u_port0/u_reg -> u_port1/u_reg" -- \
		$(TINY_TIMING) --top-netlist $(TINY_CASE)/tiny_top.v \
		--top-spef SS=$(TINY_CASE)/tiny_top.spef --top-spef FF=$(TINY_CASE)/tiny_top.spef --work $(FLAT_CHECKS)/bad/timing
	checks/expect_failure.sh "loaded nets with no or partial parasitics (1): n_link1" -- \
		$(TINY_TIMING) --top-netlist $(TINY_CASE)/tiny_top.v \
		--top-spef SS=$(FLAT_CASES)/checks_flat_timing_parasitics/tiny_top.spef \
		--top-spef FF=$(TINY_CASE)/tiny_top.spef --work $(FLAT_CHECKS)/bad/parasitics
	checks/expect_failure.sh "cannot read $(FLAT_CASES)/checks_missing/tiny_top.v" -- \
		$(TINY_TIMING) --top-netlist $(FLAT_CASES)/checks_missing/tiny_top.v \
		--top-spef SS=$(TINY_CASE)/tiny_top.spef --top-spef FF=$(TINY_CASE)/tiny_top.spef \
		--work $(FLAT_CHECKS)/bad/missing
	checks/expect_failure.sh "VDD: 1.400% + 1.900% = 3.300% is above 3%" -- \
		$(CHECK_PYTHON) checks/ir_sum/ir_sum.py --partition $(IR_CASE)/voq_port.json $(IR_CASE)/voq_port.limits.toml \
		--top $(IR_CASE)/solstice_voq.json $(IR_CASE)/solstice_voq.limits.toml
	checks/expect_failure.sh "the ir check was not run for solstice_voq" -- \
		$(CHECK_PYTHON) checks/ir_sum/ir_sum.py --partition $(IR_CASE)/voq_port.json $(IR_CASE)/voq_port.limits.toml \
		--top $(FLAT_CASES)/checks_ir_sum_not_run/solstice_voq.json $(IR_CASE)/solstice_voq.limits.toml
	checks/expect_failure.sh "cannot parse the drop of VSS" -- \
		$(CHECK_PYTHON) checks/ir_sum/ir_sum.py --partition $(IR_CASE)/voq_port.json $(IR_CASE)/voq_port.limits.toml \
		--top $(FLAT_CASES)/checks_ir_sum_unparsed/solstice_voq.json $(IR_CASE)/solstice_voq.limits.toml
	checks/expect_failure.sh "cannot read $(FLAT_CASES)/checks_missing/report.json" -- \
		$(CHECK_PYTHON) checks/ir_sum/ir_sum.py --partition $(IR_CASE)/voq_port.json $(IR_CASE)/voq_port.limits.toml \
		--top $(FLAT_CASES)/checks_missing/report.json $(IR_CASE)/solstice_voq.limits.toml
