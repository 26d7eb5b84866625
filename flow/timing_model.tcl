source flow/settings.tcl
set handoff_dir $result_dir/handoff
file mkdir $handoff_dir

# One corner a session: with both loaded, the fast view takes the slow clock-to-output and hides
# hold misses at the top.
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
suppress_message STA 1212
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
define_corners $corner
foreach lib $corner_libs($corner) {
  if {[string match *_SEQ_* $lib]} { set lib $result_dir/liberty/[file tail $lib] }
  read_liberty -corner $corner $lib
}
read_verilog $result_dir/final.v
link_design $design

# The driving cell of the constraints would be counted into every arc of the model, so the
# mode's hand-off constraints are read without it and the top applies its own drivers.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $handoff_dir/constraints/$mode.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
read_spef -corner $corner $result_dir/final.spef

report_clock_min_period
write_timing_model -scene $corner -library_name ${design}_${mode}_$corner $handoff_dir/${design}_${mode}_$corner.lib
