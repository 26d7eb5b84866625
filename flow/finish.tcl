source flow/settings.tcl

read_db $result_dir/9_eco.odb
load_timing
set ::clock_tree_built 1
stage_hooks finish

# Plain fill only, since decap cells placed after routing can break spacing to the wires. Each
# threshold flavor fills next to its own cells.
set fillers [concat {*}[lmap flavor {L R SL} { list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor }]]
filler_placement $fillers
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# written before extraction, which drops the router's patches
write_db $result_dir/10_finish.odb
write_def $result_dir/final.def
write_verilog -remove_cells $fillers $result_dir/final.v

# the kit has one set of extraction rules, for both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $result_dir/final.spef
read_spef -corner SS $result_dir/final.spef
read_spef -corner FF $result_dir/final.spef
# the constraints come after the parasitics, for the port budgets' reference register (ECO stage)
load_constraints
set_propagated_clock [all_clocks]

report_wns -max > $report_dir/final_timing.txt
report_tns -max >> $report_dir/final_timing.txt
report_wns -min >> $report_dir/final_timing.txt
report_tns -min >> $report_dir/final_timing.txt
report_checks -corner SS -path_delay max -group_path_count 10 -fields {slew cap fanout} > $report_dir/final_paths.txt
report_checks -corner FF -path_delay min -group_path_count 10 > $report_dir/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_limits.txt
report_clock_latency -corner SS > $report_dir/final_clock.txt
report_clock_latency -corner FF >> $report_dir/final_clock.txt
report_design_area
