source flow/settings.tcl

read_db $result_dir/5_detail_place.odb
load_timing
load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
stage_hooks clock_tree

# the keep-outs stay clear of logic until the hold repair
set_keep_outs hard

# the DC gates are barred in synthesis too, and the tree builder would otherwise upsize into them
set_dont_use {ICGx*DC_*}

# clock wires are estimated on M5, not at the platform's mean of all layers
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $clock_root_buffer]

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc box_center {box} {
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a trunk buffer at a point, driven from a net, with an output net of its own
proc trunk_buffer {name input location} {
  global block trunk_master dbu
  set inst [odb::dbInst_create $block $trunk_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  lassign $location x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $output
}

# points along a path of straight legs, step apart at most, from its start up to its end
proc points_along {corners step} {
  set length 0.0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set count [expr {int(ceil($length / $step))}]
  set points {}
  for {set index 0} {$index < $count} {incr index} {
    set rest [expr {$length * $index / $count}]
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
      set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
      if {$rest <= $leg + 1e-6} {
        set share [expr {$leg > 0 ? $rest / $leg : 0.0}]
        lappend points [list [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}] \
          [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]]
        break
      }
      set rest [expr {$rest - $leg}]
    }
  }
  return [list $length $points]
}

# landmarks: the clock pin, the channel between the west macro stacks, the middle of the spine
set clock_net [$block findNet core_clk]
lassign [box_center [[$block findBTerm core_clk] getBBox]] port_x port_y
lassign [box_center [lindex [[$block findRegion spine] getBoundaries] 0]] middle_x middle_y
set west_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
  set box [$inst getBBox]
  lappend west_edges [microns [$box xMin]] [microns [$box xMax]]
}
set west_edges [lsort -real $west_edges]
set channel_x [expr {([lindex $west_edges 1] + [lindex $west_edges 2]) / 2}]

# A wrapper gate drives one macro clock pin and nothing else. Placed where the placer left it, up
# to 40 um away, it needed a buffer of its own, and the macros were the latest sinks of the tree.
# Each such gate moves next to its pin, just outside the macro's halo. A one-drive gate could not
# drive the pin's 25 fF itself, so a buffer of 26 ps followed its 43 ps, and the write clocks of the
# factor and solve macros were the latest sinks at SS, 61 ps after the earliest lane registers. The
# strongest gate of the same flavor drives the pin alone.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set loads [lsearch -all -inline -not [[[$inst findITerm GCLK] getNet] getITerms] [$inst findITerm GCLK]]
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} continue
  lassign [box_center [[lindex $loads 0] getBBox]] pin_x pin_y
  set macro [[[lindex $loads 0] getInst] getBBox]
  set side [expr {abs($pin_x - [microns [$macro xMin]]) < abs($pin_x - [microns [$macro xMax]]) ? -1 : 1}]
  set gate_x [expr {$pin_x + $side * ($macro_halo + 1.0)}]
  $inst setLocation [expr {round($gate_x * $dbu)}] [expr {round($pin_y * $dbu)}]
  set strong [[ord::get_db] findMaster [regsub {^ICGx[0-9]+} [[$inst getMaster] getName] ICGx5]]
  if {$strong eq "NULL"} { error "no five-drive clock gate for [$inst getName]" }
  $inst swapMaster $strong
}

# halves of a list of {x y item}, split across its longer side, down to count parts
proc bisect {items count} {
  if {$count < 2 || [llength $items] < 2} { return [list $items] }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [bisect [lrange $sorted 0 [expr {$half - 1}]] [expr {$count / 2}]] [bisect [lrange $sorted $half end] [expr {$count / 2}]]
}

# A lane gate clocks some 5,000 registers spread over its tile and beyond, and its tree ended in
# 50 to 80 um wires that cost 40 to 50 ps a level at SS. A gate with more than gate_share registers
# is copied, with the same enable and test pins, once for each part of its registers split by place,
# and each copy stands at the centre of its part.
set gate_share 1500
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [$inst findITerm GCLK]
  set loads [lsearch -all -inline -not [[$gated getNet] getITerms] $gated]
  if {[llength $loads] <= $gate_share} continue
  set count [expr {1 << int(ceil(log([llength $loads] / double($gate_share)) / log(2)))}]
  set items [lmap iterm $loads { concat [box_center [[$iterm getInst] getBBox]] [list $iterm] }]
  set part 0
  foreach group [bisect $items $count] {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
    if {$part == 0} {
      set copy $inst
    } else {
      set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_part_$part]
      if {[$inst getGroup] ne "NULL"} { [$inst getGroup] addInst $copy }
      foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet] }
      set output [odb::dbNet_create $block [$inst getName]_part_${part}_clock]
      $output setSigType CLOCK
      [$copy findITerm GCLK] connect $output
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $output
      }
    }
    $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $copy setPlacementStatus PLACED
    incr part
  }
  puts "[$inst getName]: [llength $loads] registers over $count copies"
}
set clock_loads [$clock_net getITerms]

# Trunk north along the west channel, then east along the spine. At SS a BUFx12f drives 150 um
# of upper metal in about 17 ps with a 40 ps edge, where a BUFx24 takes twice as long. The last
# buffer drives the wire to the middle of the spine, where the leaf trees start. A buffer at the
# end of that wire cost one more stage, 18 ps at every sink.
set trunk_step 150.0
set trunk_start [list $port_x [expr {$port_y + 1.0}]]
lassign [points_along [list $trunk_start [list $channel_x [lindex $trunk_start 1]] [list $channel_x $middle_y] [list $middle_x $middle_y]] $trunk_step] trunk_length trunk_points
set net $clock_net
set trunk_nets {}
set index 0
foreach point $trunk_points {
  set net [trunk_buffer clock_trunk_$index $net $point]
  lappend trunk_nets $net
  incr index
}
foreach iterm $clock_loads {
  $iterm disconnect
  $iterm connect $net
}
puts [format "trunk %.1f um from (%.1f, %.1f) to (%.1f, %.1f), %d buffers" $trunk_length $port_x $port_y $middle_x $middle_y [llength $trunk_points]]
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}

# Only the spacing is doubled on the trunk, since the kit has no via as wide as a double-width wire.
create_ndr -name clock_trunk -spacing {M5:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Clock and repair buffers join no fence, so the legalizer pushes those of a fenced unit out of it,
# which left a leaf of the 2 x 2 SVD 45 um from its registers with a 190 ps edge. A new cell joins
# the group of the cells that its output drives, and a leaf moves to the centre of its loads. A
# macro belongs to no group, so a buffer that drives only a macro pin joins the group of its own
# driver; left out, the buffer behind a beam macro's gate stood 36 um away, outside the SVD's fence
# that covers the macro.
proc join_groups {known} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $known [$inst getName]] || [$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    set output ""
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output [$iterm getNet] } elseif {[$iterm isInputSignal]} { set input [$iterm getNet] }
    }
    if {$output eq "" || $output eq "NULL"} continue
    set groups {}
    set loads 0
    set sum_x 0.0
    set sum_y 0.0
    foreach load [$output getITerms] {
      if {[$load isOutputSignal]} continue
      incr loads
      lassign [box_center [$load getBBox]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      if {[[[$load getInst] getMaster] isBlock]} continue
      set group [[$load getInst] getGroup]
      dict lappend groups [expr {$group eq "NULL" ? "" : [$group getName]}] $group
    }
    if {![dict size $groups] && $input ne "" && $input ne "NULL"} {
      foreach driver [$input getITerms] {
        if {![$driver isOutputSignal]} continue
        set group [[$driver getInst] getGroup]
        dict lappend groups [expr {$group eq "NULL" ? "" : [$group getName]}] $group
      }
    }
    if {[dict size $groups] != 1 || [lindex [dict keys $groups] 0] eq ""} continue
    [lindex [dict values $groups] 0 0] addInst $inst
    if {[$output getSigType] eq "CLOCK" || [string match clknet* [$output getName]]} {
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      $inst setLocation [expr {round($sum_x / $loads * $dbu)}] [expr {round($sum_y / $loads * $dbu)}]
    }
  }
}
set known {}
foreach inst [$block getInsts] { dict set known [$inst getName] 1 }

# Leaf trees below the trunk. The builder balances the gated branches against the rest, and the
# macros hang behind their own wrapper gates, so no separate macro tree forms. Larger leaf clusters
# with a 40 ps edge at SS take one level off the lane trees.
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew -apply_ndr none \
  -sink_clustering_size 48 -max_slew 40
join_groups $known
detailed_placement
set_propagated_clock [all_clocks]
report_cts -out_file $report_dir/cts.txt

# port budgets follow the tree from here on
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer

# The macros' inputs need 50 ps of hold from a view that is typical only. Their clock pins take
# 15 ps more hold uncertainty than the clock, for the repairs of the layout alone.
set macro_clock_pins [get_pins -quiet {u_*.u_macro/clk u_*.u_macro/rclk u_*.u_macro/wclk}]
set_clock_uncertainty -hold 25 $macro_clock_pins

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
set_keep_outs soft
repair_timing -hold -hold_margin $hold_margin
join_groups $known
detailed_placement
check_placement -verbose

estimate_parasitics -placement

# latency of every sink by gate, late at SS as sign-off measures it
set gate_of {}
set queue [list [list $clock_net root]]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net gate
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      lappend queue [list [[$inst findITerm Y] getNet] $gate]
    } elseif {[string match ICG* $master]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend queue [list [[$inst findITerm GCLK] getNet] [$inst getName]]
      }
    } else {
      dict lappend gate_of $gate "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set latency [open $report_dir/clock_latency.txt w]
puts $latency [format "%-44s %7s %9s %9s" gate sinks min_ps max_ps]
set all {}
dict for {gate pins} $gate_of {
  set times [lsort -real [lmap pin $pins { get_property [get_pins $pin] arrival_max_rise }]]
  lappend all {*}$times
  puts $latency [format "%-44s %7d %9.1f %9.1f" $gate [llength $times] [lindex $times 0] [lindex $times end]]
}
set all [lsort -real $all]
puts $latency [format "\nSS late latency %.1f to %.1f ps, skew %.1f ps over %d sinks" [lindex $all 0] [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}] [llength $all]]
close $latency
report_clock_latency -corner SS >> $report_dir/clock_latency.txt
report_clock_latency -corner FF >> $report_dir/clock_latency.txt
report_clock_skew > $report_dir/clock_skew.txt

report_wns -max > $report_dir/clock_timing.txt
report_tns -max >> $report_dir/clock_timing.txt
report_wns -min >> $report_dir/clock_timing.txt
report_tns -min >> $report_dir/clock_timing.txt
report_checks -corner SS -path_delay max -group_path_count 5 -fields {slew cap fanout} > $report_dir/clock_paths.txt
report_checks -corner FF -path_delay min -group_path_count 5 > $report_dir/clock_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/clock_limits.txt
report_design_area

write_db $result_dir/6_clock_tree.odb
