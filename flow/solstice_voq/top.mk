# TOP LAYOUT
SOLSTICE_VOQ_ORFS    := $(BUILD)/solstice_voq/orfs
SOLSTICE_VOQ_RESULTS := $(SOLSTICE_VOQ_ORFS)/results/asap7/solstice_voq/base
SOLSTICE_VOQ_REPORTS := $(SOLSTICE_VOQ_ORFS)/reports/asap7/solstice_voq/base

# FLOORPLAN AND PLACEMENT
SOLSTICE_VOQ_FLOORPLAN_FILES := $(addprefix flow/solstice_voq/,config.mk floorplan.tcl scan_swap.tcl pins.tcl \
	pdn.tcl save_floorplan.tcl)
SOLSTICE_VOQ_PLACE_FILES := $(addprefix flow/solstice_voq/,global_place.tcl scan_stitch.tcl port_buffers.tcl long_wires.tcl save_detail_place.tcl \
	save_place_repair.tcl placed_timing.tcl)

# The partitions are read as their hand-off abstract and timing models. The
# typical model serves sign-off's power run alone.
$(BUILD)/solstice_voq/floorplan.inputs: $(TOP_NETLIST) $(TOP_SDC) $(SOLSTICE_VOQ_FLOORPLAN_FILES) \
		$(filter-out %_typical.lib,$(VOQ_PORT_VIEW_FILES)) $(KIT_STAMP)
	$(content_stamp)

# The top's chains take in the partition's chain order.
$(BUILD)/solstice_voq/place.inputs: $(SOLSTICE_VOQ_RESULTS)/2_floorplan.def $(SOLSTICE_VOQ_PLACE_FILES) \
		$(VOQ_PORT_RESULTS)/scan_chains.txt tools/top_backend.mk
	$(content_stamp)

ORFS_SOLSTICE_VOQ = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/solstice_voq/config.mk) \
	WORK_HOME=$(abspath $(SOLSTICE_VOQ_ORFS)) \
	OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(NUM_CORES)

# HAND-OFF VIEWS
# The abstract and one Liberty model for each corner, as for the partition.
SOLSTICE_VOQ_VIEWS := $(BUILD)/solstice_voq/views
SOLSTICE_VOQ_VIEW_FILES := $(addprefix $(SOLSTICE_VOQ_VIEWS)/,solstice_voq.lef solstice_voq_slow.lib \
	solstice_voq_typical.lib solstice_voq_fast.lib)

.PHONY: abstract-solstice_voq
abstract-solstice_voq: $(SOLSTICE_VOQ_VIEW_FILES)

# Each mode's constraints at each corner, kept apart from the views, which
# enter the floorplan's stamp.
SOLSTICE_VOQ_CONSTRAINTS := $(BUILD)/solstice_voq/constraints
SOLSTICE_VOQ_MODE_SDCS := $(foreach mode,$(SIGNOFF_MODES),$(foreach corner,slow typical fast,\
	$(SOLSTICE_VOQ_CONSTRAINTS)/solstice_voq_$(mode)_$(corner).sdc))

include tools/top_backend.mk

.PHONY: floorplan-solstice_voq place-solstice_voq
floorplan-solstice_voq: $(SOLSTICE_VOQ_RESULTS)/2_floorplan.def
place-solstice_voq: $(SOLSTICE_VOQ_RESULTS)/3_5_place_dp.def

# A new floorplan clears the placement, so its stamp goes too, or an
# unchanged floorplan would leave the placement missing.
$(SOLSTICE_VOQ_RESULTS)/2_floorplan.def: $(BUILD)/solstice_voq/floorplan.inputs
	rm -rf $(SOLSTICE_VOQ_ORFS) $(BUILD)/solstice_voq/place.inputs
	mkdir -p $(SOLSTICE_VOQ_RESULTS)
	cp $(TOP_NETLIST) $(SOLSTICE_VOQ_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(SOLSTICE_VOQ_RESULTS)/1_2_yosys.sdc
	$(ORFS_SOLSTICE_VOQ) do-1_synth do-floorplan
	grep -h "^Region\|^Spine\|^Placed" $(SOLSTICE_VOQ_ORFS)/logs/asap7/solstice_voq/base/2_1_floorplan.log

# The placement is repaired for timing once more, and the repaired database
# becomes 3_place.odb, which the tree step reads.
$(SOLSTICE_VOQ_RESULTS)/3_5_place_dp.def $(SOLSTICE_VOQ_RESULTS)/3_6_place_repair_timing.def &: \
		$(BUILD)/solstice_voq/place.inputs
	rm -f $(SOLSTICE_VOQ_RESULTS)/3_* $(SOLSTICE_VOQ_RESULTS)/scan_chains.txt
	$(ORFS_SOLSTICE_VOQ) do-place do-3_6_place_repair_timing
	cp $(SOLSTICE_VOQ_RESULTS)/3_6_place_repair_timing.odb $(SOLSTICE_VOQ_RESULTS)/3_place.odb
	cat $(SOLSTICE_VOQ_REPORTS)/3_regions.rpt
	grep -H "^tns\|^wns\|^worst slack" $(SOLSTICE_VOQ_REPORTS)/3_placed_timing.rpt \
		$(SOLSTICE_VOQ_REPORTS)/3_repaired_timing.rpt

# CLOCK TREE, ROUTING AND FINAL
# Each stage is stamped with the DEF of the stage before it, its hooks and the
# settings, and restarts from the saved database of that stage. The timing
# summary is the partition flow's.
SOLSTICE_VOQ_SUMMARY      := flow/voq_port/timing_summary.tcl
SOLSTICE_VOQ_CTS_FILES    := tools/top_repair.tcl tools/top_estimates.tcl tools/clock_spine.tcl $(addprefix flow/solstice_voq/,clock_tree.tcl clock_repair.tcl clock_balance.tcl \
	scan_enable.tcl) $(SOLSTICE_VOQ_SUMMARY)
SOLSTICE_VOQ_GRT_FILES    := tools/top_repair.tcl tools/top_estimates.tcl $(addprefix flow/solstice_voq/,global_route.tcl save_global_route.tcl \
	clock_balance.tcl hold_recovery.tcl scan_enable.tcl) $(SOLSTICE_VOQ_SUMMARY)
SOLSTICE_VOQ_ROUTE_FILES  := $(addprefix flow/solstice_voq/,save_detail_route.tcl save_fill.tcl)
SOLSTICE_VOQ_FINAL_FILES  := $(addprefix flow/solstice_voq/,supply_layers.tcl final_timing.tcl clock_balance.tcl) \
	$(SOLSTICE_VOQ_SUMMARY)

$(BUILD)/solstice_voq/cts.inputs: $(SOLSTICE_VOQ_RESULTS)/3_6_place_repair_timing.def $(TOP_SDC) \
		$(SOLSTICE_VOQ_CTS_FILES) flow/solstice_voq/config.mk tools/top_backend.mk $(KIT_STAMP)
	$(content_stamp)

$(BUILD)/solstice_voq/grt.inputs: $(SOLSTICE_VOQ_RESULTS)/4_cts.def $(SOLSTICE_VOQ_GRT_FILES) \
		flow/solstice_voq/config.mk tools/top_backend.mk $(KIT_STAMP)
	$(content_stamp)

$(BUILD)/solstice_voq/route.inputs: $(SOLSTICE_VOQ_RESULTS)/5_1_grt.def $(SOLSTICE_VOQ_ROUTE_FILES) \
		flow/solstice_voq/config.mk tools/top_backend.mk $(KIT_STAMP)
	$(content_stamp)

$(BUILD)/solstice_voq/final.inputs: $(SOLSTICE_VOQ_RESULTS)/5_4_hold_eco.def $(SOLSTICE_VOQ_FINAL_FILES) \
		flow/solstice_voq/config.mk tools/top_backend.mk $(KIT_STAMP)
	$(content_stamp)

# HOLD ECO
# The routed top is extracted as sign-off extracts it, its clock nets'
# coupling is bounded as the crosstalk bound does it, and ends of the top's
# own that miss the hold target under the bound get delay cells in a scripted
# ECO (hold_eco.tcl). The padded layout is extracted and timed again, one
# corner a session, and those reports end the stage's log.
SOLSTICE_VOQ_ECO       := $(BUILD)/solstice_voq/eco
SOLSTICE_VOQ_ECO_FILES := $(addprefix flow/solstice_voq/,hold_eco.tcl extract.tcl) \
	checks/crosstalk/clock_coupling_bound.py flow/constraints/solstice_voq_func.sdc flow/constraints/solstice_voq.sdc

# Hold target at both corners and setup floor under the bound, in ps, and the
# delay cells from the smallest delay up.
SOLSTICE_VOQ_ECO_HOLD_TARGET := 5
SOLSTICE_VOQ_ECO_SETUP_FLOOR := 10
# The flat bound read u_config_master.cfg_sel[0] into u_port0's port_ready
# register 18.6 ps below the partition model's pin slack under the bound.
SOLSTICE_VOQ_ECO_PARTITION_SETUP_FLOOR := 30
SOLSTICE_VOQ_ECO_ROUNDS      := 6
SOLSTICE_VOQ_ECO_CELLS       := BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R \
	HB4xp67_ASAP7_75t_R

# Arguments: DEF, output prefix.
define eco_extract
	EXTRACT_UNITS_LIB=$(firstword $(SLOW_LIBS)) \
	EXTRACT_LEFS="$(KIT)/lef/asap7_tech_1x_201209.lef $(wildcard $(KIT)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
		$(VOQ_PORT_VIEWS)/voq_port.lef" \
	EXTRACT_DEF=$(1) EXTRACT_RC=$(KIT)/setRC.tcl EXTRACT_RULES=$(KIT)/rcx_patterns.rules EXTRACT_SPEF=$(2).spef \
	openroad -threads $(NUM_CORES) -no_init -exit flow/solstice_voq/extract.tcl > $(2)_extract.log 2>&1 \
		|| (tail -20 $(2)_extract.log; false)
	$(CHECK_PYTHON) checks/crosstalk/clock_coupling_bound.py --spef $(2).spef --def $(1) $(CLOCK_THROUGH) \
		--late $(2)_late.spef --early $(2)_early.spef

endef

# Arguments: database, parasitics prefix, 1 to edit or 0 to report, output
# prefix, corners of a report.
define eco_session
	ECO_DB=$(1) ECO_SPEF_LATE=$(2)_late.spef ECO_SPEF_EARLY=$(2)_early.spef ECO_CORNERS="$(5)" \
	ECO_SLOW_LIBS="$(SLOW_LIBS) $(VOQ_PORT_VIEWS)/voq_port_slow.lib" \
	ECO_FAST_LIBS="$(FAST_CORNER_LIBS) $(VOQ_PORT_VIEWS)/voq_port_fast.lib" \
	ECO_SDC=flow/constraints/solstice_voq_func.sdc ECO_REPORT=$(4).rpt \
	ECO_HOLD_TARGET=$(SOLSTICE_VOQ_ECO_HOLD_TARGET) ECO_SETUP_FLOOR=$(SOLSTICE_VOQ_ECO_SETUP_FLOOR) \
	ECO_PARTITION_SETUP_FLOOR=$(SOLSTICE_VOQ_ECO_PARTITION_SETUP_FLOOR) \
	ECO_CELLS="$(SOLSTICE_VOQ_ECO_CELLS)" ECO_MAX_ROUNDS=$(SOLSTICE_VOQ_ECO_ROUNDS) ECO_EDIT=$(3) \
	ECO_OUT_DB=$(SOLSTICE_VOQ_RESULTS)/5_4_hold_eco.odb ECO_OUT_DEF=$(SOLSTICE_VOQ_RESULTS)/5_4_hold_eco.def \
	ECO_DRC_REPORT=$(SOLSTICE_VOQ_REPORTS)/5_4_hold_eco_drc.rpt \
	$(LAYOUT_EXE) -threads $(NUM_CORES) -exit flow/solstice_voq/hold_eco.tcl > $(4).log 2>&1 \
		|| (tail -20 $(4).log; false)

endef

$(BUILD)/solstice_voq/eco.inputs: $(SOLSTICE_VOQ_RESULTS)/5_3_fillcell.def $(SOLSTICE_VOQ_ECO_FILES) \
		$(filter-out %_typical.lib,$(VOQ_PORT_VIEW_FILES)) flow/solstice_voq/top.mk $(KIT_STAMP)
	$(content_stamp)

$(SOLSTICE_VOQ_RESULTS)/5_4_hold_eco.def: $(BUILD)/solstice_voq/eco.inputs
	rm -rf $(SOLSTICE_VOQ_ECO) $(SOLSTICE_VOQ_RESULTS)/5_4_* && mkdir -p $(SOLSTICE_VOQ_ECO)
	$(call eco_extract,$(SOLSTICE_VOQ_RESULTS)/5_3_fillcell.def,$(SOLSTICE_VOQ_ECO)/routed)
	$(call eco_session,$(SOLSTICE_VOQ_RESULTS)/5_3_fillcell.odb,$(SOLSTICE_VOQ_ECO)/routed,1,$(SOLSTICE_VOQ_ECO)/hold_eco)
	$(call eco_extract,$(SOLSTICE_VOQ_RESULTS)/5_4_hold_eco.def,$(SOLSTICE_VOQ_ECO)/padded)
	$(call eco_session,$(SOLSTICE_VOQ_RESULTS)/5_4_hold_eco.odb,$(SOLSTICE_VOQ_ECO)/padded,0,$(SOLSTICE_VOQ_ECO)/padded_slow,slow)
	$(call eco_session,$(SOLSTICE_VOQ_RESULTS)/5_4_hold_eco.odb,$(SOLSTICE_VOQ_ECO)/padded,0,$(SOLSTICE_VOQ_ECO)/padded_fast,fast)
	grep -h "delay cells inserted" $(SOLSTICE_VOQ_ECO)/hold_eco.rpt
	cat $(SOLSTICE_VOQ_ECO)/padded_slow.rpt $(SOLSTICE_VOQ_ECO)/padded_fast.rpt

.PHONY: cts-solstice_voq grt-solstice_voq route-solstice_voq eco-solstice_voq final-solstice_voq gds-solstice_voq
cts-solstice_voq: $(SOLSTICE_VOQ_RESULTS)/4_cts.def
grt-solstice_voq: $(SOLSTICE_VOQ_RESULTS)/5_1_grt.def
route-solstice_voq: $(SOLSTICE_VOQ_RESULTS)/5_3_fillcell.def
eco-solstice_voq: $(SOLSTICE_VOQ_RESULTS)/5_4_hold_eco.def
final-solstice_voq: $(SOLSTICE_VOQ_RESULTS)/6_final.def
gds-solstice_voq: $(SOLSTICE_VOQ_RESULTS)/6_final.gds

SOLSTICE_VOQ_LOGS := $(SOLSTICE_VOQ_ORFS)/logs/asap7/solstice_voq/base

$(SOLSTICE_VOQ_RESULTS)/4_cts.def: $(BUILD)/solstice_voq/cts.inputs
	$(ORFS_SOLSTICE_VOQ) do-4_1_cts do-4_cts
	grep -h "FLW-094\|CTS-0901" $(SOLSTICE_VOQ_LOGS)/4_1_cts.log | tail -12 || true
	sed -n '/AFTER REPAIR/,/^Startpoint/p' $(SOLSTICE_VOQ_REPORTS)/4_cts_timing.rpt | grep "^tns\|^wns\|^worst\|^scan_en"

$(SOLSTICE_VOQ_RESULTS)/5_1_grt.def: $(BUILD)/solstice_voq/grt.inputs
	$(ORFS_SOLSTICE_VOQ) do-5_1_grt
	grep -h "overflow\|GRT-0018\|RSZ-0032" $(SOLSTICE_VOQ_LOGS)/5_1_grt.log | tail -6 || true
	grep "^tns\|^wns\|^worst\|^scan_en" $(SOLSTICE_VOQ_REPORTS)/5_global_route_timing.rpt

$(SOLSTICE_VOQ_RESULTS)/5_3_fillcell.def: $(BUILD)/solstice_voq/route.inputs
	$(ORFS_SOLSTICE_VOQ) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	grep -h "DRT-0199\|violation" $(SOLSTICE_VOQ_LOGS)/5_2_route.log | tail -3 || true

# The final steps read the padded layout as the routed one.
$(SOLSTICE_VOQ_RESULTS)/6_final.def: $(BUILD)/solstice_voq/final.inputs
	cp $(SOLSTICE_VOQ_RESULTS)/5_4_hold_eco.odb $(SOLSTICE_VOQ_RESULTS)/5_route.odb
	$(ORFS_SOLSTICE_VOQ) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	grep "^tns\|^wns\|^worst\|^scan_en" $(SOLSTICE_VOQ_REPORTS)/6_final_timing.rpt

# The partition's routed GDS is merged in by the flow's GDS step.
$(SOLSTICE_VOQ_RESULTS)/6_final.gds: $(SOLSTICE_VOQ_RESULTS)/6_final.def $(VOQ_PORT_RESULTS)/6_final.gds
	$(ORFS_SOLSTICE_VOQ) do-gds

# SIGN-OFF RUN
.PHONY: signoff-solstice_voq
signoff-solstice_voq: $(SOLSTICE_VOQ_RESULTS)/6_final.gds
	$(SIGNOFF) run signoff/solstice_voq.toml -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/solstice_voq

# PICTURES
.PHONY: image-solstice_voq image-solstice_voq-routed
image-solstice_voq: doc/images/solstice_voq_placed.png
image-solstice_voq-routed: doc/images/solstice_voq_routed.png

doc/images/solstice_voq_placed.png: $(SOLSTICE_VOQ_RESULTS)/3_5_place_dp.def flow/solstice_voq/save_image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$(BUILD)/solstice_voq/placed.png \
	IMAGE_LEFS="$(KIT)/lef/asap7_tech_1x_201209.lef $(wildcard $(KIT)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
		$(VOQ_PORT_VIEWS)/voq_port.lef" \
		openroad -no_init -exit flow/solstice_voq/save_image.tcl > $(BUILD)/solstice_voq/image.log 2>&1
	magick $(BUILD)/solstice_voq/placed.png -colors 16 $@

doc/images/solstice_voq_routed.png: $(SOLSTICE_VOQ_RESULTS)/6_final.def flow/solstice_voq/routed_image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$(BUILD)/solstice_voq/routed.png \
	IMAGE_LEFS="$(KIT)/lef/asap7_tech_1x_201209.lef $(wildcard $(KIT)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
		$(VOQ_PORT_VIEWS)/voq_port.lef" \
		openroad -no_init -exit flow/solstice_voq/routed_image.tcl > $(BUILD)/solstice_voq/routed_image.log 2>&1
	magick $(BUILD)/solstice_voq/routed.png -colors 32 $@

# CLOCK ARRIVAL BY GROUP
# The routed top's clock arrivals and clock-pin slews at each corner, with the
# partitions' registers from their models, on the flow's own extraction and,
# once the top has been signed off, on sign-off's.
# Arguments: parasitics of the slow, typical and fast corners, report suffix.
define clock_groups
	for corner in slow typical fast; do \
		case $$corner in slow) libs="$(SLOW_LIBS)"; spef=$(1);; typical) libs="$(TYPICAL_CORNER_LIBS)"; spef=$(2);; \
			fast) libs="$(FAST_CORNER_LIBS)"; spef=$(3);; esac; \
		REPORT_LIBS="$$libs $(MACRO_LIBS) $(VOQ_PORT_VIEWS)/voq_port_$$corner.lib" \
		REPORT_PARTITION_LIB=$(VOQ_PORT_VIEWS)/voq_port_$$corner.lib \
		REPORT_DB=$(SOLSTICE_VOQ_RESULTS)/6_final.odb REPORT_SPEF=$$spef \
		REPORT_SDC=flow/constraints/solstice_voq_func.sdc REPORT_OUT=$(BUILD)/solstice_voq/clock_groups$(4)_$$corner.txt \
		$(LAYOUT_EXE) -exit flow/clock_groups.tcl > $(BUILD)/solstice_voq/clock_groups$(4)_$$corner.log 2>&1 \
			|| (tail -20 $(BUILD)/solstice_voq/clock_groups$(4)_$$corner.log; false); \
		echo "$$corner, $$spef"; cat $(BUILD)/solstice_voq/clock_groups$(4)_$$corner.txt; \
	done
endef

SOLSTICE_VOQ_SIGNOFF_SPEF := $(BUILD)/signoff/solstice_voq/parasitics

.PHONY: report-clock-groups report-clock-groups-signoff
report-clock-groups: $(SOLSTICE_VOQ_RESULTS)/6_final.def $(VOQ_PORT_VIEW_FILES) flow/clock_groups.tcl
	$(call clock_groups,$(SOLSTICE_VOQ_RESULTS)/6_final.spef,$(SOLSTICE_VOQ_RESULTS)/6_final.spef,$(SOLSTICE_VOQ_RESULTS)/6_final.spef,)

report-clock-groups-signoff: $(SOLSTICE_VOQ_RESULTS)/6_final.def $(VOQ_PORT_VIEW_FILES) flow/clock_groups.tcl \
		$(addprefix $(SOLSTICE_VOQ_SIGNOFF_SPEF)/,SS.spef TT.spef FF.spef)
	$(call clock_groups,$(SOLSTICE_VOQ_SIGNOFF_SPEF)/SS.spef,$(SOLSTICE_VOQ_SIGNOFF_SPEF)/TT.spef,$(SOLSTICE_VOQ_SIGNOFF_SPEF)/FF.spef,_signoff)

# HOLD BUFFERS
# The routed top's hold buffers by the driver and loads of their chains, and
# by the first stage database that holds each of them.
SOLSTICE_VOQ_HOLD_STAGES := floorplan=$(SOLSTICE_VOQ_RESULTS)/2_floorplan.odb \
	place=$(SOLSTICE_VOQ_RESULTS)/3_6_place_repair_timing.odb \
	cts=$(SOLSTICE_VOQ_RESULTS)/4_cts.odb grt=$(SOLSTICE_VOQ_RESULTS)/5_1_grt.odb \
	eco=$(SOLSTICE_VOQ_RESULTS)/5_4_hold_eco.odb

.PHONY: report-hold-buffers
report-hold-buffers: $(SOLSTICE_VOQ_RESULTS)/6_final.def flow/hold_buffers.tcl
	REPORT_DB=$(SOLSTICE_VOQ_RESULTS)/6_final.odb REPORT_STAGES="$(SOLSTICE_VOQ_HOLD_STAGES)" \
	REPORT_OUT=$(BUILD)/solstice_voq/hold_buffers.txt \
	$(LAYOUT_EXE) -exit flow/hold_buffers.tcl > $(BUILD)/solstice_voq/hold_buffers.log 2>&1 \
		|| (tail -20 $(BUILD)/solstice_voq/hold_buffers.log; false)
	cat $(BUILD)/solstice_voq/hold_buffers.txt
