source flow/settings.tcl

read_db $result_dir/7_global_route.odb
load_timing
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
stage_hooks detail_route

detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

# the kit's LEF has no antenna rules, so this records that none are broken
check_antennas -report_file $report_dir/antenna.txt
check_placement -verbose

write_db $result_dir/8_detail_route.odb
write_def $result_dir/routed.def

# parasitics for the repair that follows, after the database is written, since extraction drops the router's patches
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $result_dir/routed.spef
