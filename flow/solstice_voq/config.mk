PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
TOP_FLOW    := $(PROJECT_DIR)/flow/solstice_voq

export DESIGN_NAME  = solstice_voq
export PLATFORM     = asap7
export PLATFORM_DIR = $(PROJECT_DIR)/build/kit/asap7

# SYNTHESIS RESULT
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/solstice_voq/synth/solstice_voq.v
export SDC_FILE = $(firstword $(wildcard $(PROJECT_DIR)/flow/constraints/solstice_voq.sdc) \
                             $(PROJECT_DIR)/build/solstice_voq/clock_only.sdc)

# LIBRARIES
# The partitions are read as their hand-off abstract and timing models.
TOP_VIEWS = $(PROJECT_DIR)/build/voq_port/views

export CORNER          = WC
export ASAP7_USE_VT    = RVT LVT SLVT
export ADDITIONAL_LEFS = $(TOP_VIEWS)/voq_port.lef
export ADDITIONAL_LIBS = $(TOP_VIEWS)/voq_port_slow.lib
export ADDITIONAL_GDS  = $(PROJECT_DIR)/build/voq_port/orfs/results/asap7/voq_port/base/6_final.gds

# CORNERS
# Setup is repaired at SS, and hold at SS and FF, each corner with its own
# model of the partition.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_VIEWS)/voq_port_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_VIEWS)/voq_port_fast.lib

override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* SDFL*

# FLOORPLAN
# A strip of eight partitions over a south band of four rows and under a
# spine of 11.88 um. The widths are derived in the specification's floorplan
# section, and floorplan.tcl stops if they no longer add up to the die.
export DIE_AREA  = 0 0 784.296 129.060
export CORE_AREA = 1.080 1.080 783.216 127.980

export TOP_PARTITION_CELL = voq_port
export TOP_WEST_WIDTH     = 35.154
export TOP_CENTRE_WIDTH   = 31.104
export TOP_EAST_WIDTH     = 14.040
export TOP_CHANNEL_WIDTH  = 2.160
export TOP_HALO           = 1.080
export TOP_SOUTH_BAND     = 1.620
export TOP_UTILIZATION    = 0.52

# Rows are cut one halo around each partition, which leaves the channels
# between partitions without rows.
export MACRO_ROWS_HALO_X = $(TOP_HALO)
export MACRO_ROWS_HALO_Y = 0.540

export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export PDN_TCL            = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL       = $(TOP_FLOW)/save_floorplan.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
# Every port gets a buffer. Those of the crossbar ports stand in the south
# band, those of the port parsers in the spine, each under or over its pin.
export PLACE_DENSITY         = 0.60
export PRE_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/scan_enable.tcl
export POST_RESIZE_TCL       = $(TOP_FLOW)/long_wires.tcl
# A BUFx6f at SS on the kit's signal wire (32 ohm and 0.17 fF per um) gives
# the least delay per micron with a repeater every 90 um or so.
export TOP_REPEATER_SPACING  = 90
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/save_detail_place.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL  = $(TOP_FLOW)/scan_enable.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_FLOW)/save_place_repair.tcl

# SCAN AND PORT BUFFERS
# The partitions' chains are joined through the top's flops after global
# placement, from the chain order that the partition flow wrote, and the port
# buffers are held from then on.
export POST_GLOBAL_PLACE_TCL     = $(TOP_FLOW)/global_place.tcl
export TOP_PARTITION_SCAN_CHAINS = $(PROJECT_DIR)/build/voq_port/orfs/results/asap7/voq_port/base/scan_chains.txt

# CLOCK TREE
# The trunk to the partitions and the branches to the regions are placed by
# clock_tree.tcl, and the tree builder grows the trees below the branches.
# Timing is repaired in the tree's own hook, after the branches are delayed
# to the partitions' register arrival and the constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1
export PORT_CONSTRAINTS       = $(SDC_FILE)
export PRE_CTS_TCL            = $(TOP_FLOW)/clock_tree.tcl
export POST_CTS_TCL           = $(TOP_FLOW)/clock_repair.tcl
export SETUP_SLACK_MARGIN     = 10

# With the spine rule, a hold margin of 10 ps left the gated registers of the
# candidate table 7.7 ps at FF at sign-off, 2.3 ps below the flow's figure. A
# margin of 13 ps aims at the 9.9 ps that release 1.0 had.
export HOLD_SLACK_MARGIN      = 13

# The inputs but the test pins are repaired with the crosstalk bound's cost,
# hold at FF then setup at SS, in ps.
export TOP_INPUT_CROSSTALK_ALLOWANCE = 30 60

# Hold buffers come out again after global route where 2 ps beyond the
# margins remain without them (hold_recovery.tcl).
export TOP_HOLD_SPARE         = 2

# The trunk gets a repeater every 100 um or less. The delay cell is a small
# buffer of about 23 ps at SS and 11 ps at FF.
export TOP_CLOCK_REPEATER_SPACING = 100
# The trunk's detour is left out. With 120 um, which would have replaced the
# trunk's delay cells, global route overflowed at the south band's west end.
export TOP_CLOCK_TRUNK_DETOUR     = 0
# The clock runs along the spine keep other wires three tracks away on the
# layers they run on.
export TOP_CLOCK_SPINE_RULE       = -spacing {M4:M7 *7}
export TOP_CLOCK_DELAY_CELL       = BUFx2_ASAP7_75t_R
export TOP_CLOCK_DELAY_STEP       = 23

# A cluster buffer drives 16 of the candidate table's clock gates. Gates and
# their leaf buffers are sized from these lists, to clock edges of 70 ps at
# SS at most in the estimate. At 80 ps the routed leaves reached 59.3 ps at
# TT, against the limit of 60.
export TOP_CLOCK_GATE_CLUSTER     = 16
export TOP_CLOCK_GATE_SIZES       = ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R
export TOP_CLOCK_LEAF_SIZES       = BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R \
                                    BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R
export TOP_CLOCK_LEAF_SLEW        = 70

# ROUTING
# The south band's west end, under u_port0, is the tightest spot of the die:
# 1,395 nets cross into it over 1,716 tracks. The router gets 100 rounds
# there. Small changes to the clock tree left it at 170 to 230% all the same.
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/save_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW)/save_detail_route.tcl

# FILL AND FINAL
export POST_FILLCELL_TCL     = $(TOP_FLOW)/save_fill.tcl
export PRE_FINAL_REPORT_TCL  = $(TOP_FLOW)/supply_layers.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW)/final_timing.tcl

# The partition's register files and route table have no layout in the kit
# and stay empty boxes in its GDS.
export GDS_ALLOW_EMPTY = fake.*
