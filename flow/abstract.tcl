source flow/settings.tcl
set handoff_dir $result_dir/handoff
file mkdir $handoff_dir
set lef $handoff_dir/$design.lef

read_db $result_dir/10_finish.odb

# pins and supply pins as placed, with a blockage over the die on each layer in use
write_abstract_lef -bloat_occupied_layers $lef

# The top routes across the block on M8 and lands its bumps on the supply pins of M9, so the
# blockage covers the die on M1 to M7 only, and M8 is blocked where the block's own straps run.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc microns {value} { format %.3f [expr {double($value) / $::dbu}] }
proc lef_rect {x0 y0 x1 y1} {
  global die
  return "      RECT [microns [expr {$x0 - [$die xMin]}]] [microns [expr {$y0 - [$die yMin]}]]\
    [microns [expr {$x1 - [$die xMin]}]] [microns [expr {$y1 - [$die yMin]}]] ;"
}

set obstruction [list "  OBS"]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  lappend obstruction "    LAYER $layer ;" [lef_rect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
}
lappend obstruction "    LAYER M8 ;"
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M8"} continue
      lappend obstruction [lef_rect [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
}
lappend obstruction "  END"

set stream [open $lef]
set text [read $stream]
close $stream
if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n[join $obstruction \n]\n" text]} {
  error "no OBS section in $lef"
}
set stream [open $lef w]
puts -nonewline $stream $text
close $stream
puts "wrote $lef"
