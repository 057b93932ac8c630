# ============================================================================
# config.mk            ORFS design settings for msp
# ============================================================================

FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
export MSP_FLOW_DIR := $(FLOW_DIR)

export DESIGN_NAME     = msp_top
export DESIGN_NICKNAME = msp
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# synth.mk finds the sources from MSP_ROOT, which must be fixed before the
# platform's own makefiles are read.
MSP_ROOT       := $(PROJECT_DIR)
SYNTH_SETTINGS ?= $(FLOW_DIR)/synth.mk
include $(SYNTH_SETTINGS)

export MSP_FUNC_SDC ?= $(PROJECT_DIR)/constraints/msp_func.sdc
export SDC_FILE      = $(MSP_FUNC_SDC)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The fakeram views are typical only, so the same file serves both corners.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan and power grid
# ----------------------------------------------------------------------------

# The Makefile runs flow/floorplan.py ahead of the floorplan step.
export FLOORPLAN_DEF         = $(RESULTS_DIR)/2_0_floorplan.def
export POST_FLOORPLAN_TCL    = $(FLOW_DIR)/floorplan.tcl
export PDN_TCL               = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL          = $(FLOW_DIR)/supply.tcl
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/rc.tcl

export SCAN_SWAP_TCL   ?= $(FLOW_DIR)/scan/swap.tcl
export SCAN_STITCH_TCL ?= $(FLOW_DIR)/scan/stitch.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Timing-driven placement repaired the design at high overflow and took 46
# minutes at this size. Timing is repaired after placement and after the
# tree instead.
export PLACE_DENSITY          = 0.50
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/place_repair.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Port budgets are measured from the built tree, so timing is repaired once
# the SDC has been read again with the tree in place.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts.tcl

# Hold is repaired 15 ps past zero, because flat sign-off timing has read a
# few picoseconds worse than the flow at the fast corner.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/hold_cells.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_ports.tcl

# The stock repair after global routing stays off: its hold pass stalled at
# -13 ps on u_regs/read_hold_q, adding a buffer an iteration with no gain,
# with timing not set up as sign-off's (run r12). The repair of flow/eco.tcl
# runs there instead, from grt_ports.tcl (the POST hook), with timing set up
# as sign-off sets it (run r24; MSP_GRT_ECO = 0 leaves it out).
export SKIP_INCREMENTAL_REPAIR = 1

# The detailed router left one violation from its eighth pass on and ran 20
# passes in 2.5 hours on 12 threads (run r14), so it stops there.
export DETAILED_ROUTE_END_ITERATION = 20

# The last violations are repaired on the routed wires, with timing set up
# as sign-off sets it, and the changed nets are routed again (runs r17, r21).
# That is a stage of its own (flow/route_eco.tcl, run by make route), since a
# second detailed route in the router's own session crashed (r21).
