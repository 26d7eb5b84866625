source flow/settings.tcl

read_db $result_dir/5_detail_place.odb

# Masters without a signal pin (taps, and fill or decap once placed) are left out, since they have no
# function and the kit's Liberty does not describe them.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    if {!$signal} { lappend physical [$master getName] }
  }
}

write_verilog -remove_cells $physical $result_dir/placed.v
