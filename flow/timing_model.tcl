source flow/settings.tcl
set handoff_dir $result_dir/handoff
set work $::env(HANDOFF_WORK)
file mkdir $work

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

# The driving cell and the load of the constraints would be counted into every arc of the model, on
# top of those that the chip applies at its own ports, so the model is written without them. The
# driving cells and the derates are kept for the measurements below.
set drivers {}
set derates {}
rename set_driving_cell sdc_set_driving_cell
rename set_load sdc_set_load
rename set_timing_derate sdc_set_timing_derate
proc set_driving_cell {args} { lappend ::drivers $args }
proc set_load {args} {}
proc set_timing_derate {args} {
  lappend ::derates $args
  sdc_set_timing_derate {*}$args
}
read_sdc $handoff_dir/constraints/${mode}_$corner.sdc
rename set_driving_cell {}
rename set_load {}
rename set_timing_derate {}
rename sdc_set_driving_cell set_driving_cell
rename sdc_set_load set_load
rename sdc_set_timing_derate set_timing_derate
read_spef -corner $corner $result_dir/final.spef

report_clock_min_period
set name ${design}_${mode}_$corner
write_timing_model -scene $corner -library_name $name $work/$name.lib

proc worst_end {edge direction port min_max} {
  return [lindex [find_timing_paths -${edge}_$direction $port -path_delay $min_max -group_path_count 1] 0]
}

proc picoseconds {time} {
  return [format %.5f [expr {$time * 1e12}]]
}

# The timer writes one delay arc an output, from the late path with an ideal edge at the block's
# clock pin. Each arc is moved onto the path behind the chip's clock driver, and at the fast corner,
# where the chip reads the arc for hold, onto the early path. Both are measured without the derates,
# which the chip applies to the arc itself. The driver's own delay, as the chip's timer finds it on
# the model's pin, comes off later (scripts/model_arcs.py).
foreach kind {-cell_delay -net_delay} {
  foreach side {-early -late} { set_timing_derate $side 1.0 $kind }
}
set outputs [get_ports -filter "direction == output"]
foreach port $outputs {
  foreach edge {rise fall} {
    set end [worst_end $edge to $port max]
    if {$end ne ""} { set ideal($port,$edge) [$end data_arrival_time] }
  }
}

# the chip's drivers as the hand-off constraints give them
foreach driver $drivers { set_driving_cell {*}$driver }

set stream [open $work/$name.checks.tsv w]
set path_delay [expr {$::env(HANDOFF_DELAY) eq "min" ? "min" : "max"}]
foreach port $outputs {
  foreach edge {rise fall} {
    if {![info exists ideal($port,$edge)]} continue
    set shift [expr {[[worst_end $edge to $port $path_delay] data_arrival_time] - $ideal($port,$edge)}]
    puts $stream "[get_full_name $port]\tdelay\t$edge\t[picoseconds $shift]\t1"
  }
}

# The timer writes the check arcs without the derates, which the chip's own derates do not add to a
# setup or hold check, and it writes the reset's check against the clock latency that the reset's
# max delay ignores. Each input's check is measured here instead, from its worst path under the
# mode's derates and behind the chip's drivers: the data delay and the register's setup or hold
# against the capture clock's latency. The drivers' own delays come off later, as for the outputs.
foreach derate $derates { set_timing_derate {*}$derate }
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] in $clock_ports} continue
  foreach {side min_max} {setup max hold min} {
    foreach edge {rise fall} {
      set end [worst_end $edge from $port $min_max]
      if {$end eq "" || [$end is_unconstrained]} continue
      set delay [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
      set clocked [expr {![$end is_path_delay]}]
      set latency [expr {$clocked ? [$end target_clk_delay] : 0.0}]
      if {$side eq "setup"} {
        set check [expr {$delay + [$end margin] - $latency}]
      } else {
        set check [expr {[$end margin] + $latency - $delay}]
      }
      puts $stream "[get_full_name $port]\t$side\t$edge\t[picoseconds $check]\t$clocked"
    }
  }
}
close $stream
