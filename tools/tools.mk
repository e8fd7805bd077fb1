# TOOLS
comma := ,
space := $(subst ,, )
SYNTH_EXE  := gatesyn
LAYOUT_EXE := $(shell command -v laypnr)
EQUIV_EXE  := eqcheck

# SYNTHESIS
# One script serves both levels. The top reads the partition as a black box.
define synthesize
	rm -rf $(@D) && mkdir -p $(@D)
	SYNTH_TOP=$(1) SYNTH_OUT=$(@D) SYNTH_SDC=$(2) SYNTH_BLACKBOXES="$(3)" \
	SYNTH_RTL="$(RTL)" SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	NUM_CORES=$(NUM_CORES) \
	$(SYNTH_EXE) tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -40 $(@D)/synth.log; false)
	grep -h "FLOW-040\|PROOF-001" $(@D)/synth.log || true
	cat $(@D)/cell_counts.txt
endef

$(VOQ_PORT_NETLIST): $(BUILD)/voq_port/synth.inputs
	$(call synthesize,voq_port,$(VOQ_PORT_SDC),)

$(TOP_NETLIST): $(BUILD)/solstice_voq/synth.inputs
	$(call synthesize,solstice_voq,$(TOP_SDC),voq_port)

# LAYOUT
# The flow scripts run on the layout tool in place of OpenROAD. The netlist and
# constraints are put where the flow's own synthesis step would leave them.
# Stages are called by their do- targets, which skip the flow's date checks,
# because the content stamps above decide what is redone.
# laypnr's tree builder spends skew on data paths unless -max_skew bounds it.
# 40 ps keeps every port register well inside sign-off's band around the mean.
ORFS_VOQ_PORT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/voq_port/config.mk) \
	WORK_HOME=$(abspath $(VOQ_PORT_ORFS)) \
	OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(NUM_CORES) \
	CTS_ARGS="-max_skew 40"

$(VOQ_PORT_RESULTS)/2_floorplan.def: $(BUILD)/voq_port/floorplan.inputs
	mkdir -p $(VOQ_PORT_RESULTS)
	cp $(VOQ_PORT_NETLIST) $(VOQ_PORT_RESULTS)/1_2_yosys.v
	cp $(VOQ_PORT_SDC) $(VOQ_PORT_RESULTS)/1_2_yosys.sdc
	$(ORFS_VOQ_PORT) do-1_synth do-floorplan

$(VOQ_PORT_RESULTS)/3_3_place_gp.def: $(BUILD)/voq_port/place.inputs
	$(ORFS_VOQ_PORT) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(VOQ_PORT_RESULTS)/3_5_place_dp.def: $(VOQ_PORT_RESULTS)/3_3_place_gp.def
	$(ORFS_VOQ_PORT) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	head -10 $(VOQ_PORT_REPORTS)/3_placed_timing.rpt

$(VOQ_PORT_RESULTS)/4_cts.def: $(BUILD)/voq_port/cts.inputs
	$(ORFS_VOQ_PORT) do-4_1_cts do-4_cts
	grep -h "^CTS-0901\|\[INFO CTS-0901\]\|RSZ-0032\|RSZ-0132" $(VOQ_PORT_ORFS)/logs/asap7/voq_port/base/4_1_cts.log || true
	sed -n '/AFTER REPAIR/,/^Startpoint/p' $(VOQ_PORT_REPORTS)/4_cts_timing.rpt | grep "^tns\|^wns\|^worst\|^scan_en"

$(VOQ_PORT_RESULTS)/5_1_grt.def: $(BUILD)/voq_port/grt.inputs
	$(ORFS_VOQ_PORT) do-5_1_grt
	grep -h "overflow\|GRT-0018\|RSZ-0032" $(VOQ_PORT_ORFS)/logs/asap7/voq_port/base/5_1_grt.log | tail -6 || true
	grep "^tns\|^wns\|^worst\|^scan_en" $(VOQ_PORT_REPORTS)/5_global_route_timing.rpt

$(VOQ_PORT_RESULTS)/5_3_fillcell.def: $(BUILD)/voq_port/route.inputs
	$(ORFS_VOQ_PORT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	grep -h "DRT-0199\|violation" $(VOQ_PORT_ORFS)/logs/asap7/voq_port/base/5_2_route.log | tail -3 || true

$(VOQ_PORT_RESULTS)/6_final.def: $(BUILD)/voq_port/final.inputs
	$(ORFS_VOQ_PORT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	grep "^tns\|^wns\|^worst\|^scan_en" $(VOQ_PORT_REPORTS)/6_final_timing.rpt

$(VOQ_PORT_RESULTS)/6_final.gds: $(VOQ_PORT_RESULTS)/6_final.def
	$(ORFS_VOQ_PORT) do-gds

# Each corner's model is written in a session of its own from the final
# database, which only laypnr reads. Arguments: corner, libraries, results
# folder, constraints, views folder.
define write_view
	VIEW_CORNER=$(1) VIEW_LIBS="$(2)" VIEW_DB=$(3)/6_final.odb VIEW_SPEF=$(3)/6_final.spef \
	VIEW_SDC=$(4) VIEW_DIR=$(5) PLATFORM_DIR=$(KIT) \
	$(LAYOUT_EXE) -exit flow/views.tcl > $(5)/$(1).log 2>&1 || (tail -20 $(5)/$(1).log; false)
endef

$(VOQ_PORT_VIEW_FILES) &: $(VOQ_PORT_RESULTS)/6_final.def flow/views.tcl
	rm -rf $(VOQ_PORT_VIEWS) && mkdir -p $(VOQ_PORT_VIEWS)
	$(call write_view,slow,$(SLOW_LIBS) $(MACRO_LIBS),$(VOQ_PORT_RESULTS),$(VOQ_PORT_SDC),$(VOQ_PORT_VIEWS))
	$(call write_view,typical,$(TYPICAL_CORNER_LIBS) $(MACRO_LIBS),$(VOQ_PORT_RESULTS),$(VOQ_PORT_SDC),$(VOQ_PORT_VIEWS))
	$(call write_view,fast,$(FAST_CORNER_LIBS) $(MACRO_LIBS),$(VOQ_PORT_RESULTS),$(VOQ_PORT_SDC),$(VOQ_PORT_VIEWS))
	grep -h "^View" $(VOQ_PORT_VIEWS)/slow.log $(VOQ_PORT_VIEWS)/typical.log $(VOQ_PORT_VIEWS)/fast.log

# MODE CONSTRAINTS
# Each mode's constraints at each corner, resolved on the final database in a
# session of their own. Arguments: mode, corner, libraries, results folder,
# mode SDC, output folder.
define write_mode_sdc
	VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_LIBS="$(3)" VIEW_DB=$(4)/6_final.odb VIEW_SPEF=$(4)/6_final.spef \
	VIEW_SDC=$(5) VIEW_DIR=$(6) PLATFORM_DIR=$(KIT) \
	$(LAYOUT_EXE) -exit flow/views.tcl > $(6)/$(1)_$(2).log 2>&1 || (tail -20 $(6)/$(1)_$(2).log; false)
endef

$(VOQ_PORT_MODE_SDCS) &: $(VOQ_PORT_RESULTS)/6_final.def flow/views.tcl $(wildcard flow/constraints/voq_port*.sdc)
	rm -rf $(VOQ_PORT_CONSTRAINTS) && mkdir -p $(VOQ_PORT_CONSTRAINTS)
	$(call write_mode_sdc,func,slow,$(SLOW_LIBS) $(MACRO_LIBS),$(VOQ_PORT_RESULTS),flow/constraints/voq_port_func.sdc,$(VOQ_PORT_CONSTRAINTS))
	$(call write_mode_sdc,func,typical,$(TYPICAL_CORNER_LIBS) $(MACRO_LIBS),$(VOQ_PORT_RESULTS),flow/constraints/voq_port_func.sdc,$(VOQ_PORT_CONSTRAINTS))
	$(call write_mode_sdc,func,fast,$(FAST_CORNER_LIBS) $(MACRO_LIBS),$(VOQ_PORT_RESULTS),flow/constraints/voq_port_func.sdc,$(VOQ_PORT_CONSTRAINTS))
	$(call write_mode_sdc,shift,slow,$(SLOW_LIBS) $(MACRO_LIBS),$(VOQ_PORT_RESULTS),flow/constraints/voq_port_shift.sdc,$(VOQ_PORT_CONSTRAINTS))
	$(call write_mode_sdc,shift,typical,$(TYPICAL_CORNER_LIBS) $(MACRO_LIBS),$(VOQ_PORT_RESULTS),flow/constraints/voq_port_shift.sdc,$(VOQ_PORT_CONSTRAINTS))
	$(call write_mode_sdc,shift,fast,$(FAST_CORNER_LIBS) $(MACRO_LIBS),$(VOQ_PORT_RESULTS),flow/constraints/voq_port_shift.sdc,$(VOQ_PORT_CONSTRAINTS))

# The top's netlist, read with the partition's models, warns that partition
# pins carrying one signal may switch together inside a model (STA-3792,
# STA-3793). Both concern timing through the models, not the views.
HANDOFF_ALLOWED_WARNINGS := STA-3792 STA-3793

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level below. Scan is held
# off and the scan outputs are taken off both sides. Where the reference holds
# values that the RTL leaves open (reads past the end of a table of 48 queues,
# say), an x of the reference may take any value.

$(VOQ_PORT_EQ)/passed: $(VOQ_PORT_RESULTS)/$(VOQ_PORT_EQ_STAGE).def $(VOQ_PORT_NETLIST) tools/remove_ports.tcl
	rm -rf $(VOQ_PORT_EQ) && mkdir -p $(VOQ_PORT_EQ)/inputs
	$(SYNTH_EXE) ref --top voq_port $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
		--remove-port scan_out --findings $(VOQ_PORT_EQ)/inputs/reference.findings \
		-o $(VOQ_PORT_EQ)/inputs/reference.v $(RTL) > $(VOQ_PORT_EQ)/reference.log 2>&1
	tclsh tools/remove_ports.tcl scan_out < $(VOQ_PORT_RESULTS)/$(VOQ_PORT_EQ_STAGE).v \
		> $(VOQ_PORT_EQ)/inputs/layout.v
	cp -r $(dir $(VOQ_PORT_NETLIST))stages $(VOQ_PORT_EQ)/inputs/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
		"  - ['inputs/layout.v', 'inputs/reference.v.boxes']" \
		"verilog_design1_top: 'voq_port'" \
		"verilog_design2_top: 'voq_port'" \
		"liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),'$(realpath $(lib))'))]" \
		"mode: replace" \
		"golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' \
			$(VOQ_PORT_EQ)/inputs/reference.findings && echo dont_care || echo free)" \
		"coarse_cells: true" \
		"clock: ['clk']" \
		"constants: {scan_en: 0}" \
		"hints: ['inputs/stages']" \
		"threads: $(NUM_CORES)" \
		"budget_wall_s: 1800" > $(VOQ_PORT_EQ)/job.yaml
	cd -P $(VOQ_PORT_EQ) && $(EQUIV_EXE) --config job.yaml > check.log 2>&1 \
		|| (tail -30 check.log; false)
	grep -h "Verdict" $(VOQ_PORT_EQ)/check.log
	touch $@
