PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
VOQ_PORT_FLOW := $(PROJECT_DIR)/flow/voq_port

export DESIGN_NAME  = voq_port
export PLATFORM     = asap7
export PLATFORM_DIR = $(PROJECT_DIR)/build/kit/asap7

# SYNTHESIS RESULT
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/voq_port/synth/voq_port.v
export SDC_FILE = $(firstword $(wildcard $(PROJECT_DIR)/flow/constraints/voq_port.sdc) \
                             $(PROJECT_DIR)/build/voq_port/clock_only.sdc)

# LIBRARIES
export CORNER       = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# The platform sets this list outright, so it is overridden here. Clock gates
# stay ICGx1 as instantiated, and DFFHQx4 has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* SDFL*

# FLOORPLAN
# The core is 416 rows high, the least that holds a VOQ column of four banks on
# the pin grid, and 1544 sites wide, for 52% utilization counting the cells
# after the scan swap, the taps and the eleven macros.
export DIE_AREA  = 0 0 85.536 114.48
export CORE_AREA = 1.08 1.08 84.456 113.4

export POST_FLOORPLAN_TCL  = $(VOQ_PORT_FLOW)/scan_swap.tcl
export IO_CONSTRAINTS      = $(VOQ_PORT_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(VOQ_PORT_FLOW)/macro_place.tcl
export MACRO_ROWS_HALO_X   = 2.5
export MACRO_ROWS_HALO_Y   = 0.54
export TAPCELL_TCL         = $(VOQ_PORT_FLOW)/tapcell.tcl
export PDN_TCL             = $(VOQ_PORT_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(VOQ_PORT_FLOW)/save_floorplan.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(VOQ_PORT_FLOW)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(VOQ_PORT_FLOW)/save_global_place.tcl
export POST_DETAIL_PLACE_TCL         = $(VOQ_PORT_FLOW)/save_detail_place.tcl

# CORNERS
# Setup is repaired at SS and hold at SS and FF. The macros have one typical
# view, which serves both corners.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# CLOCK TREE
# Timing is repaired in the tree's own hook, after the constraints are read
# again with the tree in place, so that the port budgets count from the mean
# clock arrival at the registers.
export SKIP_CTS_REPAIR_TIMING = 1
export PORT_CONSTRAINTS       = $(SDC_FILE)
export PRE_CTS_TCL            = $(VOQ_PORT_FLOW)/clock_tree.tcl
export POST_CTS_TCL           = $(VOQ_PORT_FLOW)/clock_repair.tcl
export SETUP_SLACK_MARGIN     = 10

# Flat timing at the top reads hold inside a partition a few ps worse than the
# partition alone, and extraction took 3 ps off the repaired hold slack, so
# hold is repaired to 15 ps.
export HOLD_SLACK_MARGIN      = 15

# The paths from the top's port_* and xbar_* inputs are repaired with the
# crosstalk bound's cost, hold at FF then setup at SS, in ps.
export VOQ_PORT_INPUT_CROSSTALK_ALLOWANCE = 30 60

# ROUTING
export PRE_GLOBAL_ROUTE_TCL  = $(VOQ_PORT_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(VOQ_PORT_FLOW)/save_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(VOQ_PORT_FLOW)/save_detail_route.tcl

# FILL AND FINAL
export POST_FILLCELL_TCL     = $(VOQ_PORT_FLOW)/save_fill.tcl
export POST_FINAL_REPORT_TCL = $(VOQ_PORT_FLOW)/final_timing.tcl

# The register files and the route table have no layout in the kit. They stay
# empty boxes in the GDS and are checked as black boxes.
export GDS_ALLOW_EMPTY = fake.*
