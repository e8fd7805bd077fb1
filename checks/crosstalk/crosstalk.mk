# CROSSTALK BOUND
# Each level's parasitics are rewritten with the clock nets' coupling to signal
# nets doubled for late arrival and dropped for early arrival, and the flat
# design is timed on them at both corners.
CROSSTALK_CHECKS  = $(BUILD)/checks/crosstalk
CROSSTALK_CASE    = $(FLAT_CASES)/checks_crosstalk_bound
CLOCK_COUPLING    = $(CHECK_PYTHON) checks/crosstalk/clock_coupling_bound.py

# The clock network runs on through buffers, inverters, delay cells and clock
# gates. The top's candidate table gates are built by the flow's own script,
# which leaves their output nets marked as signal nets in the DEF.
CLOCK_THROUGH := --through 'BUF*:A:Y' --through 'INV*:A:Y' --through 'HB*:A:Y' --through 'ICG*:CLK:GCLK'

# Arguments: SPEF, DEF, path of the output without its suffix.
define bound_parasitics
	$(CLOCK_COUPLING) --spef $(1) --def $(2) $(CLOCK_THROUGH) --late $(3)_late.spef --early $(3)_early.spef

endef

# Arguments: prefix of the top's bound files, of the partition's.
bound_options = $(foreach corner,SS FF,--top-spef $(corner)=$(1)_$(corner)_late.spef \
	--top-spef-early $(corner)=$(1)_$(corner)_early.spef --block-spef $(corner)=$(2)_$(corner)_late.spef \
	--block-spef-early $(corner)=$(2)_$(corner)_early.spef)

CROSSTALK_TIMING = $(CHECK_PYTHON) checks/flat_timing/flat_timing.py --top solstice_voq --block voq_port \
	--top-netlist $(TOP_SIGNOFF)/layout/final.v --block-netlist $(BLOCK_SIGNOFF)/layout/final.v \
	$(call bound_options,$(CROSSTALK_CHECKS)/solstice_voq,$(CROSSTALK_CHECKS)/voq_port) \
	$(FLAT_LIBS) --mode func=flow/constraints/solstice_voq_func.sdc --mode shift=flow/constraints/solstice_voq_shift.sdc \
	--setup SS --setup FF --hold SS --hold FF --typical-macro fakeregfile_64x64 --typical-macro fakeram7_256x32 \
	--jobs $(FLAT_TIMING_JOBS) --work $(CROSSTALK_CHECKS)/timing

.PHONY: check-crosstalk-bound check-crosstalk-bad-inputs

check-crosstalk-bound:
	mkdir -p $(CROSSTALK_CHECKS)
	$(foreach corner,SS FF,\
		$(call bound_parasitics,$(TOP_SIGNOFF)/parasitics/$(corner).spef,$(TOP_SIGNOFF)/layout/final.def,$(CROSSTALK_CHECKS)/solstice_voq_$(corner))\
		$(call bound_parasitics,$(BLOCK_SIGNOFF)/parasitics/$(corner).spef,$(BLOCK_SIGNOFF)/layout/final.def,$(CROSSTALK_CHECKS)/voq_port_$(corner)))
	checks/own_check.sh crosstalk_bound -- $(CROSSTALK_TIMING)

# BAD INPUTS
# The small case is the flat timing case, timed for hold only, with a 1 kOhm
# branch of the clock net to reg_z and 30 fF of coupling from that branch to
# the input net a. Hold is met with the coupling grounded once (+26 ps at FF)
# and missed with the bound (-39 ps at SS).
TINY_BOUND = $(CROSSTALK_CHECKS)/bad/tiny
TINY_BOUND_TIMING = $(CHECK_PYTHON) checks/flat_timing/flat_timing.py --top tiny_top --block tiny_port \
	--top-netlist $(TINY_CASE)/tiny_top.v --block-netlist $(TINY_CASE)/tiny_port.v \
	$(FLAT_LIBS) --mode func=$(TINY_CASE)/tiny_func.sdc --hold SS --hold FF

check-crosstalk-bad-inputs:
	mkdir -p $(TINY_BOUND)
	$(foreach corner,SS FF,\
		$(call bound_parasitics,$(CROSSTALK_CASE)/tiny_top.spef,$(CROSSTALK_CASE)/tiny_top.def,$(TINY_BOUND)/tiny_top_$(corner))\
		$(call bound_parasitics,$(TINY_CASE)/tiny_port.spef,$(CROSSTALK_CASE)/tiny_port.def,$(TINY_BOUND)/tiny_port_$(corner)))
	$(TINY_BOUND_TIMING) --top-spef SS=$(CROSSTALK_CASE)/tiny_top.spef --top-spef FF=$(CROSSTALK_CASE)/tiny_top.spef \
		--block-spef SS=$(TINY_CASE)/tiny_port.spef --block-spef FF=$(TINY_CASE)/tiny_port.spef \
		--work $(TINY_BOUND)/normal
	checks/expect_failure.sh "FAIL  hold at SS in func mode: -" "u_port1/u_reg -> reg_z" "BOUND: late arrival" -- \
		$(TINY_BOUND_TIMING) $(call bound_options,$(TINY_BOUND)/tiny_top,$(TINY_BOUND)/tiny_port) \
		--work $(TINY_BOUND)/bound
	checks/expect_failure.sh "cannot parse" -- \
		$(CLOCK_COUPLING) --spef $(CROSSTALK_CASE)/unparsed.spef --def $(CROSSTALK_CASE)/tiny_top.def \
		--late $(TINY_BOUND)/unparsed_late.spef --early $(TINY_BOUND)/unparsed_early.spef
	checks/expect_failure.sh "clock net clk_gated has wires" -- \
		$(CLOCK_COUPLING) --spef $(CROSSTALK_CASE)/tiny_top.spef --def $(CROSSTALK_CASE)/missing_clock.def \
		--late $(TINY_BOUND)/missing_late.spef --early $(TINY_BOUND)/missing_early.spef
	checks/expect_failure.sh "no net has USE CLOCK" -- \
		$(CLOCK_COUPLING) --spef $(TINY_CASE)/tiny_port.spef --def $(CROSSTALK_CASE)/no_clock.def \
		--late $(TINY_BOUND)/no_clock_late.spef --early $(TINY_BOUND)/no_clock_early.spef
	checks/expect_failure.sh "clock net clk_gated has wires" -- \
		$(CLOCK_COUPLING) --spef $(CROSSTALK_CASE)/tiny_top.spef --def $(CROSSTALK_CASE)/gated_clock.def \
		$(CLOCK_THROUGH) --late $(TINY_BOUND)/gated_late.spef --early $(TINY_BOUND)/gated_early.spef
