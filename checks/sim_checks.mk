# SIMULATION CHECKS
include tools/sim_rules.mk

CHECK_PYTHON ?= python3
TOP_RESULTS  ?= $(BUILD)/solstice_voq/orfs/results/asap7/solstice_voq/base
SIM_CHECKS   := $(BUILD)/simchecks
SIM_CASES    := tests/cases
CELL_MODELS  ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# CELL MODELS
# The kit has models of its RVT cells only. The LVT and SLVT cells have the
# same functions, so their models are the RVT ones renamed.
RVT_CELL_MODELS := $(sort $(wildcard $(CELL_MODELS)/asap7sc7p5t_*_RVT_*.v))
SEQ_CELL_MODEL  := $(filter %_SEQ_RVT_TT_220101.v,$(RVT_CELL_MODELS))
FLAVOUR_MODELS  := $(SIM_CHECKS)/cells/lvt.v $(SIM_CHECKS)/cells/slvt.v

$(SIM_CHECKS)/cells/lvt.v: $(RVT_CELL_MODELS)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $^ > $@

$(SIM_CHECKS)/cells/slvt.v: $(RVT_CELL_MODELS)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $^ > $@

MACRO_MODELS     := $(sort $(wildcard macros/*.v))
NETLIST_LIBRARY  = $(addprefix --library ,$(RVT_CELL_MODELS) $(FLAVOUR_MODELS) $(MACRO_MODELS))

# SCAN SHIFT
# Every chain of a stitched netlist is shifted at 100 MHz with scan_en high.
# The top's run takes the partition's final netlist for its eight instances.
SCAN_SHIFT_STAGE      ?= 3_5_place_dp
VOQ_PORT_SCAN_NETLIST ?= $(VOQ_PORT_RESULTS)/$(SCAN_SHIFT_STAGE).v
VOQ_PORT_SCAN_CHAINS  ?= $(VOQ_PORT_RESULTS)/scan_chains.txt
TOP_SCAN_NETLIST      ?= $(TOP_RESULTS)/$(SCAN_SHIFT_STAGE).v
TOP_SCAN_CHAINS       ?= $(TOP_RESULTS)/scan_chains.txt
TOP_SCAN_PARTITION    ?= $(VOQ_PORT_RESULTS)/6_final.v

SCAN_SHIFT = $(CHECK_PYTHON) checks/scan_shift/scan_shift.py --simulator '$(FOUR_STATE_SIM)' $(NETLIST_LIBRARY)

.PHONY: check-scan-shift-voq_port check-scan-shift-solstice_voq

check-scan-shift-voq_port: $(FLAVOUR_MODELS)
	checks/own_check.sh scan_shift_voq_port -- $(SCAN_SHIFT) --level voq_port \
		--netlist $(VOQ_PORT_SCAN_NETLIST) --chains $(VOQ_PORT_SCAN_CHAINS) --work $(SIM_CHECKS)/scan_shift/voq_port

check-scan-shift-solstice_voq: $(FLAVOUR_MODELS)
	checks/own_check.sh scan_shift_solstice_voq -- $(SCAN_SHIFT) --level solstice_voq \
		--netlist $(TOP_SCAN_NETLIST) --netlist $(TOP_SCAN_PARTITION) --chains $(TOP_SCAN_CHAINS) \
		--work $(SIM_CHECKS)/scan_shift/solstice_voq

# RESET AND UNKNOWN STATES
# The RTL of either level runs with the macro models and the kit's model of
# the clock gate. The partition's placed netlist runs with every cell model.
RESET_XSTATE = $(CHECK_PYTHON) checks/reset_xstate/reset_xstate.py --simulator '$(FOUR_STATE_SIM)'
RESET_RTL_SOURCES = $(addprefix --source ,$(RTL) $(MACRO_MODELS)) --library $(SEQ_CELL_MODEL)
VOQ_PORT_RESET_NETLIST ?= $(VOQ_PORT_RESULTS)/$(SCAN_SHIFT_STAGE).v

.PHONY: check-reset-xstate-voq_port check-reset-xstate-solstice_voq check-reset-xstate-voq_port-netlist

check-reset-xstate-voq_port check-reset-xstate-solstice_voq: check-reset-xstate-%:
	checks/own_check.sh reset_xstate_$* -- $(RESET_XSTATE) --level $* $(RESET_RTL_SOURCES) \
		--work $(SIM_CHECKS)/reset_xstate/$*

check-reset-xstate-voq_port-netlist: $(FLAVOUR_MODELS)
	checks/own_check.sh reset_xstate_voq_port_netlist -- $(RESET_XSTATE) --level voq_port \
		--source rtl/voq_pkg.sv --source $(VOQ_PORT_RESET_NETLIST) $(NETLIST_LIBRARY) \
		--work $(SIM_CHECKS)/reset_xstate/voq_port_netlist

# BENCH WITH ASSERTIONS
# Every run of the top's bench, on RTL, with the design's own assertions, which
# the sign-off build of the bench leaves out.
BENCH_ASSERTIONS = $(CHECK_PYTHON) checks/bench_assertions.py --simulator '$(FOUR_STATE_SIM)'
BENCH_SOURCES    = $(addprefix --source ,$(RTL) $(MACRO_MODELS)) --library $(SEQ_CELL_MODEL)

.PHONY: check-bench-assertions
check-bench-assertions:
	checks/own_check.sh bench_assertions -- $(BENCH_ASSERTIONS) $(BENCH_SOURCES) \
		--work $(SIM_CHECKS)/bench_assertions

# BAD INPUTS
# The partition's netlist case leaves the third flop of chain 2 on a tie cell.
# The RTL case takes the reset off port_throttle, which then holds X until a
# descriptor arrives. The bench case inverts the free-slot assertion on a take,
# which then fires at the first enqueue, and names a run that the bench lacks.
BAD_SCAN_CASE  := $(SIM_CASES)/checks_scan_shift
BAD_RESET_RTL  := $(SIM_CHECKS)/bad/port_path_select.sv
BAD_RESET_SOURCES = $(addprefix --source ,$(filter-out rtl/port_path_select.sv,$(RTL)) $(BAD_RESET_RTL) \
                    $(MACRO_MODELS)) --library $(SEQ_CELL_MODEL)

$(BAD_RESET_RTL): rtl/port_path_select.sv $(SIM_CASES)/checks_reset_xstate/port_throttle_without_reset.patch
	@mkdir -p $(@D)
	patch -s -o - rtl/port_path_select.sv $(word 2,$^) > $@

BAD_ASSERTION_RTL := $(SIM_CHECKS)/bad/port_free_slots.sv
BAD_BENCH_SOURCES = $(addprefix --source ,$(filter-out rtl/port_free_slots.sv,$(RTL)) $(BAD_ASSERTION_RTL) \
                    $(MACRO_MODELS)) --library $(SEQ_CELL_MODEL)

$(BAD_ASSERTION_RTL): rtl/port_free_slots.sv $(SIM_CASES)/checks_bench_assertions/take_assertion_inverted.patch
	@mkdir -p $(@D)
	patch -s -o - rtl/port_free_slots.sv $(word 2,$^) > $@

.PHONY: check-sim-bad-inputs
check-sim-bad-inputs: $(FLAVOUR_MODELS) $(BAD_RESET_RTL) $(BAD_ASSERTION_RTL)
	checks/expect_failure.sh "FAIL  chain 2 of voq_port stops after u_chain2.stage[1]" \
		"FAIL  chain 2 emerges after 3 shifts, expected 5" -- \
		$(SCAN_SHIFT) --level voq_port --netlist $(BAD_SCAN_CASE)/voq_port.v \
		--chains $(BAD_SCAN_CASE)/scan_chains.txt --work $(SIM_CHECKS)/bad/scan_shift
	checks/expect_failure.sh "voq_port is not stitched" -- \
		$(SCAN_SHIFT) --level voq_port --netlist $(SIM_CASES)/checks_missing/voq_port.v \
		--work $(SIM_CHECKS)/bad/scan_shift_missing
	checks/expect_failure.sh "solstice_voq is not stitched" -- \
		$(SCAN_SHIFT) --level solstice_voq --netlist $(SIM_CASES)/checks_missing/solstice_voq.v \
		--work $(SIM_CHECKS)/bad/scan_shift_missing
	checks/expect_failure.sh "FAIL  port_throttle (data inputs defined) is unknown" \
		"FAIL  port_throttle (data inputs X) is unknown" -- \
		$(RESET_XSTATE) --level voq_port $(BAD_RESET_SOURCES) --work $(SIM_CHECKS)/bad/reset_voq_port
	checks/expect_failure.sh "FAIL  port_throttle (data inputs defined) is unknown" -- \
		$(RESET_XSTATE) --level solstice_voq $(BAD_RESET_SOURCES) --work $(SIM_CHECKS)/bad/reset_solstice_voq
	checks/expect_failure.sh "cannot read" -- \
		$(RESET_XSTATE) --level voq_port --source $(SIM_CASES)/checks_missing/voq_port.v \
		--work $(SIM_CHECKS)/bad/reset_missing
	checks/expect_failure.sh "FAIL  test=latency" "a design assertion fired" -- \
		$(BENCH_ASSERTIONS) $(BAD_BENCH_SOURCES) --run +test=latency --work $(SIM_CHECKS)/bad/bench_assertions
	checks/expect_failure.sh "FAIL  test=none" "the bench prints BENCH FAIL" -- \
		$(BENCH_ASSERTIONS) $(BENCH_SOURCES) --run +test=none --work $(SIM_CHECKS)/bad/bench_no_run
	checks/expect_failure.sh "cannot read" -- \
		$(BENCH_ASSERTIONS) --source $(SIM_CASES)/checks_missing/solstice_voq.v \
		--work $(SIM_CHECKS)/bad/bench_missing
