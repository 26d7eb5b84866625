source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $result_dir/final.def

# the signal routing over the cells, without the supply straps above M7 that cover the die
set hidden {}
foreach layer {M8 M9 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.1 {*}$hidden $result_dir/final.png
