# ============================================================================
# msp_func.sdc         Functional mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 943   [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan shift is timed in its own mode, so the scan enable is held low here.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The fakeram macros have a typical view only, so they carry twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x*]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set core_outside [at_mean_arrival clk]
set apb_outside  [at_mean_arrival apb_pclk]

# ----------------------------------------------------------------------------
# clk: west, received vectors
# ----------------------------------------------------------------------------

set west_inputs [get_ports {rx_valid rx_data[*] rx_block[*]}]
set_input_delay  {*}$core_outside -max 400 $west_inputs
set_input_delay  {*}$core_outside -min 0   $west_inputs
set_output_delay {*}$core_outside -max 400 [get_ports rx_ready]
set_output_delay {*}$core_outside -min 0   [get_ports rx_ready]

# ----------------------------------------------------------------------------
# clk: north, channel estimates
# ----------------------------------------------------------------------------

set north_inputs [get_ports {ce_valid ce_data[*] ce_block[*] ce_row[*]}]
set_input_delay  {*}$core_outside -max 330 $north_inputs
set_input_delay  {*}$core_outside -min 0   $north_inputs
set_output_delay {*}$core_outside -max 330 [get_ports ce_ready]
set_output_delay {*}$core_outside -min 0   [get_ports ce_ready]

# ----------------------------------------------------------------------------
# clk: east, decisions
# ----------------------------------------------------------------------------

set east_outputs [get_ports {det_valid det_label[*] det_value[*]}]
set_output_delay {*}$core_outside -max 450 $east_outputs
set_output_delay {*}$core_outside -min 0   $east_outputs

# ----------------------------------------------------------------------------
# clk: south, precoder feedback
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_outside -max 500 [get_ports pf_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports pf_ready]

set feedback_outputs [get_ports {pf_valid pf_data[*]}]
set_output_delay {*}$core_outside -max 500 $feedback_outputs
set_output_delay {*}$core_outside -min 0   $feedback_outputs

# ----------------------------------------------------------------------------
# clk: scan chains 0 to 7
# ----------------------------------------------------------------------------

set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_outside -max 400 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0   $core_scan_inputs
set_output_delay {*}$core_outside -max 450 $core_scan_outputs
set_output_delay {*}$core_outside -min 0   $core_scan_outputs

# ----------------------------------------------------------------------------
# clk: core reset
# ----------------------------------------------------------------------------

# rst_n is asynchronous and feeds only the first stage of its reset synchronizer.
# It is bounded to one core period and has no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# apb_pclk: APB3 slave
# ----------------------------------------------------------------------------

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay  {*}$apb_outside -max 4000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs

set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# apb_presetn is asynchronous and feeds only the first stage of its reset synchronizer.
# It is bounded to one core period and has no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# ----------------------------------------------------------------------------
# apb_pclk: scan chain 8
# ----------------------------------------------------------------------------

set_input_delay  {*}$apb_outside -max 400 [get_ports {scan_in[8]}]
set_input_delay  {*}$apb_outside -min 0   [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max 450 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0   [get_ports {scan_out[8]}]

# ----------------------------------------------------------------------------
# Crossings between clk and apb_pclk
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Every path from apb_pclk to clk is the request into
# its two-flop synchronizer or the held address, data and direction that the
# synchronized request qualifies. Each is bounded to one core period, without hold.
set_max_delay 943 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

# Every path from clk to apb_pclk is the acknowledge, the refusal or the core reset
# into a two-flop synchronizer, or the read hold register that the acknowledge
# qualifies. Each is bounded to one core period, without hold.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
