source flow/settings.tcl
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set work $::env(HANDOFF_WORK)
set name ${design}_${mode}_$corner

# the delay of each of the chip's drivers into the pin of the model, as the chip's timer finds it
suppress_message STA 1212
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $corner_libs($corner) {
  if {[string match *_SEQ_* $lib]} { set lib $result_dir/liberty/[file tail $lib] }
  read_liberty $lib
}
read_lef $result_dir/handoff/$design.lef
read_liberty $work/$name.lib
read_verilog $work/chip_top.v
link_design chip_top
read_sdc $work/${mode}_$corner.sdc

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set data_ports [lmap port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] in $clock_ports} continue
  set port
}]
foreach clock [all_clocks] { set_input_delay 0 -clock $clock $data_ports }

report_worst_slack -max
set stream [open $work/$name.drivers.tsv w]
foreach port [get_ports -filter "direction == input"] {
  set pin [get_pins u_precoder/[get_full_name $port]]
  set figures {}
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    lappend figures [get_property $pin $property]
  }
  puts $stream [join [concat [list [get_full_name $port]] $figures] \t]
}
close $stream
puts "wrote $work/$name.drivers.tsv"
