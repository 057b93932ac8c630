# ============================================================================
# synth.mk             Synthesis settings for the msp flow
# ============================================================================

MSP_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(addprefix $(MSP_ROOT)/,$(shell python3 -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(MSP_ROOT)/design.json))
export SYNTH_SCRIPT       = $(MSP_ROOT)/flow/synth/synth.tcl

# ----------------------------------------------------------------------------
# Library
# ----------------------------------------------------------------------------

export CORNER         = WC
# RVT must stay in the list, because the RTL clock gates instantiate
# ICGx1_ASAP7_75t_R. SLVT is in the list so that its cells are in every
# stage's libraries and database, but it stays on the don't-use list below
# except in the setup repair of flow/eco.tcl, which may swap a cell on a
# failing path to it (r25 missed setup at SS by 42.2 ps with LVT and RVT
# alone). Synthesis and every other repair see LVT and RVT only.
export ASAP7_USE_VT   = LVT RVT SLVT
export ADDER_MAP_FILE =

# The platform assigns this list after the design config is read, so it is
# overridden here. DFFHQx4 has no scan twin, and SDF cells stay out of
# synthesis (flow/synth/synth.tcl) but may be resized once the scan step has
# placed them.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* \
                                 *_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

export SYNTH_ARGS              = -noabc -booth
# ABC_AREA selects the platform's delay-mapping script (map, then sizing).
# It costs about a fifth more cells than the default script but gains over
# 300 ps on the engine adders.
export ABC_AREA                = 1
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
