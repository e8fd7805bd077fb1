SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD     := build

# SERIAL BUILD
# The layout flow's sub-make would share a parallel make's job server and run
# its steps out of order, so a parallel make is refused.
ifeq ($(MAKELEVEL),0)
ifneq ($(filter-out -j1,$(filter -j%,$(MAKEFLAGS))),)
$(error run a plain make: the layout flow's steps are ordered for a serial build, and $(filter -j%,$(MAKEFLAGS)) would run them out of order)
endif
endif
# Synthesis and placement results depend on the thread count, so it is fixed
# and every run repeats exactly.
override NUM_CORES := 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all
all: place-voq_port eq-voq_port image-voq_port image-voq_port-routed handoff

# CONTENT STAMPS
# A stamp lists the checksums of its inputs and is rewritten only when they
# differ, so stages redo when the content of an input changes, not its date.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(sort $^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# KIT
KIT       := $(BUILD)/kit/asap7
KIT_STAMP := $(BUILD)/kit/asap7.sha256

.PHONY: kit
kit: $(KIT_STAMP)

# The manifest moves only when the kit's content does, so a rerun of the set-up
# that copies the same files leaves later stages alone.
$(KIT_STAMP): $(BUILD)/kit/setup.done
	@test -f $@ || ./flow/kit_setup.sh $(BUILD)/kit

$(BUILD)/kit/setup.done: flow/kit_setup.sh
	./flow/kit_setup.sh $(BUILD)/kit
	touch $@

SLOW_LIBS  = $(foreach vt,RVT LVT SLVT,$(foreach group,SIMPLE INVBUF AO OA SEQ,\
             $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS = $(KIT)/lib/NLDM/fakeregfile_64x64.lib $(KIT)/lib/NLDM/fakeram7_256x32.lib

# SOURCES
# Both levels read every RTL file, and synthesis keeps what the named top uses.
RTL := rtl/voq_pkg.sv $(filter-out rtl/voq_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Until the constraints of a level are written, synthesis and layout use a
# clock-only file.
VOQ_PORT_SDC := $(or $(wildcard flow/constraints/voq_port.sdc),$(BUILD)/voq_port/clock_only.sdc)
TOP_SDC      := $(or $(wildcard flow/constraints/solstice_voq.sdc),$(BUILD)/solstice_voq/clock_only.sdc)

$(BUILD)/%/clock_only.sdc:
	@mkdir -p $(@D)
	printf '%s\n' \
		'create_clock -name clk -period 1000 [get_ports clk]' \
		'set_clock_uncertainty -setup 30 [get_clocks clk]' \
		'set_clock_uncertainty -hold 8 [get_clocks clk]' > $@

# SYNTHESIS
VOQ_PORT_NETLIST := $(BUILD)/voq_port/synth/voq_port.v
TOP_NETLIST      := $(BUILD)/solstice_voq/synth/solstice_voq.v

.PHONY: synth-voq_port synth-solstice_voq
synth-voq_port: $(VOQ_PORT_NETLIST)
synth-solstice_voq: $(TOP_NETLIST)

$(BUILD)/voq_port/synth.inputs: $(RTL) $(VOQ_PORT_SDC) tools/synth.tcl $(KIT_STAMP)
	$(content_stamp)

$(BUILD)/solstice_voq/synth.inputs: $(RTL) $(TOP_SDC) tools/synth.tcl $(KIT_STAMP)
	$(content_stamp)

# PARTITION LAYOUT
VOQ_PORT_ORFS    := $(BUILD)/voq_port/orfs
VOQ_PORT_RESULTS := $(VOQ_PORT_ORFS)/results/asap7/voq_port/base
VOQ_PORT_REPORTS := $(VOQ_PORT_ORFS)/reports/asap7/voq_port/base

VOQ_PORT_FLOORPLAN_FILES := $(addprefix flow/voq_port/,config.mk scan_swap.tcl macro_place.tcl \
	pins.tcl tapcell.tcl pdn.tcl save_floorplan.tcl)
VOQ_PORT_PLACE_FILES := $(addprefix flow/voq_port/,scan_stitch.tcl save_global_place.tcl \
	save_detail_place.tcl)

$(BUILD)/voq_port/floorplan.inputs: $(VOQ_PORT_NETLIST) $(VOQ_PORT_SDC) $(VOQ_PORT_FLOORPLAN_FILES) $(KIT_STAMP)
	$(content_stamp)

# Placement reads the floorplan's database and constraints, so both are
# stamped with the settings and the placement hooks.
$(BUILD)/voq_port/place.inputs: $(VOQ_PORT_RESULTS)/2_floorplan.def $(VOQ_PORT_RESULTS)/2_floorplan.sdc \
		$(VOQ_PORT_PLACE_FILES) flow/voq_port/config.mk $(KIT_STAMP)
	$(content_stamp)

$(VOQ_PORT_RESULTS)/2_floorplan.sdc: $(VOQ_PORT_RESULTS)/2_floorplan.def ;

# The chain order is written when the chains are stitched, after global
# placement, and the top's placement reads it.
$(VOQ_PORT_RESULTS)/scan_chains.txt: $(VOQ_PORT_RESULTS)/3_3_place_gp.def ;

# The netlist proved equal to the RTL is the last one of the flow that CI runs,
# after global placement, unless another stage is named.
VOQ_PORT_EQ_STAGE ?= 3_3_place_gp
VOQ_PORT_EQ := $(BUILD)/voq_port/equivalence/$(VOQ_PORT_EQ_STAGE)

.PHONY: floorplan-voq_port gpl-voq_port place-voq_port eq-voq_port ci-voq_port
floorplan-voq_port: $(VOQ_PORT_RESULTS)/2_floorplan.def
gpl-voq_port: $(VOQ_PORT_RESULTS)/3_3_place_gp.def
place-voq_port: $(VOQ_PORT_RESULTS)/3_5_place_dp.def
eq-voq_port: $(VOQ_PORT_EQ)/passed
ci-voq_port: gpl-voq_port eq-voq_port

# CLOCK TREE, ROUTING AND FINAL
# Each stage is stamped with the DEF of the stage before it, its hooks and the
# settings, and restarts from the saved database of that stage.
VOQ_PORT_CTS_FILES   := $(addprefix flow/voq_port/,clock_tree.tcl clock_repair.tcl timing_summary.tcl)
VOQ_PORT_GRT_FILES   := $(addprefix flow/voq_port/,global_route.tcl save_global_route.tcl timing_summary.tcl)
VOQ_PORT_ROUTE_FILES := $(addprefix flow/voq_port/,save_detail_route.tcl save_fill.tcl)
VOQ_PORT_FINAL_FILES := $(addprefix flow/voq_port/,final_timing.tcl timing_summary.tcl)

$(BUILD)/voq_port/cts.inputs: $(VOQ_PORT_RESULTS)/3_5_place_dp.def $(VOQ_PORT_SDC) $(VOQ_PORT_CTS_FILES) \
		flow/voq_port/config.mk $(KIT_STAMP)
	$(content_stamp)

$(BUILD)/voq_port/grt.inputs: $(VOQ_PORT_RESULTS)/4_cts.def $(VOQ_PORT_GRT_FILES) flow/voq_port/config.mk $(KIT_STAMP)
	$(content_stamp)

$(BUILD)/voq_port/route.inputs: $(VOQ_PORT_RESULTS)/5_1_grt.def $(VOQ_PORT_ROUTE_FILES) flow/voq_port/config.mk $(KIT_STAMP)
	$(content_stamp)

$(BUILD)/voq_port/final.inputs: $(VOQ_PORT_RESULTS)/5_3_fillcell.def $(VOQ_PORT_FINAL_FILES) flow/voq_port/config.mk $(KIT_STAMP)
	$(content_stamp)

.PHONY: cts-voq_port grt-voq_port route-voq_port final-voq_port gds-voq_port
cts-voq_port: $(VOQ_PORT_RESULTS)/4_cts.def
grt-voq_port: $(VOQ_PORT_RESULTS)/5_1_grt.def
route-voq_port: $(VOQ_PORT_RESULTS)/5_3_fillcell.def
final-voq_port: $(VOQ_PORT_RESULTS)/6_final.def
gds-voq_port: $(VOQ_PORT_RESULTS)/6_final.gds

# HAND-OFF VIEWS
# The abstract and one Liberty model for each corner, each corner in a session
# of its own, from the final database and its extracted parasitics.
VOQ_PORT_VIEWS := $(BUILD)/voq_port/views
VOQ_PORT_VIEW_FILES := $(addprefix $(VOQ_PORT_VIEWS)/,voq_port.lef voq_port_slow.lib voq_port_typical.lib voq_port_fast.lib)
TYPICAL_CORNER_LIBS = $(subst _SS_,_TT_,$(SLOW_LIBS))
FAST_CORNER_LIBS = $(subst _SS_,_FF_,$(SLOW_LIBS))

.PHONY: abstract-voq_port
abstract-voq_port: $(VOQ_PORT_VIEW_FILES)

# Each mode's constraints at each corner, as sign-off reads them, in a folder
# of their own, because the views rule empties the views folder.
SIGNOFF_MODES := func shift
VOQ_PORT_CONSTRAINTS := $(BUILD)/voq_port/constraints
VOQ_PORT_MODE_SDCS := $(foreach mode,$(SIGNOFF_MODES),$(foreach corner,slow typical fast,\
	$(VOQ_PORT_CONSTRAINTS)/voq_port_$(mode)_$(corner).sdc))

# PICTURES
.PHONY: image-voq_port image-voq_port-routed
image-voq_port: doc/images/voq_port_placed.png
image-voq_port-routed: doc/images/voq_port_routed.png

# The picture is drawn by OpenROAD's own viewer and reduced to 16 colours.
doc/images/voq_port_placed.png: $(VOQ_PORT_RESULTS)/3_5_place_dp.def flow/save_image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$(BUILD)/voq_port/placed.png \
	IMAGE_LEFS="$(KIT)/lef/asap7_tech_1x_201209.lef $(wildcard $(KIT)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
		$(KIT)/lef/fakeregfile_64x64.lef $(KIT)/lef/fakeram7_256x32.lef" \
		openroad -no_init -exit flow/save_image.tcl > $(BUILD)/voq_port/image.log 2>&1
	magick $(BUILD)/voq_port/placed.png -colors 16 $@

doc/images/voq_port_routed.png: $(VOQ_PORT_RESULTS)/6_final.def flow/voq_port/routed_image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$(BUILD)/voq_port/routed.png \
	IMAGE_LEFS="$(KIT)/lef/asap7_tech_1x_201209.lef $(wildcard $(KIT)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
		$(KIT)/lef/fakeregfile_64x64.lef $(KIT)/lef/fakeram7_256x32.lef" \
		openroad -no_init -exit flow/voq_port/routed_image.tcl > $(BUILD)/voq_port/routed_image.log 2>&1
	magick $(BUILD)/voq_port/routed.png -colors 32 $@

# SIGN-OFF RUN
# The whole run of the partition, both modes and every check, on what the
# flow has built. Its main figures are recorded in runs/signoff.csv.
.PHONY: signoff-voq_port
signoff-voq_port: $(VOQ_PORT_RESULTS)/6_final.gds
	$(SIGNOFF) run signoff/voq_port.toml -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/voq_port

.PHONY: clean
clean:
	rm -rf $(BUILD)/kit $(BUILD)/voq_port $(BUILD)/solstice_voq

include tools/tools.mk
-include checks/checks.mk
include checks/sim_checks.mk
include flow/solstice_voq/top.mk
include checks/flat_checks.mk
include checks/crosstalk/crosstalk.mk

# HAND-OFF
# GDS with the macros' abstracts drawn in, abstract, one Liberty model per
# corner, netlist, parasitics and each mode's constraints per corner, gathered
# in one folder a level. The register files and the route table have no layout
# in the kit, so the hand-off GDS draws them from their LEF. The sign-off GDS
# stays as the flow wrote it.
HANDOFF := $(BUILD)/handoff
HANDOFF_MACRO_LEFS := $(KIT)/lef/fakeregfile_64x64.lef $(KIT)/lef/fakeram7_256x32.lef

.PHONY: handoff
handoff: $(VOQ_PORT_RESULTS)/6_final.gds $(VOQ_PORT_VIEW_FILES) $(VOQ_PORT_MODE_SDCS) \
		$(SOLSTICE_VOQ_RESULTS)/6_final.gds $(SOLSTICE_VOQ_VIEW_FILES) $(SOLSTICE_VOQ_MODE_SDCS) flow/macro_layouts.py
	rm -rf $(HANDOFF)
	for level in voq_port solstice_voq; do \
		results=$(BUILD)/$$level/orfs/results/asap7/$$level/base; \
		mkdir -p $(HANDOFF)/$$level; \
		$(CHECK_PYTHON) flow/macro_layouts.py --gds $$results/6_final.gds --lef $(HANDOFF_MACRO_LEFS) \
			--layers $(KIT)/KLayout/asap7.lyp --out $(HANDOFF)/$$level/$$level.gds; \
		cp $$results/6_final.v $(HANDOFF)/$$level/$$level.v; \
		cp $$results/6_final.spef $(HANDOFF)/$$level/$$level.spef; \
		cp $(BUILD)/$$level/views/$$level.lef $(BUILD)/$$level/views/$${level}_*.lib $(HANDOFF)/$$level/; \
		cp $(BUILD)/$$level/constraints/$${level}_*.sdc $(HANDOFF)/$$level/; \
	done
	ls -l $(HANDOFF)/*

include checks/handoff_checks.mk
