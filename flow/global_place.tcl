source flow/settings.tcl

read_db $result_dir/3_scan_swap.odb
load_timing
load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
stage_hooks global_place
set_keep_outs hard

global_placement -timing_driven -density $place_density

# scan chains by location: equal shares of the flops in vertical strips from west to east, each chain
# running up the west half of its strip and back down the east half, so both ends lie on the south edge
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
set first 0
set report [open $report_dir/scan_chains.txt w]
puts $report [format "%-6s %8s  %s" chain flops "first and last"]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set up [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
  set order [lmap entry [concat $up $down] { lindex $entry 2 }]

  set previous [$block findNet "scan_in\[$chain\]"]
  if {$previous eq "NULL"} { error "no net on scan_in\[$chain\]" }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan_out]
      [$inst findITerm QN] connect $previous
    }
  }

  # the port loses its tie and takes a buffer from the last flop
  set port_net [$block findNet "scan_out\[$chain\]"]
  if {$port_net eq "NULL"} { error "no net on scan_out\[$chain\]" }
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { $iterm disconnect }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  set box [[lindex $order end] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED

  puts $report [format "%-6d %8d  %s %s" $chain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
  set first [expr {$last + 1}]
}
close $report

# ties and buffers that drove the old scan outputs are left without loads
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

write_db $result_dir/4_global_place.odb
