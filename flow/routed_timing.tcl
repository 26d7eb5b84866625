source flow/settings.tcl

# one sign-off mode a session, on the parasitics that the finishing stage extracted
set mode $::env(TIMING_MODE)
set mode_sdc constraints/$mode.sdc
read_db $result_dir/10_finish.odb
load_timing
read_spef -corner SS $result_dir/final.spef
read_spef -corner FF $result_dir/final.spef
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
stage_hooks routed_timing

# The mode constraints are read as sign-off reads them, case analysis included. In shift they hold SE
# of every clock gate at 1, and OpenSTA passes no rising edge through an ASAP7 clock gate held so. The
# flow's timer times the registers behind it, and to keep that so, every register data pin without a
# check is counted, and the check of this report fails on more than a few. Pins held constant by case
# analysis (scan enables, registers that a test mode holds in reset) need no check.
proc unconstrained {pins side} {
  set count 0
  foreach pin $pins {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e20} { incr count }
  }
  return $count
}

set registers {}
set macro_pins {}
foreach pin [all_registers -data_pins] {
  if {[get_property [get_property $pin instance] ref_name] in $macro_masters} {
    lappend macro_pins $pin
  } else {
    lappend registers $pin
  }
}
set outputs [lmap port [all_outputs] { sta::get_port_pin $port }]

set report [open $report_dir/routed_timing_$mode.txt w]
puts $report "mode $mode"
puts $report "constraints $mode_sdc"
foreach {check side corner} {setup max SS hold min FF} {
  set worst [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
  if {$worst eq ""} {
    puts $report "$check $corner worst none"
  } else {
    set endpoint [get_full_name [get_property $worst endpoint]]
    puts $report [format "%s %s worst %.2f ps %s" $check $corner [get_property $worst slack] $endpoint]
  }
  set violating 0
  foreach path [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    if {[get_property $path slack] < 0} { incr violating }
  }
  puts $report "$check $corner violating $violating"
  puts $report "$check unconstrained registers [unconstrained $registers $side] of [llength $registers]"
  puts $report "$check unconstrained macro_pins [unconstrained $macro_pins $side] of [llength $macro_pins]"
  puts $report "$check unconstrained outputs [unconstrained $outputs $side] of [llength $outputs]"
}
puts $report "end"
close $report
