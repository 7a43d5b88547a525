# ------------------------------------------------------------------
# dimity_asrc_func.sdc
# Functional mode constraints
# ------------------------------------------------------------------

# ==================================================================
# Speed grades
# ==================================================================

# One layout is sold at two clock rates. GRADE (137.5 or 156.25, in
# MHz) chooses the periods, and every bound below is derived from
# them. clk_link is 300 ppm fast, the fastest that the PHY recovers.
set grade_periods {
    137.5  {clk_bb 7.2727 clk_link 7.2705 clk_ring 40.0}
    156.25 {clk_bb 6.4    clk_link 6.398  clk_ring 40.0}
}
if {![info exists ::env(GRADE)] || ![dict exists $grade_periods $::env(GRADE)]} {
    error "GRADE must be one of [dict keys $grade_periods]"
}
set periods     [dict get $grade_periods $::env(GRADE)]
set bb_period   [dict get $periods clk_bb]
set link_period [dict get $periods clk_link]
set ring_period [dict get $periods clk_ring]

# ==================================================================
# Clocks
# ==================================================================

create_clock -name clk_bb   -period $bb_period   [get_ports clk_bb]
create_clock -name clk_link -period $link_period [get_ports clk_link]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# A third of the memories' clock-pin range at the slow corner
set_max_transition -clock_path 0.20 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ==================================================================
# Mode
# ==================================================================

# Functional mode: every scan flop takes its D input, and the
# reset synchronizers are in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ==================================================================
# Port environment
# ==================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# ==================================================================
# Link interface (clk_link)
# ==================================================================

set link_inputs [get_ports {link_lane0_data[*] link_lane1_data[*] link_valid link_marker}]
set link_edge   [at_mean_arrival clk_link]
set_input_delay {*}$link_edge -max 2.9 $link_inputs
set_input_delay {*}$link_edge -min 0.0 $link_inputs

# ==================================================================
# DAC interface (clk_bb)
# ==================================================================

set dac_outputs [get_ports {dac_i_data[*] dac_i_valid dac_q_data[*] dac_q_valid}]
set bb_edge     [at_mean_arrival clk_bb]
set_output_delay {*}$bb_edge -max 3.3 $dac_outputs
set_output_delay {*}$bb_edge -min 0.0 $dac_outputs

# ==================================================================
# Register ring (clk_ring)
# ==================================================================

set ring_inputs  [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set ring_edge    [at_mean_arrival clk_ring]
set_input_delay  {*}$ring_edge -max 20.0 $ring_inputs
set_input_delay  {*}$ring_edge -min 0.0  $ring_inputs
set_output_delay {*}$ring_edge -max 20.0 $ring_outputs
set_output_delay {*}$ring_edge -min 0.0  $ring_outputs

# ==================================================================
# Resets
# ==================================================================

# Each reset port is asynchronous to all three clocks and reaches
# only two-stage synchronizers, so its path is bounded to one period
# of the fastest capturing clock and removal is left to them
set reset_bound [expr {min($bb_period, $link_period, $ring_period)}]
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports {rst_bb_n rst_link_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_bb_n rst_link_n rst_ring_n}]

# ==================================================================
# Scan ports
# ==================================================================

# Chain k runs from scan_in[k] to scan_out[k]: six chains on clk_bb,
# then one on clk_link and one on clk_ring. In this mode the chains'
# SCD pins take nothing. The clk_bb and clk_link ports take the link
# inputs' budget, and the clk_ring ports 40% of that clock's period.
set bb_scan_in    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set bb_scan_out   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay  {*}$bb_edge -max 2.9 $bb_scan_in
set_input_delay  {*}$bb_edge -min 0.0 $bb_scan_in
set_output_delay {*}$bb_edge -max 2.9 $bb_scan_out
set_output_delay {*}$bb_edge -min 0.0 $bb_scan_out

set_input_delay  {*}$link_edge -max 2.9 [get_ports {scan_in[6]}]
set_input_delay  {*}$link_edge -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$link_edge -max 2.9 [get_ports {scan_out[6]}]
set_output_delay {*}$link_edge -min 0.0 [get_ports {scan_out[6]}]

set_input_delay  {*}$ring_edge -max 16.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_edge -min 0.0  [get_ports {scan_in[7]}]
set_output_delay {*}$ring_edge -max 16.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_edge -min 0.0  [get_ports {scan_out[7]}]

# ==================================================================
# Crossings
# ==================================================================

# Data cross between clk_bb and each of the other two clocks, never
# between clk_link and clk_ring. Every crossing goes through a
# two-stage synchronizer, a Gray-coded pointer or a handshake word
# that is held until acknowledged. Each is bounded to the shorter
# period of its two clocks, so at most one change is in flight, and
# its hold check is dropped because the capture is asynchronous.
set link_bound [expr {min($link_period, $bb_period)}]
set ring_bound [expr {min($ring_period, $bb_period)}]
set_max_delay -ignore_clock_latency $link_bound -from [get_clocks clk_link] -to [get_clocks clk_bb]
set_false_path -hold                            -from [get_clocks clk_link] -to [get_clocks clk_bb]
set_max_delay -ignore_clock_latency $link_bound -from [get_clocks clk_bb]   -to [get_clocks clk_link]
set_false_path -hold                            -from [get_clocks clk_bb]   -to [get_clocks clk_link]
set_max_delay -ignore_clock_latency $ring_bound -from [get_clocks clk_ring] -to [get_clocks clk_bb]
set_false_path -hold                            -from [get_clocks clk_ring] -to [get_clocks clk_bb]
set_max_delay -ignore_clock_latency $ring_bound -from [get_clocks clk_bb]   -to [get_clocks clk_ring]
set_false_path -hold                            -from [get_clocks clk_bb]   -to [get_clocks clk_ring]
