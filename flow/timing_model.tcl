source flow/settings.tcl
set handoff_dir $result_dir/handoff
file mkdir $handoff_dir

# One corner a session: with both loaded, the fast view takes the slow clock-to-output and hides
# hold misses at the top.
set corner $::env(HANDOFF_CORNER)
read_db $result_dir/10_finish.odb
define_corners $corner
foreach lib $corner_libs($corner) { read_liberty -corner $corner $lib }
# The driving cell of the constraints would be counted into every arc of the model, so the
# functional constraints are read without it and the top applies its own drivers.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
read_spef -corner $corner $result_dir/final.spef

write_timing_model -corner $corner -library_name ${design}_$corner $handoff_dir/${design}_$corner.lib
