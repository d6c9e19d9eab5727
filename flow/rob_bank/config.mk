# Layout settings of the rob_bank partition, read by the stock flow

export DESIGN_NAME = rob_bank
export DESIGN_NICKNAME = rob_bank
export PLATFORM = asap7
FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# Libraries
# RVT comes first, so ties, taps and new buffers start as RVT. Layout times
# the SS corner.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Synthesis runs before the flow, which starts from 1_2_yosys.v
export SDC_FILE = $(abspath $(FLOW_DIR)../../constraints/rob_bank.sdc)

# Floorplan
# DIE_AREA and CORE_AREA come from die_area.tcl, which sizes the core from the netlist.
-include $(RESULTS_DIR)/die.mk
export LAYER_PARASITICS_FILE = $(abspath $(FLOW_DIR)../parasitics.tcl)
export PRE_FLOORPLAN_TCL = $(abspath $(FLOW_DIR)../floorplan_dont_use.tcl)
export POST_FLOORPLAN_TCL = $(FLOW_DIR)scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)macros.tcl
# Rows stop 2.16 um short of the SRAMs' pin edge, which leaves room for the
# hold buffers of about 80 inputs.
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(FLOW_DIR)tapcell.tcl
export PDN_TCL = $(FLOW_DIR)pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)pins.tcl
export PLACE_DENSITY = 0.62
export SKIP_REPORT_METRICS = 1

# Corners
# Placement times SS alone. From the clock tree on, the Makefile sets
# CORNERS = WC BC, and setup and hold are repaired at SS and FF together.
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock tree
# The hooks build the tree to our own sizes, then read the constraints again
# so that the port budgets follow it, and only then repair timing.
export PRE_CTS_TCL = $(FLOW_DIR)cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BANK_SDC = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 10
# Routing took under 3 ps of hold from the global route's estimate, and flat
# timing reads the partition's own paths no worse than the partition alone,
# so hold is repaired to 10 ps.
export HOLD_SLACK_MARGIN = 10

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)global_route_pre.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)sram_access.tcl
export OR_SEED = 1
