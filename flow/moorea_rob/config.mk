# Top moorea_rob: floorplan, power grid and placement settings for the ORFS flow
MOOREA_ROB_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(MOOREA_ROB_FLOW)/../..)
export MOOREA_ROB_FLOW

export DESIGN_NAME = moorea_rob
export DESIGN_NICKNAME = moorea_rob
export PLATFORM = asap7

# Inputs
# Synthesis runs before the flow, which starts from 1_2_yosys.v. The partition comes in as
# its abstract: a LEF, the timing views at SS and FF and its GDS, all of the speed grade's
# build, which the root Makefile names (BANK_LEF, BANK_LIB_SLOW, BANK_LIB_FAST, BANK_GDS).
$(foreach name,BANK_LEF BANK_LIB_SLOW BANK_LIB_FAST BANK_GDS,$(if $($(name)),,$(error $(name) is not set: run the top's stages from the root Makefile)))
export BANK_LEF BANK_LIB_SLOW BANK_LIB_FAST BANK_GDS
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/moorea_rob.sdc

# Libraries: slow corner, every flavor that synthesis may use
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(BANK_LEF) $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(BANK_LIB_SLOW) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# The outline is an L around the rename block's notch, sized from the partition abstract
export DIE_AREA := $(shell python3 $(MOOREA_ROB_FLOW)/outline.py die --lef $(BANK_LEF))
export CORE_AREA := $(shell python3 $(MOOREA_ROB_FLOW)/outline.py core --lef $(BANK_LEF))
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/parasitics.tcl
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/floorplan_dont_use.tcl
export POST_FLOORPLAN_TCL = $(MOOREA_ROB_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(MOOREA_ROB_FLOW)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(MOOREA_ROB_FLOW)/pins.tcl
# Rows stop 3.24 um (six sites) beside a macro and 2 um above and below it. The channel between
# the two partitions of an arm (about 6 um) then holds no rows, so no cell lands in a strip a
# few sites long, and wires cross it on M2 to M7. The flow's placement blockage around each
# macro takes the same halo, since its default of 10 um would close the flush stage's channel.
export MACRO_PLACE_HALO = 3.24 2
export MACRO_ROWS_HALO_X = 3.24
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(MOOREA_ROB_FLOW)/pdn.tcl

# Routing layers: top signals to M7, supply on M8 and M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# The corner holds the top's own cells at about a tenth of its area, so a low target density
# lets the placer keep rob_retire and the ring next to the partition interfaces
export PLACE_DENSITY = 0.40
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(MOOREA_ROB_FLOW)/regions.tcl
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1
export POST_DETAIL_PLACE_TCL = $(MOOREA_ROB_FLOW)/placed_report.tcl

# Every switching port gets a buffer of its own, which the repairs keep. Synthesis buffers
# only the ports that meet its logic, not those that feed a partition pin straight through.
export DONT_BUFFER_PORTS = 0

# Seeds of the placer and the router
export PNR_SEED = 1
export OR_SEED = 1

# Corners
# Repair after the tree times setup at SS and hold at FF in one session, each corner with the
# partition's own view of it.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_LIB_SLOW) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_LIB_FAST) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

# Clock tree
# Port budgets count from the registers' mean clock arrival, so the SDC is read again once
# the tree stands, and repair runs after that in POST_CTS_TCL.
export MOOREA_ROB_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(MOOREA_ROB_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 25
# The schedule of the partition clocks takes setup from the paths into the partitions at SS,
# and the sign-off floor is 15 ps, so repair aims 20 ps above every setup check.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 10

# Routing
export FASTROUTE_TCL = $(MOOREA_ROB_FLOW)/fastroute.tcl
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_FINAL_REPORT_TCL = $(MOOREA_ROB_FLOW)/final_pre.tcl

# Final GDS
# The partition's GDS is merged in, so only the SRAMs, which ship none, may stay empty.
export ADDITIONAL_GDS = $(BANK_GDS)
