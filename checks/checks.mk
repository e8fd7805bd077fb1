# OWN CHECKS AND CI
CHECK_PYTHON ?= python3
SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 2

CHECK_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(wildcard $(KIT)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
             $(KIT)/lef/fakeregfile_64x64.lef $(KIT)/lef/fakeram7_256x32.lef
VOQ_PORT_PLACED_DEF    = $(VOQ_PORT_RESULTS)/3_5_place_dp.def
VOQ_PORT_FLOORPLAN_DEF = $(VOQ_PORT_RESULTS)/2_floorplan.def
TOP_RESULTS           ?= $(BUILD)/solstice_voq/orfs/results/asap7/solstice_voq/base
TOP_FLOORPLAN_DEF      = $(TOP_RESULTS)/2_floorplan.def
PARTITION_LEF         ?= $(BUILD)/voq_port/views/voq_port.lef

# SIGN-OFF
# The checks take what is already built, so that a failed build earlier in a
# CI run is not started again here.
SIGNOFF_LEVELS := voq_port solstice_voq

.PHONY: $(addprefix signoff-bench-,$(SIGNOFF_LEVELS)) signoff-early-voq_port signoff-early-solstice_voq

$(addprefix signoff-bench-,$(SIGNOFF_LEVELS)): signoff-bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$*.bench

signoff-early-voq_port:
	$(SIGNOFF) run signoff/voq_port.toml --early $(VOQ_PORT_PLACED_DEF) -j $(SIGNOFF_JOBS) \
		--out $(BUILD)/signoff/voq_port.early

signoff-early-solstice_voq:
	$(SIGNOFF) run signoff/solstice_voq.toml --early $(TOP_NETLIST) -j $(SIGNOFF_JOBS) \
		--out $(BUILD)/signoff/solstice_voq.early

# PROJECT CHECKS
# A miss stands open while signoff/pending lists the check's key.
.PHONY: check-withdrawn check-slvt-voq_port check-slvt-solstice_voq check-placed-voq_port check-channels

check-withdrawn:
	checks/own_check.sh withdrawn_macro -- $(CHECK_PYTHON) checks/withdrawn_macro.py $(BUILD)/

check-slvt-voq_port:
	checks/own_check.sh slvt_share_voq_port -- $(CHECK_PYTHON) checks/slvt_share.py $(VOQ_PORT_PLACED_DEF)

check-slvt-solstice_voq:
	checks/own_check.sh slvt_share_solstice_voq -- $(CHECK_PYTHON) checks/slvt_share.py $(TOP_RESULTS)/6_final.def

check-placed-voq_port:
	checks/own_check.sh placed_design_voq_port -- $(CHECK_PYTHON) checks/placed_design.py --level voq_port \
		--def $(VOQ_PORT_PLACED_DEF) --floorplan $(VOQ_PORT_FLOORPLAN_DEF) --config flow/voq_port/config.mk \
		--lef $(CHECK_LEFS)

check-channels:
	checks/own_check.sh channel_widths -- $(CHECK_PYTHON) checks/channel_widths.py --def $(TOP_FLOORPLAN_DEF) \
		--config flow/solstice_voq/config.mk --lef $(PARTITION_LEF)

# The bump plan in the top's sign-off configuration must be the one that the
# floorplan's straps give.
BUMP_OFFSETS := --offset VDD=25 --offset VSS=50

.PHONY: bump-sources check-bump-sources
bump-sources: $(TOP_FLOORPLAN_DEF)
	@$(CHECK_PYTHON) flow/solstice_voq/bump_sources.py $< $(BUMP_OFFSETS)

check-bump-sources:
	checks/own_check.sh bump_sources -- $(CHECK_PYTHON) flow/solstice_voq/bump_sources.py $(TOP_FLOORPLAN_DEF) \
		$(BUMP_OFFSETS) --check signoff/solstice_voq.toml

# BAD INPUTS
# Each check must fail on its bad input in tests/cases and on a missing input.
BAD_CASES  := tests/cases
PLATFORM_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
                $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef
PLACED_CASE = --level voq_port --config $(BAD_CASES)/checks_placed_design/config.mk --lef $(PLATFORM_LEFS)
CHANNEL_CASE = --config $(BAD_CASES)/checks_channel_widths/config.mk --lef $(BAD_CASES)/checks_channel_widths/voq_port.lef

.PHONY: check-bad-inputs
check-bad-inputs:
	checks/expect_failure.sh "name the withdrawn fakeregfile_128x64" -- \
		$(CHECK_PYTHON) checks/withdrawn_macro.py $(BAD_CASES)/checks_withdrawn_macro
	checks/expect_failure.sh "is not a folder" -- \
		$(CHECK_PYTHON) checks/withdrawn_macro.py $(BAD_CASES)/checks_missing
	checks/expect_failure.sh "SLVT share 50.0% is above 35%" -- \
		$(CHECK_PYTHON) checks/slvt_share.py $(BAD_CASES)/checks_slvt_share/path_select.v
	checks/expect_failure.sh "cannot read" -- \
		$(CHECK_PYTHON) checks/slvt_share.py $(BAD_CASES)/checks_missing/placed.def
	checks/expect_failure.sh "FAIL  utilization" "FAIL  keep-outs" "FAIL  pin sides" \
		"FAIL  macro orientation" "FAIL  scan chains" "FAIL  routing layers" -- \
		$(CHECK_PYTHON) checks/placed_design.py $(PLACED_CASE) --def $(BAD_CASES)/checks_placed_design/placed.def
	checks/expect_failure.sh "cannot read" -- \
		$(CHECK_PYTHON) checks/placed_design.py $(PLACED_CASE) --def $(BAD_CASES)/checks_missing/placed.def
	checks/expect_failure.sh "u_port5 to u_port6 is 20.00 um wide" -- \
		$(CHECK_PYTHON) checks/channel_widths.py $(CHANNEL_CASE) --def $(BAD_CASES)/checks_channel_widths/floorplan.def
	checks/expect_failure.sh "cannot read" -- \
		$(CHECK_PYTHON) checks/channel_widths.py $(CHANNEL_CASE) --def $(BAD_CASES)/checks_missing/floorplan.def
	checks/expect_failure.sh "does not hold the bump plan" -- \
		$(CHECK_PYTHON) flow/solstice_voq/bump_sources.py $(BAD_CASES)/checks_bump_sources/floorplan.def \
		--rows 1 $(BUMP_OFFSETS) --check $(BAD_CASES)/checks_bump_sources/stale.toml
	checks/expect_failure.sh "cannot read" -- \
		$(CHECK_PYTHON) flow/solstice_voq/bump_sources.py $(BAD_CASES)/checks_missing/floorplan.def \
		$(BUMP_OFFSETS) --check signoff/solstice_voq.toml
	checks/expect_failure.sh "port_valid input func: specification 530 ps, constraints 530 ps, sign-off configuration 440 ps" -- \
		$(PARTITION_BUDGETS) --config $(BAD_CASES)/checks_partition_budgets/voq_port.toml
	checks/expect_failure.sh "cannot read" -- \
		$(PARTITION_BUDGETS) --config $(BAD_CASES)/checks_missing/voq_port.toml
	checks/expect_failure.sh "cannot parse" "port_* 530 440 30" -- \
		$(PARTITION_BUDGETS) --sdc $(BAD_CASES)/checks_partition_budgets/unparsed.sdc --config signoff/voq_port.toml
	checks/expect_failure.sh "set outside the flow's mode" -- \
		$(PARTITION_BUDGETS) --sdc $(BAD_CASES)/checks_partition_budgets/unguarded.sdc --config signoff/voq_port.toml
	checks/expect_failure.sh "used before it is set to {0 0}" -- \
		$(PARTITION_BUDGETS) --sdc $(BAD_CASES)/checks_partition_budgets/unset.sdc --config signoff/voq_port.toml
	checks/expect_failure.sh "run 'root' couples 31.2% of 3.2 fF to signal nets, above 10%" -- \
		$(CHECK_PYTHON) checks/clock_coupling.py --spef $(BAD_CASES)/checks_clock_coupling/level.spef \
		--def $(BAD_CASES)/checks_clock_coupling/level.def --run 'root=clk$$' --run 'leaves=clk_leaf' --check --limit 10
	checks/expect_failure.sh "unparsed line" -- \
		$(CHECK_PYTHON) checks/clock_coupling.py --spef $(BAD_CASES)/checks_clock_coupling/unparsed.spef \
		--def $(BAD_CASES)/checks_clock_coupling/level.def --run 'root=clk$$' --run 'leaves=clk_leaf'

# CLOCK COUPLING
# The top's clock runs in the spine, each with its coupling to signal nets
# from sign-off's parasitics, against the 10% that the spine's clock runs are
# held to. The trees that the tree builder grows below the branches, and the
# gated leaves, are listed apart.
CLOCK_RUNS = --run 'root=(clk|clk_root_net)$$' --run 'pair nodes=clk_trunk[01][01]_net$$' \
	--run 'trunk west=clk_trunk0' --run 'trunk east=clk_trunk1' --run 'W registers=clk_west(?!_gates)' \
	--run 'W gates=clk_west_gates' --run 'C=clk_centre' --run 'E=clk_east' \
	--side-run 'W register tree=clknet_.*_clk_west_net$$' --side-run 'gate clusters=clk_gate_cluster' \
	--side-run 'C tree=clknet_.*_clk_centre_net$$' --side-run 'E tree=clknet_.*_clk_east_net$$' \
	--side-run 'gate leaves=clk_gate_leaf'

.PHONY: report-clock-coupling
report-clock-coupling:
	$(CHECK_PYTHON) checks/clock_coupling.py --spef $(TOP_SIGNOFF)/parasitics/SS.spef \
		--def $(TOP_SIGNOFF)/layout/final.def $(CLOCK_RUNS) --limit 10 \
		--csv $(BUILD)/solstice_voq/clock_coupling.csv > $(BUILD)/solstice_voq/clock_coupling.txt
	sed -n '1,/^Limit/p' $(BUILD)/solstice_voq/clock_coupling.txt

# PARTITION BUDGETS
# One set of figures: the specification's table, the partition's constraints
# and its sign-off configuration.
PARTITION_BUDGETS = $(CHECK_PYTHON) checks/partition_budgets.py --spec doc/spec.rst \
	--sdc flow/constraints/voq_port.sdc

.PHONY: check-partition-budgets
check-partition-budgets:
	checks/own_check.sh partition_budgets -- $(PARTITION_BUDGETS) --config signoff/voq_port.toml

# CI
# The partition is built through placement and proved equal to its RTL. The
# top is checked on its synthesized netlist, because CI does not place it.
CI_STEPS := kit signoff-bench-voq_port signoff-bench-solstice_voq check-bad-inputs check-sim-bad-inputs \
            check-flat-bad-inputs check-crosstalk-bad-inputs \
            check-bench-assertions check-handoff-bad-inputs check-partition-budgets check-reset-xstate-voq_port check-reset-xstate-solstice_voq \
            place-voq_port eq-voq_port signoff-early-voq_port check-placed-voq_port check-slvt-voq_port \
            check-scan-shift-voq_port synth-solstice_voq signoff-early-solstice_voq check-withdrawn

.PHONY: ci
ci:
	@MAKE="$(MAKE)" checks/run_steps.sh $(BUILD)/checks/ci $(CI_STEPS)

# FULL SIGN-OFF
# Both levels from a clean checkout to GDS, the sign-off command on each, then
# the project's own checks on what they built, the top's clock and hold-buffer
# reports and the hand-off views read back.
SIGNOFF_STEPS := signoff-voq_port signoff-solstice_voq \
                 check-withdrawn check-slvt-voq_port check-slvt-solstice_voq check-placed-voq_port check-channels \
                 check-bump-sources \
                 check-scan-shift-voq_port check-scan-shift-solstice_voq \
                 check-reset-xstate-voq_port check-reset-xstate-solstice_voq check-reset-xstate-voq_port-netlist \
                 check-flat-timing check-crosstalk-bound check-ir-sum check-bench-assertions check-partition-budgets \
                 report-clock-groups report-clock-groups-signoff report-hold-buffers report-clock-coupling \
                 handoff check-handoff

.PHONY: signoff
signoff:
	@MAKE="$(MAKE)" checks/run_steps.sh $(BUILD)/checks/signoff $(SIGNOFF_STEPS)
