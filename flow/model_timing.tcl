source flow/settings.tcl
set corner $::env(MODEL_CORNER)
set kind $::env(MODEL_KIND)
set work $::env(MODEL_WORK)
set mode $::env(MODEL_MODE)
set figures $work/${mode}_${corner}_$kind.tsv

# The chip top with the block as its timing model, or flat. The top's nets are the block's port nets,
# so flat it is the block's final netlist and parasitics under the top's constraints. Annotated
# through the instance instead, the port nets lose their wires. One corner a session.
suppress_message STA 1212
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $corner_libs($corner) {
  if {[string match *_SEQ_* $lib]} { set lib $result_dir/liberty/[file tail $lib] }
  read_liberty $lib
}
if {$kind eq "model"} {
  read_lef $result_dir/handoff/$design.lef
  read_liberty $::env(MODEL_LIBERTY)
  read_verilog $work/chip_top.v
  link_design chip_top
} else {
  read_verilog $result_dir/final.v
  link_design $design
  read_spef $result_dir/final.spef
}
read_sdc $work/${mode}_$corner.sdc

report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5

set stream [open $figures w]
puts $stream "generated\tby flow/model_timing.tcl"
puts $stream "kind\t$kind"
puts $stream "mode\t$mode"
puts $stream "corner\t$corner"
puts $stream "setup\t[format %.3f [worst_slack -max]]"
puts $stream "hold\t[format %.3f [worst_slack -min]]"
foreach port [get_ports *] {
  set held [sta::pin_sim_logic_value [[sta::top_instance] find_pin [get_name $port]]]
  puts $stream "port\t[get_full_name $port]\t[get_property $port slack_max]\t[get_property $port slack_min]\t$held"
}
close $stream
puts "wrote $figures"
