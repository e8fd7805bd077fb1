# HAND-OFF CHECKS
# Every view in the hand-off folder is read back by the layout tool and its
# timer, and fails when it is missing, empty or unreadable. The checks take
# what make handoff gathered and build nothing.
HANDOFF                  ?= $(BUILD)/handoff
HANDOFF_ALLOWED_WARNINGS ?=
HANDOFF_TOOL              = $(LAYOUT_EXE) -threads 4 -exit
HANDOFF_TECH_LEF          = $(KIT)/lef/asap7_tech_1x_201209.lef
HANDOFF_CELL_LEFS         = $(foreach flavour,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
HANDOFF_MACRO_LEFS        = $(KIT)/lef/fakeregfile_64x64.lef $(KIT)/lef/fakeram7_256x32.lef

HANDOFF_READBACK = $(CHECK_PYTHON) checks/handoff_views.py readback --tech-lef $(HANDOFF_TECH_LEF) \
	--tool "$(HANDOFF_TOOL)" --allow $(HANDOFF_ALLOWED_WARNINGS)
VOQ_PORT_READBACK = $(HANDOFF_READBACK) --level voq_port --cell-lefs $(HANDOFF_CELL_LEFS) $(HANDOFF_MACRO_LEFS) \
	--libs-slow $(SLOW_LIBS) $(MACRO_LIBS) --libs-typical $(TYPICAL_CORNER_LIBS) $(MACRO_LIBS) \
	--libs-fast $(FAST_CORNER_LIBS) $(MACRO_LIBS)
SOLSTICE_VOQ_READBACK = $(HANDOFF_READBACK) --level solstice_voq \
	--cell-lefs $(HANDOFF_CELL_LEFS) $(HANDOFF)/voq_port/voq_port.lef \
	--libs-slow $(SLOW_LIBS) $(HANDOFF)/voq_port/voq_port_slow.lib \
	--libs-typical $(TYPICAL_CORNER_LIBS) $(HANDOFF)/voq_port/voq_port_typical.lib \
	--libs-fast $(FAST_CORNER_LIBS) $(HANDOFF)/voq_port/voq_port_fast.lib

.PHONY: check-handoff check-handoff-voq_port check-handoff-solstice_voq check-handoff-models

check-handoff: check-handoff-voq_port check-handoff-solstice_voq check-handoff-models

check-handoff-voq_port:
	checks/own_check.sh handoff_voq_port -- $(VOQ_PORT_READBACK) --folder $(HANDOFF)/voq_port \
		--signoff-config signoff/voq_port.toml --scratch $(BUILD)/checks/handoff/voq_port

check-handoff-solstice_voq:
	checks/own_check.sh handoff_solstice_voq -- $(SOLSTICE_VOQ_READBACK) --folder $(HANDOFF)/solstice_voq \
		--signoff-config signoff/solstice_voq.toml --scratch $(BUILD)/checks/handoff/solstice_voq

# MODELS AGAINST THE ROUTED LEVELS
# Each slow model is timed on named port paths against the routed level with
# its parasitics, under the constraints that the model was written with. The
# paths run from inputs to registers and from registers to outputs, one or two
# on each edge. 10 ps is 1% of the clock period.
HANDOFF_TOLERANCE_PS := 10
VOQ_PORT_MODEL_PORTS := port_valid port_desc[8] xbar_gnt_valid xbar_credit[3] bl_level[9] map_wr_word[0] \
	cfg_wdata[0] port_ready port_throttle[1] xbar_desc[0] xbar_req[4] bl_enq_valid cfg_rdata[0]
SOLSTICE_VOQ_MODEL_PORTS := port_valid[0] port_desc[200] xbar_gnt_valid[7] xbar_credit[64] cong_in_msg[0] \
	ahb_haddr[2] port_ready[3] port_throttle[15] xbar_desc[0] xbar_req[100] cong_up_msg[0] ahb_hrdata[0]

HANDOFF_PORTS = $(CHECK_PYTHON) checks/handoff_views.py ports --tech-lef $(HANDOFF_TECH_LEF) \
	--tolerance-ps $(HANDOFF_TOLERANCE_PS) --tool "$(HANDOFF_TOOL)" --allow $(HANDOFF_ALLOWED_WARNINGS)
VOQ_PORT_MODEL_CHECK = $(HANDOFF_PORTS) --level voq_port \
	--db $(VOQ_PORT_RESULTS)/6_final.odb --spef $(VOQ_PORT_RESULTS)/6_final.spef \
	--libs $(SLOW_LIBS) $(MACRO_LIBS) --model-libs $(MACRO_LIBS) --sdc $(VOQ_PORT_VIEWS)/voq_port_slow.sdc \
	--abstract $(HANDOFF)/voq_port/voq_port.lef --ports "$(VOQ_PORT_MODEL_PORTS)"
SOLSTICE_VOQ_MODEL_CHECK = $(HANDOFF_PORTS) --level solstice_voq \
	--db $(SOLSTICE_VOQ_RESULTS)/6_final.odb --spef $(SOLSTICE_VOQ_RESULTS)/6_final.spef \
	--libs $(SLOW_LIBS) $(HANDOFF)/voq_port/voq_port_slow.lib --sdc $(SOLSTICE_VOQ_VIEWS)/solstice_voq_slow.sdc \
	--abstract $(HANDOFF)/solstice_voq/solstice_voq.lef --ports "$(SOLSTICE_VOQ_MODEL_PORTS)"

check-handoff-models:
	checks/own_check.sh handoff_model_voq_port -- $(VOQ_PORT_MODEL_CHECK) \
		--model $(HANDOFF)/voq_port/voq_port_slow.lib --scratch $(BUILD)/checks/handoff/voq_port_model
	checks/own_check.sh handoff_model_solstice_voq -- $(SOLSTICE_VOQ_MODEL_CHECK) \
		--model $(HANDOFF)/solstice_voq/solstice_voq_slow.lib --scratch $(BUILD)/checks/handoff/solstice_voq_model

# BAD INPUTS
# The small views in tests/cases lack their GDS, and every other view of them
# reads back. The models' check is shown a fast model in place of the slow
# one, which needs the built views, so it runs outside CI.
HANDOFF_CASES := tests/cases

.PHONY: check-handoff-bad-inputs check-handoff-models-bad-input
check-handoff-bad-inputs:
	checks/expect_failure.sh "voq_port.gds is missing" "faults in the hand-off views of voq_port: 1" -- \
		$(VOQ_PORT_READBACK) --folder $(HANDOFF_CASES)/checks_handoff_missing/voq_port --modes func shift \
		--scratch $(BUILD)/checks/handoff/bad_missing
	checks/expect_failure.sh "is not a folder" -- \
		$(VOQ_PORT_READBACK) --folder $(HANDOFF_CASES)/checks_missing/voq_port --modes func shift \
		--scratch $(BUILD)/checks/handoff/bad_folder

check-handoff-models-bad-input:
	checks/expect_failure.sh "port paths of the model miss the routed solstice_voq" -- \
		$(SOLSTICE_VOQ_MODEL_CHECK) --model $(HANDOFF)/solstice_voq/solstice_voq_fast.lib \
		--scratch $(BUILD)/checks/handoff/bad_model
