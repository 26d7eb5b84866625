source flow/settings.tcl
set handoff_dir $result_dir/handoff
file mkdir $handoff_dir

read_db $result_dir/10_finish.odb

# pins, and a blockage over the die on each layer in use, for the chip's top level
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
