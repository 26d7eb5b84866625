source flow/settings.tcl

read_db $result_dir/8_detail_route.odb
load_timing
set ::clock_tree_built 1
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef -corner SS $result_dir/routed.spef
read_spef -corner FF $result_dir/routed.spef
# The port budgets count from the register nearest the mean clock arrival, picked when the
# constraints are read. Read before the parasitics, they made the stage time the packer's port paths
# from a register 8 ps earlier than the finishing stage's, which left those paths 8 ps short. They
# are read on the routed parasitics, as the routed timing and sign-off read them.
load_constraints
set_propagated_clock [all_clocks]
stage_hooks eco
set_keep_outs hard
remove_fillers

# Cells and pins as routed, to find afterwards what the repair touched. A change of threshold flavor
# keeps the footprint and pins, so the cell counts as untouched.
proc footprint {inst} {
  list [regsub {_(L|R|SL)$} [[$inst getMaster] getName] {}] [$inst getLocation] [$inst getOrient]
}
set block [ord::get_db_block]
set routed_cells {}
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [footprint $inst]
}
set routed_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set routed_pins [$net getName] [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
}

# the same margins as before routing
set macro_clock_pins [get_pins -quiet {u_*.u_macro/clk u_*.u_macro/rclk u_*.u_macro/wclk}]
set_clock_uncertainty -hold 25 $macro_clock_pins

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0

# the repairs since placement take SLVT freely, so the excess goes back to LVT, and a setup repair
# without SLVT mends what that costs before the hold repair
limit_slvt
set_dont_use {*_ASAP7_75t_SL}
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin

# only new and resized cells move in legalization
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $routed_cells $name]} continue
  if {[lindex [dict get $routed_cells $name] 0] ne [lindex [footprint $inst] 0]} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }

# every net whose cells or pins changed loses its wires and is routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_cells $name] && [dict get $routed_cells $name] eq [footprint $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
  if {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne $pins} { dict set touched $name $net }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets touched"
global_route -end_incremental

# An untouched design keeps its routing, since a plain detailed route of the whole block
# takes as long as the first one.
if {[dict size $touched]} {
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
}
stage_hooks eco_routed
set_keep_outs soft
check_placement -verbose

set eco_report [open $report_dir/eco.txt w]
puts $eco_report "nets routed again: [dict size $touched]"
close $eco_report
report_wns -max >> $report_dir/eco.txt
report_tns -max >> $report_dir/eco.txt
report_wns -min >> $report_dir/eco.txt
report_tns -min >> $report_dir/eco.txt

write_db $result_dir/9_eco.odb
