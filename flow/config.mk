# swp_port on ASAP7, OpenROAD-flow-scripts settings by stage

PROJECT_DIR           := $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOW_DIR              := $(PROJECT_DIR)/flow

export PLATFORM        = asap7
export DESIGN_NAME     = swp_port
export DESIGN_NICKNAME = swp_port

# design sources
# A trial build may point SWP_RTL_DIR at a copy of rtl/ with other sizes.
SWP_RTL_DIR           ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES   = $(SWP_RTL_DIR)/swp_pkg.sv \
                         $(filter-out $(SWP_RTL_DIR)/swp_pkg.sv,$(sort $(wildcard $(SWP_RTL_DIR)/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE        = $(PROJECT_DIR)/constraints/flow.sdc
export SWP_CONSTRAINTS = $(PROJECT_DIR)/constraints
export SWP_FLOW_SCRIPTS = $(FLOW_DIR)/scripts

# macros
SWP_MACROS             = fakeram_256x128 fakeram7_2048x39 fakeregfile_64x64
# The table macro's abstract is a run-time copy whose M4 supply stripes stand back from
# the left-edge pins, which the turned macro otherwise leaves without an access point
# (flow/scripts/macro_views.py, made by the project Makefile).
SWP_VIEWS             ?= $(PROJECT_DIR)/build/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(SWP_VIEWS)/fakeram7_2048x39.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(foreach m,$(SWP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# cell flavours and corners
# LVT comes first, so flops and clock buffers are LVT; SLVT is held to its share
# by flow/scripts/vt_share.tcl after each repair.
export ASAP7_USE_VT    = LVT RVT SLVT
export SWP_SLVT_SHARE  = 0.28
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# The stock adder map (FAx1, HAxp5) gives slow carry chains at SS.
export ADDER_MAP_FILE  =
export SYNTH_ARGS      = -noabc
export ABC_AREA        = 0
# The 512-entry descriptor and bank tag arrays are flip-flops by design.
export SYNTH_MEMORY_MAX_BITS = 32768
# Arrays are mapped to flip-flops as the design is read. Left as memories, some
# registers are merged into read ports and some words are widened, and the flops
# then lose the RTL names by which the sign-off pairs them.
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/canonicalize.tcl

# floorplan
# The outline is fixed at RTL freeze (fbc4028): 5:1, with macros and cells filling 52%
# of the core in run e, the first full pass of the frozen RTL.
export DIE_AREA          = 0 0 640.612 131.322
export CORE_AREA         = 2.052 2.160 638.604 129.060
export FOOTPRINT_TCL     = $(FLOW_DIR)/pins.tcl
# Scan flops go in before the core is sized, so that the 52% counts them.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO  = 2 2
# pdngen stops the M5 straps 2.05 to 2.6 um above and below a macro, so rows stop
# 3 um away, or their nearest rail gets no via stack and is fed only from its ends.
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 3
export TAPCELL_TCL       = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL           = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL      = $(FLOW_DIR)/bumps.tcl

# placement
export PLACE_DENSITY      = 0.56
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export POST_RESIZE_TCL   = $(FLOW_DIR)/resize.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl

# clock tree
# Memories join the register tree after it is built (flow/cts.tcl, flow/post_cts.tcl),
# and the constraints are read again there, since the port budgets follow the tree.
export PRE_CTS_TCL        = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL       = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SWP_FLOW_SDC       = $(PROJECT_DIR)/constraints/flow.sdc
export CTS_BUF_LIST       = BUFx12_ASAP7_75t_L
export SWP_CTS_TNS_PERCENT = 20

# timing repair at both corners
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10
export TNS_END_PERCENT    = 100

# routing: signals on M2 to M7, M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Setup and hold are repaired after the tree and, for what is left, by the ECO stage
# on the routed database; repair at global route takes hours at this size.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
# Detailed routing in two steps, each saving a database. The route stage makes the
# router's first pass only: its second and third passes rip up and reroute every net
# as the first does (about two hours each at 12 threads here, and 40 GB). The repair
# passes continue from 5_2_route.odb (make route-repair), where the router takes the
# existing wires as its start and goes straight to the violations.
export DETAILED_ROUTE_END_ITERATION = 0
# Antennas are repaired after global routing; the platform has no diode cell, and a
# repair after detailed routing would route the whole tile again.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export SWP_ECO_TNS_PERCENT = 100

# The stock metric reports take minutes a stage at this size; report-place gives the figures.
export SKIP_REPORT_METRICS = 1

# every stage: wire parasitics, upper layer resistance and the derates
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/parasitics.tcl
# buffers that the flow adds at bare ports, in the flops' and clock buffers' Vt
export SWP_PORT_BUFFER = BUFx2_ASAP7_75t_L
