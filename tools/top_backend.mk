# TOP LAYOUT
# laypnr's tree builder spends skew on data paths unless told otherwise. The
# top's branches are delayed by hand to the partitions' registers, so its
# trees are built without looking at the data paths (-no_timing), with at
# most 40 ps of skew inside a tree. Note that -max_skew 0 means no limit.
ORFS_SOLSTICE_VOQ += CTS_ARGS="-no_timing -max_skew 40"

# The repairs after the tree read the layout tool's own settings.
ORFS_SOLSTICE_VOQ += TOP_REPAIR_SETTINGS=$(abspath tools/top_repair.tcl)

# Global route estimates parasitics by the extraction rules.
ORFS_SOLSTICE_VOQ += TOP_ESTIMATE_SETTINGS=$(abspath tools/top_estimates.tcl)

# The top's views read the partition's model of the same corner.
$(SOLSTICE_VOQ_VIEW_FILES) &: $(SOLSTICE_VOQ_RESULTS)/6_final.def $(VOQ_PORT_VIEW_FILES) flow/views.tcl
	rm -rf $(SOLSTICE_VOQ_VIEWS) && mkdir -p $(SOLSTICE_VOQ_VIEWS)
	$(call write_view,slow,$(SLOW_LIBS) $(VOQ_PORT_VIEWS)/voq_port_slow.lib,$(SOLSTICE_VOQ_RESULTS),$(TOP_SDC),$(SOLSTICE_VOQ_VIEWS))
	$(call write_view,typical,$(TYPICAL_CORNER_LIBS) $(VOQ_PORT_VIEWS)/voq_port_typical.lib,$(SOLSTICE_VOQ_RESULTS),$(TOP_SDC),$(SOLSTICE_VOQ_VIEWS))
	$(call write_view,fast,$(FAST_CORNER_LIBS) $(VOQ_PORT_VIEWS)/voq_port_fast.lib,$(SOLSTICE_VOQ_RESULTS),$(TOP_SDC),$(SOLSTICE_VOQ_VIEWS))
	grep -h "^View" $(SOLSTICE_VOQ_VIEWS)/slow.log $(SOLSTICE_VOQ_VIEWS)/typical.log $(SOLSTICE_VOQ_VIEWS)/fast.log

# Each mode's constraints at each corner, as for the partition.
$(SOLSTICE_VOQ_MODE_SDCS) &: $(SOLSTICE_VOQ_RESULTS)/6_final.def $(VOQ_PORT_VIEW_FILES) flow/views.tcl \
		$(wildcard flow/constraints/solstice_voq*.sdc)
	rm -rf $(SOLSTICE_VOQ_CONSTRAINTS) && mkdir -p $(SOLSTICE_VOQ_CONSTRAINTS)
	$(call write_mode_sdc,func,slow,$(SLOW_LIBS) $(VOQ_PORT_VIEWS)/voq_port_slow.lib,$(SOLSTICE_VOQ_RESULTS),flow/constraints/solstice_voq_func.sdc,$(SOLSTICE_VOQ_CONSTRAINTS))
	$(call write_mode_sdc,func,typical,$(TYPICAL_CORNER_LIBS) $(VOQ_PORT_VIEWS)/voq_port_typical.lib,$(SOLSTICE_VOQ_RESULTS),flow/constraints/solstice_voq_func.sdc,$(SOLSTICE_VOQ_CONSTRAINTS))
	$(call write_mode_sdc,func,fast,$(FAST_CORNER_LIBS) $(VOQ_PORT_VIEWS)/voq_port_fast.lib,$(SOLSTICE_VOQ_RESULTS),flow/constraints/solstice_voq_func.sdc,$(SOLSTICE_VOQ_CONSTRAINTS))
	$(call write_mode_sdc,shift,slow,$(SLOW_LIBS) $(VOQ_PORT_VIEWS)/voq_port_slow.lib,$(SOLSTICE_VOQ_RESULTS),flow/constraints/solstice_voq_shift.sdc,$(SOLSTICE_VOQ_CONSTRAINTS))
	$(call write_mode_sdc,shift,typical,$(TYPICAL_CORNER_LIBS) $(VOQ_PORT_VIEWS)/voq_port_typical.lib,$(SOLSTICE_VOQ_RESULTS),flow/constraints/solstice_voq_shift.sdc,$(SOLSTICE_VOQ_CONSTRAINTS))
	$(call write_mode_sdc,shift,fast,$(FAST_CORNER_LIBS) $(VOQ_PORT_VIEWS)/voq_port_fast.lib,$(SOLSTICE_VOQ_RESULTS),flow/constraints/solstice_voq_shift.sdc,$(SOLSTICE_VOQ_CONSTRAINTS))

# The spine's clock runs keep to M6 and M7 (tools/clock_spine.tcl).
ORFS_SOLSTICE_VOQ += TOP_CLOCK_SPINE_SETTINGS=$(abspath tools/clock_spine.tcl)
