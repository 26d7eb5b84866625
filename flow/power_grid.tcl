source flow/settings.tcl

read_db $result_dir/1_floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, and the supply grid on M8 and M9. Sparse M7 straps
# carry the vias between M6 and M8, which run the same way and never cross.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}$strap_m5
add_pdn_stripe -grid core -layer M6 {*}$strap_m6
add_pdn_stripe -grid core -layer M7 {*}$strap_m7
add_pdn_stripe -grid core -layer M8 {*}$strap_m8
add_pdn_stripe -grid core -layer M9 {*}$strap_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the kit's rules want wider cut pitches on V6 and V8 than the default arrays have
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macros: M5 straps over each macro land on its M4 supply pins. The core's straps, 5.4 um apart,
# crossed a 6 um register file once a rail, so the pins' own resistance carried the drop (Plan,
# Clock and power).
set macro_cells [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getMaster] getName
}]]
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_cells -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 {*}$strap_m5_macro
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $result_dir/2_power_grid.odb
