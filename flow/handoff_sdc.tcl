source flow/settings.tcl
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set source_sdc constraints/$mode.sdc
set handoff_sdc $result_dir/handoff/constraints/${mode}_$corner.sdc
file mkdir [file dirname $handoff_sdc]

# The final layout at one corner a session, as sign-off times it. The budgets count from a register
# picked near the mean clock arrival at every corner loaded, so with both corners loaded the pick
# stood 1.43 ps off sign-off's at SS (run 19); each corner now gets constraints of its own.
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
read_spef -corner $corner $result_dir/final.spef

# the flow's constraints, with the budgets measured on the built tree
set ::clock_tree_built 1
read_sdc $source_sdc

# The mode's constraints are evaluated once more in an interpreter of their own, where object
# queries return their SDC text and each constraint is written out with its values. Comments go
# along with the commands that they stand above.
namespace eval ::flat {
  variable lines {}
  variable comments {}
  variable gap 0
  variable references {}
}

proc ::flat::word {text} {
  if {[regexp {^\[.*\]$} $text]} { return $text }
  if {[string is double -strict $text] && [regexp {\.\d{5,}} $text]} {
    return [regsub {\.?0+$} [format %.4f $text] ""]
  }
  if {$text eq "" || [regexp {[\s\[\]{}"$;\\]} $text]} { return "{$text}" }
  return $text
}

proc ::flat::put {line} {
  variable lines
  variable gap
  if {$gap && [llength $lines]} { lappend lines "" }
  set gap 0
  lappend lines $line
}

proc ::flat::flush {} {
  variable comments
  foreach comment $comments { put $comment }
  set comments {}
}

proc ::flat::command {name args} {
  flush
  put [join [concat $name [lmap arg $args { word $arg }]]]
  if {$name eq "create_clock"} {
    set clock [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
    put "set_propagated_clock \[get_clocks $clock\]"
  }
}

proc ::flat::query {name args} {
  return "\[[join [concat $name [lmap arg $args { word $arg }]]]\]"
}

proc ::flat::pin_text {pin} {
  return "\[get_pins {[string map {\[ \\\[ \] \\\]} [get_full_name $pin]]}\]"
}

# The budgets count from the register that the sign-off helper picks near the mean clock arrival.
# It is measured here at the session's corner and named in the constraints with the mean it stands for.
proc ::flat::reference {clock} {
  variable references
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} { error "$clock has no built tree to measure" }
  set pin [pin_text [lindex $words $at+1]]
  if {![dict exists $references $clock]} {
    dict set references $clock $pin
    set mean [format "%.1f ps at %s" [mean_clock_arrival $clock $::corner] $::corner]
    flush
    put "# These constraints hold at $::corner only. Port budgets count from the clock arrival at"
    put "# [get_full_name [lindex $words $at+1]], the register nearest the mean arrival of $clock over"
    put "# the registers of this layout: $mean. Against the edge at the $clock port, add that mean to"
    put "# every input budget and take it from every output budget."
    variable gap 1
  }
  return [list -clock $clock -reference_pin $pin]
}

proc ::flat::source_file {path} {
  variable comments
  variable gap
  if {[file pathtype $path] ne "relative"} {
    # a file from outside the repository is the sign-off helper, whose figures come from this layout
    return
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  set command ""
  foreach line [split $text \n] {
    if {$command eq ""} {
      set trimmed [string trim $line]
      if {$trimmed eq ""} {
        set gap 1
        continue
      }
      if {[string index $trimmed 0] eq "#"} {
        lappend comments $trimmed
        continue
      }
    }
    append command $line \n
    if {![info complete $command]} continue
    interp eval sdc $command
    set command ""
  }
}

interp create sdc
interp eval sdc { rename unknown {} }
interp eval sdc { proc unknown {name args} { error "no hand-off form for $name" } }
foreach name {get_ports get_pins get_clocks get_cells get_nets get_lib_cells all_inputs all_outputs all_clocks all_registers} {
  interp alias sdc $name {} ::flat::query $name
}
foreach name {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
              set_propagated_clock set_timing_derate set_case_analysis set_driving_cell set_load set_input_transition
              set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
              set_clock_groups set_disable_timing set_max_transition set_max_capacitance set_max_fanout
              set_clock_gating_check set_ideal_network group_path} {
  interp alias sdc $name {} ::flat::command $name
}
interp alias sdc at_mean_arrival {} ::flat::reference
interp alias sdc source {} ::flat::source_file
interp eval sdc { proc mean_clock_arrival {args} { error "mean_clock_arrival is corner-bound: use at_mean_arrival" } }

::flat::source_file $source_sdc
::flat::flush

set stream [open $handoff_sdc w]
puts $stream "# generated by flow/handoff_sdc.tcl from $source_sdc and the final layout of $design at $corner"
puts $stream "# times in ps, capacitances in fF"
puts $stream ""
puts $stream [join $::flat::lines \n]
close $stream
puts "wrote $handoff_sdc"
