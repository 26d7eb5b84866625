source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $result_dir/placed.def

# cells and macros over the bare rows, without the supply straps
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
# below some 0.15 um a pixel the viewer leaves the standard cells out
save_image -resolution 0.1 {*}$hidden $result_dir/placed.png
