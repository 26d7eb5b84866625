source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
load_timing
read_verilog $result_dir/synth.v
link_design $design
load_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_site [[$db findMaster $tap_cell] getSite]
set site_width [expr {[$core_site getWidth] / double($dbu)}]
set row_height [expr {[$core_site getHeight] / double($dbu)}]

# a cell's master as it will stand after the scan swap, and its area and width there
proc swapped {master} {
  global scan_twin
  if {[regexp {^(DFFHQNx\d)(_ASAP7_75t_\w+)$} [$master getName] -> base flavor]} {
    set master [[ord::get_db] findMaster [dict get $scan_twin $base]$flavor]
  }
  return $master
}
proc area_of {master} {
  set master [swapped $master]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}
proc width_of {master} {
  expr {[[swapped $master] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc snap {value step} {
  expr {round($value / $step) * $step}
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# measured area of the scan netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + [area_of $master]}]
  }
}

# core outline as frozen
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# macros by kind and index, from the numbers in their instance names
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set numbers [regexp -all -inline {\d+} [regsub -all {fake\w+} [string map {\\ {}} [$inst getName]] {}]]
  set keys [dict get $macro_index $master]
  if {[llength $numbers] < [llength $keys]} { error "[$inst getName] holds no index for [join $keys {, }]" }
  set index [dict create bank 0 slice 0 macro 0]
  foreach key $keys number [lrange $numbers end-[expr {[llength $keys] - 1}] end] { dict set index $key $number }
  dict set macro_at $master [dict get $index bank] [dict get $index slice] [dict get $index macro] $inst
}
proc macro {master bank slice number} {
  global macro_at
  if {![dict exists $macro_at $master $bank $slice $number]} { error "no $master for bank $bank, slice $slice, macro $number" }
  dict get $macro_at $master $bank $slice $number
}

# x and y are the lower left corner in core coordinates
proc put_macro {inst x y orientation} {
  global core_margin site_width row_height
  set x [expr {$core_margin + floor($x / $site_width + 1e-6) * $site_width}]
  set y [expr {$core_margin + [snap $y $row_height]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

lassign [size_of [macro fakeram7_128x64 0 0 0]] channel_width channel_height
lassign [size_of [macro fakeregfile_32x46 0 0 0]] factor_width factor_height
lassign [size_of [macro fakeregfile_64x64 0 0 0]] solve_width solve_height
lassign [size_of [macro fakeram_256x64 0 0 0]] beam_width beam_height
set middle [expr {$core_height / 2}]
set gap [expr {$pin_gap / 2}]

# every cell to a region: wrappers follow their macro, lanes their slice, the rest by unit
proc region_by_unit {name} {
  global unit_region lane_pattern
  set name [string map {\\ {}} $name]
  foreach {pattern region} $unit_region {
    if {[string match $pattern $name]} { return $region }
  }
  if {[regexp $lane_pattern $name -> lane]} { return lane_$lane }
  return top
}
set unit_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  dict lappend unit_cells [region_by_unit [$inst getName]] $inst
}
proc cell_area_of {insts} {
  set total 0.0
  foreach inst $insts { set total [expr {$total + [area_of [$inst getMaster]]}] }
  return $total
}

# bands at their least width, four lane tiles in the rest, and the spine sized by its cells
set west_width [snap [expr {2 * $channel_width + $channel_least}] $site_width]
set east_width [expr {2 * $beam_width + $channel_least}]
# the east band above the pin gap holds svd2x2 beside the two northern beam macros, and widens to keep it near the density target
set north_east_cells [expr {[dict exists $unit_cells north_east] ? [cell_area_of [dict get $unit_cells north_east]] : 0.0}]
set east_width [expr {max($east_width, ($north_east_cells / $region_density + 2 * $beam_width * $beam_height) / ($core_height / 2))}]
set east_width [snap $east_width $site_width]
set east_x [expr {$core_width - $east_width}]
set lane_width [expr {$east_x - $west_width}]
set tile_width [snap [expr {$lane_width / 4}] $site_width]
set spine_cells [expr {[dict exists $unit_cells spine] ? [cell_area_of [dict get $unit_cells spine]] : 0.0}]
set spine_height [expr {max($spine_least, $spine_cells / $region_density / $lane_width)}]
set spine_height [snap $spine_height [expr {2 * $row_height}]]
set spine_low [expr {$middle - $spine_height / 2}]
set spine_high [expr {$middle + $spine_height / 2}]

# channel banks: bank 0 on the west edge with pins east, bank 1 with pins west, macros 0 and 1 above the pin gap
foreach bank {0 1} {
  set x [expr {$bank == 0 ? 0 : $west_width - $channel_width}]
  set orientation [expr {$bank == 0 ? "MY" : "R0"}]
  foreach number {0 1 2 3} {
    if {$number < 2} {
      set y [expr {$middle + $gap + $number * ($channel_height + $stack_gap)}]
    } else {
      set y [expr {$middle - $gap - ($number - 1) * $channel_height - ($number - 2) * $stack_gap}]
    }
    put_macro [macro fakeram7_128x64 $bank 0 $number] $x $y $orientation
  }
}

# lane tiles: slices 0 to 3 north, 4 to 7 south, factor macros on the spine edge, solve macro on the outer edge
for {set slice 0} {$slice < 8} {incr slice} {
  set column [expr {$slice % 4}]
  set north [expr {$slice < 4}]
  set tile_x [expr {$west_width + $column * $tile_width}]
  set tile_end [expr {$column == 3 ? $east_x : $tile_x + $tile_width}]
  set factor_y [expr {$north ? $spine_high : $spine_low - $factor_height}]
  set solve_y [expr {$north ? $core_height - $solve_height : 0}]
  put_macro [macro fakeregfile_32x46 0 $slice 0] $tile_x $factor_y [expr {$north ? "MY" : "R180"}]
  put_macro [macro fakeregfile_32x46 1 $slice 0] [expr {$tile_end - $factor_width}] $factor_y [expr {$north ? "R0" : "MX"}]
  put_macro [macro fakeregfile_64x64 0 $slice 0] [expr {$tile_end - $solve_width}] $solve_y [expr {$north ? "R0" : "MX"}]
}

# beam banks: macro 0 of each bank north of the pin gap, macro 1 south, bank 0 with pins east
foreach bank {0 1} {
  set x [expr {$bank == 0 ? $east_x : $core_width - $beam_width}]
  set orientation [expr {$bank == 0 ? "MY" : "R0"}]
  put_macro [macro fakeram_256x64 $bank 0 0] $x [expr {$middle + $gap}] $orientation
  put_macro [macro fakeram_256x64 $bank 0 1] $x [expr {$middle - $gap - $beam_height}] $orientation
}

# rows around the macros, taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# keep the pin edge of each macro free of logic for the hold buffers
foreach inst $macros {
  set box [$inst getBBox]
  set depth [expr {round(($macro_halo + $pin_edge_halo) * $dbu)}]
  if {[$inst getOrient] in {R0 MX}} {
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]
  }
  $blockage setSoft
}

# regions in core coordinates, {x1 y1 x2 y2}; the corner units get boxes sized by their cells,
# next to the stacks or the south pins, and the rest of each corner is left to the lanes
proc corner_height {region width} {
  global unit_cells region_density row_height
  set area [expr {[dict exists $unit_cells $region] ? [cell_area_of [dict get $unit_cells $region]] : 0.0}]
  set height [expr {max(10 * $row_height, $area / $region_density / $width)}]
  expr {ceil($height / $row_height) * $row_height}
}
set west_stack_top [expr {$middle + $gap + 2 * $channel_height + $stack_gap}]
set west_stack_bottom [expr {$middle - $gap - 2 * $channel_height - $stack_gap}]
set east_stack_bottom [expr {$middle - $gap - $beam_height}]
set north_west_top [expr {min($core_height, $west_stack_top + [corner_height north_west $west_width])}]
set south_west_top [expr {min($west_stack_bottom, [corner_height south_west $west_width])}]
set south_east_bottom [expr {max(0, $east_stack_bottom - [corner_height south_east $east_width])}]
set region_box [dict create \
  south_west [list 0 0 $west_width $south_west_top] \
  north_west [list 0 $west_stack_top $west_width $north_west_top] \
  west_band [list 0 $west_stack_bottom $west_width $west_stack_top] \
  spine [list $west_width $spine_low $east_x $spine_high] \
  north_east [list $east_x $middle $core_width $core_height] \
  south_east [list $east_x $south_east_bottom $core_width $east_stack_bottom] \
  east_band [list $east_x $east_stack_bottom $core_width $middle]]
for {set slice 0} {$slice < 8} {incr slice} {
  set column [expr {$slice % 4}]
  set x1 [expr {$west_width + $column * $tile_width}]
  set x2 [expr {$column == 3 ? $east_x : $x1 + $tile_width}]
  if {$slice < 4} {
    dict set region_box tile_$slice [list $x1 $spine_high $x2 $core_height]
  } else {
    dict set region_box tile_$slice [list $x1 0 $x2 $spine_low]
  }
}
set spare_box [dict create \
  north_west [list 0 $north_west_top $west_width $core_height] \
  south_west [list 0 $south_west_top $west_width $west_stack_bottom] \
  south_east [list $east_x 0 $core_width $south_east_bottom]]

proc region_of_point {x y} {
  global region_box core_margin
  dict for {region box} $region_box {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 + $core_margin && $x < $x2 + $core_margin && $y >= $y1 + $core_margin && $y < $y2 + $core_margin} { return $region }
  }
  return top
}

# wrapper logic goes with its macro
set wrapper_region {}
foreach inst $macros {
  set box [$inst getBBox]
  set region [region_of_point [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  dict set wrapper_region [join [lrange [split [string map {\\ {}} [$inst getName]] .] 0 end-1] .] $region
}
set planned {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* [[$inst getMaster] getName]]} continue
  set parts [split [string map {\\ {}} [$inst getName]] .]
  set region ""
  for {set depth 1} {$depth < [llength $parts]} {incr depth} {
    set prefix [join [lrange $parts 0 [expr {$depth - 1}]] .]
    if {[dict exists $wrapper_region $prefix]} {
      set region [dict get $wrapper_region $prefix]
      break
    }
  }
  if {$region eq ""} { set region [region_by_unit [$inst getName]] }
  dict lappend planned $region $inst
}

# lane l serves slices l and l + lanes, and takes the tiles of both
set lanes [llength [lsearch -all -glob [dict keys $planned] lane_*]]
if {$lanes != 4 && $lanes != 8} { error "found $lanes lanes" }
for {set lane 0} {$lane < $lanes} {incr lane} {
  set tiles {}
  for {set slice $lane} {$slice < 8} {incr slice $lanes} { lappend tiles tile_$slice }
  dict set lane_tiles lane_$lane $tiles
}

# A solve macro closes the outer end of its tile, and its pin edge is kept free for hold buffers.
# Its collar is fenced to a strip beyond that keep-out, or the placer takes about half of it into
# the corner behind the last tile's macros, away from the pins. A beam macro's collar is fenced the
# same way into the channel between the banks, or the output stream's pins in the pin gap draw the
# northern collars under their macros, behind bank 1's pin edge. A fence is closed to other cells,
# so the strip is sized by the collar's cells at the regions' density. A strip one flop wide was
# seen to fail legalization after hold repair, with a tap or an upsized flop taking a row, so the
# strip holds at least two of the collar's widest cells side by side.
set strips {}
set in_strip {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ni {fakeregfile_64x64 fakeram_256x64}} continue
  set wrapper [join [lrange [split [string map {\\ {}} [$inst getName]] .] 0 end-1] .]
  set collar {}
  foreach cell [dict get $planned [dict get $wrapper_region $wrapper]] {
    if {[string match "$wrapper.*" [string map {\\ {}} [$cell getName]]]} {
      lappend collar $cell
      dict set in_strip [$cell getName] 1
    }
  }
  set box [$inst getBBox]
  set height [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
  set widest 0.0
  foreach cell $collar { set widest [expr {max($widest, [width_of [$cell getMaster]])}] }
  set width [snap [expr {max([cell_area_of $collar] / $region_density / $height, 2 * $widest) + $site_width}] $site_width]
  set depth [expr {round(($macro_halo + $pin_edge_halo) * $dbu)}]
  if {[$inst getOrient] in {R0 MX}} {
    set x2 [expr {[$box xMin] - $depth}]
    set x1 [expr {$x2 - round($width * $dbu)}]
  } else {
    set x1 [expr {[$box xMax] + $depth}]
    set x2 [expr {$x1 + round($width * $dbu)}]
  }
  dict set strips $wrapper [list [list $x1 [$box yMin] $x2 [$box yMax]] $collar]
  puts [format "%s fenced to %.3f um beside its pin edge, %d cells" $wrapper $width [llength $collar]]
}

# the pieces of a box {x1 y1 x2 y2} that lie outside a cut
proc cut_box {box cut} {
  lassign $box x1 y1 x2 y2
  lassign $cut c1 d1 c2 d2
  if {$c1 >= $x2 || $c2 <= $x1 || $d1 >= $y2 || $d2 <= $y1} { return [list $box] }
  set pieces {}
  if {$c1 > $x1} { lappend pieces [list $x1 $y1 $c1 $y2] }
  if {$c2 < $x2} { lappend pieces [list $c2 $y1 $x2 $y2] }
  set left [expr {max($x1, $c1)}]
  set right [expr {min($x2, $c2)}]
  if {$d1 > $y1} { lappend pieces [list $left $y1 $right $d1] }
  if {$d2 < $y2} { lappend pieces [list $left $d2 $right $y2] }
  return $pieces
}

# fences for the units whose place the data flow fixes; the rest follow their macros and pins. A
# collar's strip is cut out of the unit's fence around it (the northern beam strips lie in the
# north-east fence), since a cell in two fences' area stands in one that it is not a member of.
dict for {region insts} $planned {
  if {$region eq "top"} continue
  set fenced 0
  foreach pattern $fenced_regions { if {[string match $pattern $region]} { set fenced 1 } }
  if {!$fenced} continue
  set fence [odb::dbRegion_create $block $region]
  set boxes {}
  foreach name [expr {[dict exists $lane_tiles $region] ? [dict get $lane_tiles $region] : [list $region]}] {
    lappend boxes [lmap value [dict get $region_box $name] { expr {round(($core_margin + $value) * $dbu)} }]
  }
  dict for {wrapper strip} $strips {
    set boxes [concat {*}[lmap box $boxes { cut_box $box [lindex $strip 0] }]]
  }
  foreach box $boxes { odb::dbBox_create $fence {*}$box }
  set group [odb::dbGroup_create $fence $region]
  foreach inst $insts {
    if {![dict exists $in_strip [$inst getName]]} { $group addInst $inst }
  }
}
dict for {wrapper strip} $strips {
  set fence [odb::dbRegion_create $block $wrapper]
  odb::dbBox_create $fence {*}[lindex $strip 0]
  set group [odb::dbGroup_create $fence $wrapper]
  foreach cell [lindex $strip 1] { $group addInst $cell }
}

# pins: streams at mid-height on their edges, test and reset on the south edge beside the clock corner
set west_pins {}
set east_pins {}
set south_pins {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  if {[string match s_axis_* $name] || $name eq "frame_error"} {
    lappend west_pins $name
  } elseif {[string match m_axis_* $name]} {
    lappend east_pins $name
  } elseif {$name ne "core_clk"} {
    lappend south_pins $name
  }
}
set pin_low [expr {$core_margin + $middle - $gap + 1}]
set pin_high [expr {$core_margin + $middle + $gap - 1}]
set_io_pin_constraint -pin_names $west_pins -region left:$pin_low-$pin_high
set_io_pin_constraint -pin_names $east_pins -region right:$pin_low-$pin_high
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$core_margin + 2}]-[expr {$core_margin + $west_width}]
place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list [expr {$core_margin + 0.5}] 0] -force_to_die_boundary
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 0.5

# planned density of each region: its cells over its free area
proc free_area {box} {
  global core_margin macros
  lassign $box x1 y1 x2 y2
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area [expr {($x2 - $x1) * ($y2 - $y1)}]
  foreach inst $macros {
    set macro [$inst getBBox]
    set overlap_x [expr {min($x2, [$macro xMax] / double($dbu) - $core_margin) - max($x1, [$macro xMin] / double($dbu) - $core_margin)}]
    set overlap_y [expr {min($y2, [$macro yMax] / double($dbu) - $core_margin) - max($y1, [$macro yMin] / double($dbu) - $core_margin)}]
    if {$overlap_x > 0 && $overlap_y > 0} { set area [expr {$area - $overlap_x * $overlap_y}] }
  }
  return $area
}

set report [open $report_dir/floorplan.txt w]
puts $report [format "die %.2f x %.2f um, core %.2f x %.2f um (%.0f um2)" $die_width $die_height $core_width $core_height [expr {$core_width * $core_height}]]
puts $report [format "cells %.1f um2 with scan twins, macros %.1f um2, utilization %.1f %%" $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "west band %.2f um, lane tiles %.2f um, spine %.2f um, east band %.2f um" $west_width $tile_width $spine_height $east_width]
puts $report ""
puts $report [format "%-12s %10s %10s %8s" region cells_um2 free_um2 density]
foreach region [lsort [dict keys $region_box]] {
  set area [expr {[dict exists $planned $region] ? [cell_area_of [dict get $planned $region]] : 0.0}]
  dict for {lane tiles} $lane_tiles {
    if {$region in $tiles && [dict exists $planned $lane]} {
      set area [expr {$area + [cell_area_of [dict get $planned $lane]] / [llength $tiles]}]
    }
  }
  set free [free_area [dict get $region_box $region]]
  puts $report [format "%-12s %10.1f %10.1f %7.1f%%" $region $area $free [expr {100 * $area / $free}]]
}
set spare 0.0
dict for {corner box} $spare_box { set spare [expr {$spare + [free_area $box]}] }
puts $report [format "%-12s %10s %10.1f" "(spare)" "" $spare]
if {[dict exists $planned top]} {
  puts $report [format "%-12s %10.1f" "(top level)" [cell_area_of [dict get $planned top]]]
}
close $report
set report [open $report_dir/floorplan.txt]
puts [read $report]
close $report

# region boxes in microns on the die, for the density report after placement
set boxes [open $result_dir/regions.tcl w]
dict for {region box} $region_box {
  puts $boxes [list dict set region_box $region [lmap value $box { expr {$value + $core_margin} }]]
}
close $boxes

write_db $result_dir/1_floorplan.odb
