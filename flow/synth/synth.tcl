# ============================================================================
# synth.tcl            Yosys synthesis with register clock gates
# ============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Coarse synthesis, units kept
# ----------------------------------------------------------------------------

set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]

synth -run :fine {*}$synth_args
convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
synth -flatten -run coarse:fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
opt -purge

# ----------------------------------------------------------------------------
# Register clock gates
# ----------------------------------------------------------------------------

# Flops whose synchronous reset outranks their enable stay ungated, so the reset
# always sees a clock edge. SE is tied low here and joined to scan_en by the
# scan step.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4
opt_clean

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
    techmap -map $::env(LATCH_MAP_FILE)
}

# Flops take the names of their RTL registers, which the equivalence and
# crossing reports print. Tcl's own rename hides the Yosys command.
splitnets
yosys rename -wire -move-to-cell t:\$_*DFF*
dfflibmap {*}$lib_args {*}$lib_dont_use_args -dont_use SDF*
opt
setundef -zero

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------

abc {*}$abc_args
splitnets
opt_clean -purge

hilomap -singleton \
    -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
    -locell {*}$::env(TIELO_CELL_AND_PORT)
if { $::env(SYNTH_INSBUF) } {
    insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
}

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
