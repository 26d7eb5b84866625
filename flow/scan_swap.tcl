source flow/settings.tcl

read_db $result_dir/2_power_grid.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }

# Each flop is rebuilt as its scan twin under the same name and nets. The kit's scan flops have no Q,
# so every chain inverts at each stage. SI stays open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFFHQNx\d)(_ASAP7_75t_\w+)$} [$master getName] -> base flavor]} continue
  if {![dict exists $scan_twin $base]} { error "no scan twin for [$master getName]" }
  set twin [$db findMaster [dict get $scan_twin $base]$flavor]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  set group [$inst getGroup]
  set scan [odb::dbInst_create $block $twin ${name}_scan_twin]
  odb::dbInst_destroy $inst
  $scan rename $name
  if {$group ne "NULL"} { $group addInst $scan }
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "swapped $swapped flops to scan flops"

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

write_db $result_dir/3_scan_swap.odb
write_def $result_dir/3_scan_swap.def
