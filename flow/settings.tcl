set design precoder
set result_dir $::env(RESULT_DIR)
set report_dir $result_dir/reports
file mkdir $result_dir $report_dir

# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavor {L R SL} { file join $platform_dir lef asap7sc7p5t_28_${flavor}_1x_220121a.lef }]
set macro_masters {fakeram7_128x64 fakeregfile_32x46 fakeregfile_64x64 fakeram_256x64}
set macro_lefs [lmap master $macro_masters { file join $platform_dir lef $master.lef }]
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set lib_dir $platform_dir/lib/NLDM
foreach corner {SS FF} {
  set corner_libs($corner) {}
  foreach flavor {LVT RVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE} {
      lappend corner_libs($corner) [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_${flavor}_${corner}_nldm_2*.lib.gz]] 0]
    }
    lappend corner_libs($corner) $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  }
  # the macros have a typical view only, which serves both corners
  lappend corner_libs($corner) {*}[lmap master $macro_masters { file join $lib_dir $master.lib }]
}
set sdc_file constraints/flow.sdc

proc load_timing {} {
  global corner_libs
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib $corner_libs($corner) { read_liberty -corner $corner $lib }
  }
}

# setup margin on the stream ports' budgets in the layout stages (constraints, ports)
set port_margin_ps 15

proc load_constraints {} {
  global platform_dir sdc_file port_margin_ps
  set ::port_margin $port_margin_ps
  read_sdc $sdc_file
  set ::port_margin 0
  source $platform_dir/setRC.tcl
}

# settings of the place-and-route tool's own, from the file that the make include names
proc stage_hooks {stage} {
  if {![info exists ::env(FLOW_HOOKS)] || $::env(FLOW_HOOKS) eq ""} return
  set ::hook_stage $stage
  uplevel #0 [list source $::env(FLOW_HOOKS)]
}

# floorplan
# Core outline, fixed at release 2.0's RTL freeze from the frozen netlist with its scan flops: 18,480.9
# um2 of cells and 9,205.1 um2 of macros at 62% give 44,655 um2, which at 1.6 : 1 and snapped to 4,950
# sites and 619 rows is 267.300 x 167.130 um (plan, Floorplan)
set core_width 267.300
set core_height 167.130
set core_margin 1.08
set region_density 0.60
set spine_least 10.0
set channel_least 15.0
set pin_gap 12.0
set macro_halo 1.08
# Abutting channel macros left a wire at one macro's last pin too close to the next one's obstruction on
# M4, so stacked macros stand two rows apart.
set stack_gap 0.54
set pin_edge_halo 3.0

# scan twins for the flops of synthesis, same drive and threshold
set scan_twin {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Units by instance name, as synthesis keeps them in the cell names. The first matching pattern
# places a unit; lanes go to the tiles of their slices. Memory wrappers follow their macro.
set unit_region {
  u_rsqrt.*                    spine
  u_sequencer.*                spine
  u_reduce.*                   spine
  u_mbist.u_channel_group.*    north_west
  u_mbist.u_channel_clock_gate.* north_west
  u_mbist.u_beam_group.*       south_east
  u_mbist.u_beam_clock_gate.*  south_east
  u_mbist.*                    south_west
  u_reset_sync.*               south_west
  u_svd.*                      north_east
  u_ingress.*                  west_band
  u_packer.*                   east_band
  u_beam_staging.*             east_band
}
set lane_pattern {^lanes\[(\d+)\]\.}
# lanes stay unfenced, so that they can take the corners that the test units leave
set fenced_regions {spine north_west south_east south_west north_east}

# where the bank, slice and macro indexes stand in a macro's instance name, in order
set macro_index {
  fakeram7_128x64   {bank macro}
  fakeregfile_32x46 {bank slice}
  fakeregfile_64x64 {slice}
  fakeram_256x64    {bank macro}
}

# routing
set signal_layers M2-M7
set clock_layers M5-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# power grid
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.30}
set strap_m5_macro {-width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.30}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set strap_m7 {-width 0.544 -spacing 0.5 -pitch 10.8 -offset 2.0}
set strap_m8 {-width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0}
set strap_m9 {-width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0}

# clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_max_skew 40
set hold_margin 5

# placement
set slvt_share 0.24
set slvt_margin 30.0

# The placers put cells into soft blockages, so the pin-edge keep-outs are hard while cells are placed and
# soft again for the clock tree's hold repair. The floorplan makes no other blockage.
proc set_keep_outs {kind} {
  set block [ord::get_db_block]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] == ($kind eq "soft")} continue
    set box [$blockage getBBox]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
    set blockage [odb::dbBlockage_create $block {*}$bounds]
    if {$kind eq "soft"} { $blockage setSoft }
  }
}

# SLVT over the budget goes to the LVT twins, which have the same footprint and pins, the cells with the
# most setup slack first and none with less than the margin
proc limit_slvt {} {
  global slvt_share slvt_margin
  set block [ord::get_db_block]
  set cells 0
  set fast {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || ![string match *_ASAP7_75t_* $master]} continue
    incr cells
    if {![string match *_ASAP7_75t_SL $master]} continue
    set slack 1e9
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set value [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if {[string is double -strict $value]} { set slack [expr {min($slack, $value)}] }
    }
    lappend fast [list $slack $inst]
  }
  set excess [expr {[llength $fast] - int($slvt_share * $cells)}]
  set swapped 0
  foreach entry [lsort -real -decreasing -index 0 $fast] {
    if {$swapped >= $excess} break
    lassign $entry slack inst
    if {$slack < $slvt_margin} break
    $inst swapMaster [[ord::get_db] findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
    incr swapped
  }
  puts "SLVT cells [llength $fast] of $cells, $swapped moved to LVT"
}
set place_density 0.72
set scan_chains 16
