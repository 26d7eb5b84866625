source flow/settings.tcl

read_db $result_dir/4_global_place.odb
load_timing
load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
stage_hooks detail_place

# a buffer at every switching port, so that no port meets logic directly
buffer_ports -inputs -outputs

# electrical repair, which also builds the scan_en tree, then setup repair on ideal clocks
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100

# Setup repair takes SLVT from a tenth of the cells to some four tenths, past the quarter that the
# specification allows. Cells with slack go back to slower flavors; barring SLVT from the whole repair
# instead cost 80 ps of WNS.
repair_timing -recover_power 100

# What is still over the SLVT budget goes to the LVT twins, and a last repair without SLVT mends what
# that costs.
limit_slvt
set_dont_use {*_ASAP7_75t_SL}
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
set_keep_outs soft
check_placement -verbose

# setup binds at the slow corner, hold at the fast one
estimate_parasitics -placement
report_wns -max > $report_dir/place_timing.txt
report_tns -max >> $report_dir/place_timing.txt
report_wns -min >> $report_dir/place_timing.txt
report_tns -min >> $report_dir/place_timing.txt
report_checks -corner SS -path_delay max -group_path_count 5 -fields {slew cap fanout} > $report_dir/place_paths.txt
report_checks -corner FF -path_delay min -group_path_count 5 > $report_dir/place_hold.txt
report_design_area

# failing ends by unit
report_checks -corner SS -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -format end > $report_dir/place_failing.txt
set failing [open $report_dir/place_failing.txt]
set by_unit {}
set worst {}
while {[gets $failing line] >= 0} {
  if {![regexp {^(\S+)\s.*\s(-[\d.]+)\s+\(VIOLATED\)} $line -> endpoint slack]} continue
  set parts [split [string map {\\ {}} $endpoint] .]
  set unit [expr {[llength $parts] > 1 ? [join [lrange $parts 0 end-1] .] : "(ports and top)"}]
  regsub {^lanes\[\d+\]} $unit {lanes[*]} unit
  dict incr by_unit $unit
  if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} { dict set worst $unit $slack }
}
close $failing
set summary [open $report_dir/place_units.txt w]
puts $summary [format "%-32s %8s %10s" unit failing worst_ps]
foreach entry [lsort -real -index 1 [lmap unit [dict keys $by_unit] { list $unit [dict get $worst $unit] }]] {
  lassign $entry unit slack
  puts $summary [format "%-32s %8d %10.1f" $unit [dict get $by_unit $unit] $slack]
}
close $summary

# threshold flavors of the placed cells, taps aside
set flavors {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match TAPCELL* $name] || ![regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavor]} continue
  dict incr flavors $flavor
}
set total [tcl::mathop::+ {*}[dict values $flavors]]
set census [open $report_dir/place_flavors.txt w]
dict for {flavor count} $flavors {
  puts $census [format "%-4s %8d %6.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
close $census

# density of each region after placement
source $result_dir/regions.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set density [open $report_dir/place_regions.txt w]
puts $density [format "%-12s %10s %10s %8s" region cells_um2 free_um2 density]
set placed {}
foreach inst [$block getInsts] {
  set bounds [$inst getBBox]
  set master [$inst getMaster]
  lappend placed [list [expr {([$bounds xMin] + [$bounds xMax]) / 2.0 / $dbu}] [expr {([$bounds yMin] + [$bounds yMax]) / 2.0 / $dbu}] \
    [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}] [$master isBlock] $bounds]
}
foreach region [lsort [dict keys $region_box]] {
  lassign [dict get $region_box $region] x1 y1 x2 y2
  set cells 0.0
  set free [expr {($x2 - $x1) * ($y2 - $y1)}]
  foreach entry $placed {
    lassign $entry x y area macro bounds
    if {$macro} {
      set overlap_x [expr {min($x2, [$bounds xMax] / double($dbu)) - max($x1, [$bounds xMin] / double($dbu))}]
      set overlap_y [expr {min($y2, [$bounds yMax] / double($dbu)) - max($y1, [$bounds yMin] / double($dbu))}]
      if {$overlap_x > 0 && $overlap_y > 0} { set free [expr {$free - $overlap_x * $overlap_y}] }
    } elseif {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      set cells [expr {$cells + $area}]
    }
  }
  puts $density [format "%-12s %10.1f %10.1f %7.1f%%" $region $cells $free [expr {100 * $cells / $free}]]
}
close $density

write_db $result_dir/5_detail_place.odb
write_def $result_dir/placed.def
