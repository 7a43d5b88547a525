# ------------------------------------------------------------------
# dimity_asrc_shift.sdc
# Scan shift mode constraints
# ------------------------------------------------------------------

# ==================================================================
# Clocks
# ==================================================================

# The test controller drives one 50 MHz clock into all three ports
set scan_period 20.0
create_clock -name scan_clk -period $scan_period [get_ports {clk_bb clk_link clk_ring}]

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

# Shift mode: every scan flop takes SCD, all regional gates are open,
# and the resets bypass their synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ==================================================================
# Port environment
# ==================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# ==================================================================
# Ports (scan_clk)
# ==================================================================

# The tester drives and samples every data port on the scan clock,
# with 40% of the 20 ns period (8 ns) outside the block each way
set scan_inputs [get_ports {link_lane0_data[*] link_lane1_data[*] link_valid link_marker
                            ring_in_data[*] ring_in_valid scan_in[*]}]
set scan_outputs [get_ports {dac_i_data[*] dac_i_valid dac_q_data[*] dac_q_valid
                             ring_out_data[*] ring_out_valid scan_out[*]}]
set scan_edge [at_mean_arrival scan_clk]
set_input_delay  {*}$scan_edge -max 8.0 $scan_inputs
set_input_delay  {*}$scan_edge -min 0.0 $scan_inputs
set_output_delay {*}$scan_edge -max 8.0 $scan_outputs
set_output_delay {*}$scan_edge -min 0.0 $scan_outputs

# ==================================================================
# Resets
# ==================================================================

# The tester holds the resets inactive through shift. With test_mode
# high they bypass their synchronizers and reach every flop directly,
# so they are bounded as asynchronous inputs to one scan period, and
# removal is not checked at the port.
set_max_delay -ignore_clock_latency $scan_period -from [get_ports {rst_bb_n rst_link_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_bb_n rst_link_n rst_ring_n}]
