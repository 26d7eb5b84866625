source flow/settings.tcl

read_db $result_dir/6_clock_tree.odb
load_timing
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
stage_hooks global_route
set_keep_outs hard

# Capacity held back for the detailed router. With 0.5 on M2, 0.3 on M3 and 0.2 above, 837 tracks
# overflowed, all on the horizontal layers M2, M4 and M6 at the mouth of the west channel and at the
# middle of the spine, while M5 and M7 stayed under a third used. M4 and M6 give up their hold, and
# M2 keeps less of its own, which leaves a few tracks at the pin edge of one factor macro.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.00
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.00
set_global_routing_layer_adjustment M7 0.20

global_route -congestion_iterations 100 -congestion_report_file $report_dir/congestion.rpt -verbose

# hold and setup on routed wires, with the routes kept up to date
estimate_parasitics -global_routing
set macro_clock_pins [get_pins -quiet {u_*.u_macro/clk u_*.u_macro/rclk u_*.u_macro/wclk}]
set_clock_uncertainty -hold 25 $macro_clock_pins
global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
set_keep_outs soft
check_placement -verbose

estimate_parasitics -global_routing
report_wns -max > $report_dir/route_timing.txt
report_tns -max >> $report_dir/route_timing.txt
report_wns -min >> $report_dir/route_timing.txt
report_tns -min >> $report_dir/route_timing.txt
report_checks -corner SS -path_delay max -group_path_count 5 -fields {slew cap fanout} > $report_dir/route_paths.txt
report_checks -corner FF -path_delay min -group_path_count 5 > $report_dir/route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_limits.txt
report_clock_latency -corner SS > $report_dir/route_clock.txt
report_clock_latency -corner FF >> $report_dir/route_clock.txt
report_design_area

write_db $result_dir/7_global_route.odb
