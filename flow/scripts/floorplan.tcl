# Floorplan from the synthesized netlist

source $::env(PROJECT_DIR)/flow/scripts/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Measure the netlist
set cell_area 0.0
set macro_area 0.0
set flops 0
set macro_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} { incr macro_inputs }
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFFHQN* [$master getName]]} { incr flops }
  }
}
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}

# Add scan, hold buffers and the clock tree
set scan_area [expr {$flops * ([master_area SDFHx1_ASAP7_75t_L] - [master_area DFFHQNx1_ASAP7_75t_L])}]
set hold_buffers [expr {3 * $macro_inputs + 0.3 * $flops}]
set hold_area [expr {$hold_buffers * [master_area BUFx2_ASAP7_75t_L]}]
set tree_area [expr {0.04 * ($cell_area + $scan_area)}]
set planned_area [expr {$cell_area + $scan_area + $hold_area + $tree_area}]
set utilization 0.52
set core_area [expr {($planned_area + $macro_area) / $utilization}]
puts [format "Cells %.0f um2 (%d flops), scan %.0f, hold %.0f (%.0f buffers), tree %.0f, macros %.0f" \
  $cell_area $flops $scan_area $hold_area $hold_buffers $tree_area $macro_area]

# Size the core at 1.6:1 and keep room for the tallest macro column
set aspect 1.6
set halo 2.0
set column_height [expr {84.0 + 84.0 + 4 * $halo + 4.0}]
set core_height [expr {max(sqrt($core_area / $aspect), $column_height)}]
set core_height [expr {ceil($core_height / 0.27) * 0.27}]
set core_width [expr {ceil($core_height * $aspect / 0.054) * 0.054}]
puts [format "Core %.0f um2 needed, %.3f x %.3f um given" $core_area $core_width $core_height]

# Create die, core and tracks
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Size the regions by content
set thru_pins [llength [get_ports {thru_in_*}]]
set thru_column [expr {ceil($thru_pins * 2 * 0.048) + 2.0}]
set east_width [expr {$thru_column + 12.0 + 16.72 + 2 * $halo}]
set west_width [expr {0.346 * $core_width}]
set dbu [$block getDbUnitsPerMicron]
foreach {name value} [list west_end [expr {$margin + $west_width}] \
                           east_start [expr {$margin + $core_width - $east_width}] \
                           thru_start [expr {$margin + $core_width - $east_width + $halo}] \
                           thru_end [expr {$margin + $core_width - $east_width + $halo + $thru_column}] \
                           utilization_target $utilization] {
  odb::dbDoubleProperty_create $block $name $value
}
puts [format "Regions: west %.1f, middle %.1f, east %.1f um wide; through-bus column %.1f um" \
  $west_width [expr {$core_width - $west_width - $east_width}] $east_width $thru_column]

write_db $build/2_floorplan.odb
