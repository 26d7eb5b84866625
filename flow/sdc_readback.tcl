source flow/settings.tcl
set corner $::env(READBACK_CORNER)
set sdc $::env(READBACK_SDC)
set figures $::env(READBACK_FIGURES)
file mkdir [file dirname $figures]

# final netlist and parasitics, one corner a session as sign-off times them
suppress_message STA 1212
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $corner_libs($corner) {
  if {[string match *_SEQ_* $lib]} { set lib $result_dir/liberty/[file tail $lib] }
  read_liberty $lib
}
read_verilog $result_dir/final.v
link_design $design
read_spef $result_dir/final.spef

# the flow's own constraints measure their budgets on the built tree; the hand-off ones hold numbers
set ::clock_tree_built 1
read_sdc $sdc

report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5

set stream [open $figures w]
puts $stream "sdc\t$sdc"
puts $stream "corner\t$corner"
puts $stream "setup\t[format %.3f [worst_slack -max]]"
puts $stream "hold\t[format %.3f [worst_slack -min]]"
# a port held by case analysis starts no path, whatever slack the timer keeps on it
foreach port [get_ports *] {
  set held [sta::pin_sim_logic_value [[sta::top_instance] find_pin [get_name $port]]]
  puts $stream "port\t[get_full_name $port]\t[get_property $port slack_max]\t[get_property $port slack_min]\t$held"
}
close $stream
puts "wrote $figures"
