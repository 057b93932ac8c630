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
# ICGx1_ASAP7_75t_R. SLVT is left out, since the delay script closes
# synthesis without it.
export ASAP7_USE_VT   = LVT RVT
export ADDER_MAP_FILE =

# The platform assigns this list after the design config is read, so it is
# overridden here. DFFHQx4 has no scan twin, and SDF cells stay out of
# synthesis (flow/synth/synth.tcl) but may be resized once the scan step has
# placed them.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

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
