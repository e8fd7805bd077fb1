# TOP LAYOUT
SOLSTICE_VOQ_ORFS    := $(BUILD)/solstice_voq/orfs
SOLSTICE_VOQ_RESULTS := $(SOLSTICE_VOQ_ORFS)/results/asap7/solstice_voq/base
SOLSTICE_VOQ_REPORTS := $(SOLSTICE_VOQ_ORFS)/reports/asap7/solstice_voq/base

# FLOORPLAN AND PLACEMENT
SOLSTICE_VOQ_FLOORPLAN_FILES := $(addprefix flow/solstice_voq/,config.mk floorplan.tcl pins.tcl \
	pdn.tcl save_floorplan.tcl)
SOLSTICE_VOQ_PLACE_FILES := $(addprefix flow/solstice_voq/,long_wires.tcl save_detail_place.tcl save_place_repair.tcl \
	placed_timing.tcl)

# The partitions are read as their hand-off abstract and timing models.
$(BUILD)/solstice_voq/floorplan.inputs: $(TOP_NETLIST) $(TOP_SDC) $(SOLSTICE_VOQ_FLOORPLAN_FILES) \
		$(VOQ_PORT_VIEW_FILES) $(KIT_STAMP)
	$(content_stamp)

$(BUILD)/solstice_voq/place.inputs: $(SOLSTICE_VOQ_RESULTS)/2_floorplan.def $(SOLSTICE_VOQ_PLACE_FILES)
	$(content_stamp)

ORFS_SOLSTICE_VOQ = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/solstice_voq/config.mk) \
	WORK_HOME=$(abspath $(SOLSTICE_VOQ_ORFS)) \
	OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(NUM_CORES)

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

# A timing repair on the placed top is reported beside the plain placement,
# which the tree step takes as it stands.
$(SOLSTICE_VOQ_RESULTS)/3_5_place_dp.def: $(BUILD)/solstice_voq/place.inputs
	rm -f $(SOLSTICE_VOQ_RESULTS)/3_*
	$(ORFS_SOLSTICE_VOQ) do-place do-3_6_place_repair_timing
	cat $(SOLSTICE_VOQ_REPORTS)/3_regions.rpt
	grep -H "^tns\|^wns\|^worst slack" $(SOLSTICE_VOQ_REPORTS)/3_placed_timing.rpt \
		$(SOLSTICE_VOQ_REPORTS)/3_repaired_timing.rpt

# PICTURE
.PHONY: image-solstice_voq
image-solstice_voq: doc/images/solstice_voq_placed.png

doc/images/solstice_voq_placed.png: $(SOLSTICE_VOQ_RESULTS)/3_5_place_dp.def flow/solstice_voq/save_image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$(BUILD)/solstice_voq/placed.png \
	IMAGE_LEFS="$(KIT)/lef/asap7_tech_1x_201209.lef $(wildcard $(KIT)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
		$(VOQ_PORT_VIEWS)/voq_port.lef" \
		openroad -no_init -exit flow/solstice_voq/save_image.tcl > $(BUILD)/solstice_voq/image.log 2>&1
	magick $(BUILD)/solstice_voq/placed.png -colors 16 $@
