set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set report_dir $::env(SYNTH_REPORTS)
file mkdir $report_dir

set_thread_count $::env(SYNTH_THREADS)

# libraries, standard cells first for the units and macros last
read_liberty -dont_use $::env(SYNTH_DONT_USE) $::env(SYNTH_LIBS)

# registers pair by name with the source, and every register of the text keeps its polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# unit boundaries stay in the cell names (u_lane_0._12_) so that placement can group them
set_keep_hierarchy -all -across

read_rtl -top $top $::env(SYNTH_FILES)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -goal $::env(SYNTH_GOAL) -tries $::env(SYNTH_TRIES) -stages $::env(SYNTH_STAGES)

write_netlist -flat -paths $netlist
report_estimate -path_count 20 > $report_dir/synth_estimate.txt
report_checks -path_count 10 > $report_dir/synth_paths.txt
report_cell_usage -flat > $report_dir/synth_cells.txt
report_design_area > $report_dir/synth_area.txt
