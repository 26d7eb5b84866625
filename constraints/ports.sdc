set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*] m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready frame_error m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set test_inputs [get_ports {scan_en scan_in[*] test_mode mbist_mode mbist_start}]
set test_outputs [get_ports {scan_out[*] mbist_done mbist_fail[*]}]
set reset_input [get_ports rst_n]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Stream interfaces. The layout stages add a margin (port_margin, in ps) to the setup budgets: the
# register nearest the mean arrival, which the budgets count from, is picked anew in each session, and
# two picks on one layout stood 8 ps apart in late arrival at SS. Sign-off reads no margin.
if {![info exists ::port_margin]} { set ::port_margin 0 }
set_input_delay {*}$outside -max [expr {0.45 * $core_period + $::port_margin}] $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max [expr {0.40 * $core_period + $::port_margin}] $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# test controller
set_input_delay {*}$outside -max [expr {0.50 * $core_period}] $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max [expr {0.40 * $core_period}] $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

# reset
set_input_delay {*}$outside -max [expr {0.45 * $core_period}] $reset_input
set_input_delay {*}$outside -min 0 $reset_input
