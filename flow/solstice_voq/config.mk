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
# The partitions are read as their hand-off abstract and slow-corner model.
TOP_VIEWS = $(PROJECT_DIR)/build/voq_port/views

export CORNER          = WC
export ASAP7_USE_VT    = RVT LVT SLVT
export ADDITIONAL_LEFS = $(TOP_VIEWS)/voq_port.lef
export ADDITIONAL_LIBS = $(TOP_VIEWS)/voq_port_slow.lib

override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* SDFL*

# FLOORPLAN
# A strip of eight partitions standing on the south core edge under a spine
# of 11.88 um. The widths are derived in the specification's floorplan
# section, and floorplan.tcl stops if they no longer add up to the die.
export DIE_AREA  = 0 0 784.296 127.440
export CORE_AREA = 1.080 1.080 783.216 126.360

export TOP_PARTITION_CELL = voq_port
export TOP_WEST_WIDTH     = 35.154
export TOP_CENTRE_WIDTH   = 31.104
export TOP_EAST_WIDTH     = 14.040
export TOP_CHANNEL_WIDTH  = 2.160
export TOP_HALO           = 1.080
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
# Ports that go straight to a partition pin are plain wires of about 12 um.
export PLACE_DENSITY         = 0.60
export DONT_BUFFER_PORTS     = 1
export POST_RESIZE_TCL       = $(TOP_FLOW)/long_wires.tcl
# A BUFx6f at SS on the kit's signal wire (32 ohm and 0.17 fF per um) gives
# the least delay per micron with a repeater every 90 um or so.
export TOP_REPEATER_SPACING  = 90
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/save_detail_place.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_FLOW)/save_place_repair.tcl
