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

$(BUILD)/solstice_voq/final.inputs: $(SOLSTICE_VOQ_RESULTS)/5_3_fillcell.def $(SOLSTICE_VOQ_FINAL_FILES) \
		flow/solstice_voq/config.mk tools/top_backend.mk $(KIT_STAMP)
	$(content_stamp)

.PHONY: cts-solstice_voq grt-solstice_voq route-solstice_voq final-solstice_voq gds-solstice_voq
cts-solstice_voq: $(SOLSTICE_VOQ_RESULTS)/4_cts.def
grt-solstice_voq: $(SOLSTICE_VOQ_RESULTS)/5_1_grt.def
route-solstice_voq: $(SOLSTICE_VOQ_RESULTS)/5_3_fillcell.def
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

$(SOLSTICE_VOQ_RESULTS)/6_final.def: $(BUILD)/solstice_voq/final.inputs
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
# partitions' registers from their models.
.PHONY: report-clock-groups
report-clock-groups: $(SOLSTICE_VOQ_RESULTS)/6_final.def $(VOQ_PORT_VIEW_FILES) flow/clock_groups.tcl
	for corner in slow typical fast; do \
		case $$corner in slow) libs="$(SLOW_LIBS)";; typical) libs="$(TYPICAL_CORNER_LIBS)";; \
			fast) libs="$(FAST_CORNER_LIBS)";; esac; \
		REPORT_LIBS="$$libs $(MACRO_LIBS) $(VOQ_PORT_VIEWS)/voq_port_$$corner.lib" \
		REPORT_PARTITION_LIB=$(VOQ_PORT_VIEWS)/voq_port_$$corner.lib \
		REPORT_DB=$(SOLSTICE_VOQ_RESULTS)/6_final.odb REPORT_SPEF=$(SOLSTICE_VOQ_RESULTS)/6_final.spef \
		REPORT_SDC=flow/constraints/solstice_voq_func.sdc REPORT_OUT=$(BUILD)/solstice_voq/clock_groups_$$corner.txt \
		$(LAYOUT_EXE) -exit flow/clock_groups.tcl > $(BUILD)/solstice_voq/clock_groups_$$corner.log 2>&1 \
			|| (tail -20 $(BUILD)/solstice_voq/clock_groups_$$corner.log; false); \
		echo "$$corner"; cat $(BUILD)/solstice_voq/clock_groups_$$corner.txt; \
	done

# HOLD BUFFERS
# The routed top's hold buffers by the driver and loads of their chains, and
# by the first stage database that holds each of them.
SOLSTICE_VOQ_HOLD_STAGES := floorplan=$(SOLSTICE_VOQ_RESULTS)/2_floorplan.odb \
	place=$(SOLSTICE_VOQ_RESULTS)/3_6_place_repair_timing.odb \
	cts=$(SOLSTICE_VOQ_RESULTS)/4_cts.odb grt=$(SOLSTICE_VOQ_RESULTS)/5_1_grt.odb

.PHONY: report-hold-buffers
report-hold-buffers: $(SOLSTICE_VOQ_RESULTS)/6_final.def flow/hold_buffers.tcl
	REPORT_DB=$(SOLSTICE_VOQ_RESULTS)/6_final.odb REPORT_STAGES="$(SOLSTICE_VOQ_HOLD_STAGES)" \
	REPORT_OUT=$(BUILD)/solstice_voq/hold_buffers.txt \
	$(LAYOUT_EXE) -exit flow/hold_buffers.tcl > $(BUILD)/solstice_voq/hold_buffers.log 2>&1 \
		|| (tail -20 $(BUILD)/solstice_voq/hold_buffers.log; false)
	cat $(BUILD)/solstice_voq/hold_buffers.txt
