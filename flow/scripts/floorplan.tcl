# Floorplan from the synthesized netlist

source $::env(PROJECT_DIR)/flow/scripts/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Measure cells, macros and the scan swap's growth
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive threshold]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
    set scan_area [expr {$scan_area + [$scan_master getWidth] * [$scan_master getHeight] / 1e6 - $area}]
    incr flops
  }
}
puts [format "Cells %.0f um2, scan growth %.0f um2 (%d flops), macros %.0f um2" $cell_area $scan_area $flops $macro_area]

# Size the core for 52% at the start of placement
# Taps take about 0.31% of the core, which is counted in the 52% too.
set utilization 0.52
set tap_share 0.0031
set core_area [expr {($cell_area + $scan_area + $macro_area) / ($utilization - $tap_share)}]

# Shape it 1.6:1 and keep two stacked memories with their halos inside
set aspect 1.6
set halo 2.0
set column_height [expr {2 * 84.0 + 2 * $halo}]
set core_height [expr {max(sqrt($core_area / $aspect), $column_height)}]

# Round to whole rows and sites, to the nearest rather than up. Rounding up
# alone puts the start up to 0.14 points under 52%, the whole tolerance, and
# the tap estimate's error then takes it outside.
set core_height [expr {round($core_height / 0.27) * 0.27}]
set core_width [expr {round($core_height * $aspect / 0.054) * 0.054}]
puts [format "Core %.0f um2 needed, %.3f x %.3f um given" $core_area $core_width $core_height]

# Create die, core and tracks
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "Die %.3f x %.3f um, %.0f um2" $die_width $die_height [expr {$die_width * $die_height}]]

# Size the east region for the through-bus column and the hard-decision memory
# The memory's pin channel lies inside the through-bus column, since the bus
# pins and its register stages sit at the north and south edges only.
set thru_pins [llength [get_ports {thru_in_*}]]
set thru_column [expr {ceil($thru_pins * 2 * 0.048) + 2.0}]
set decision_width [expr {[[$db findMaster fakeram_256x128] getWidth] / 1000.0}]
set east_width [expr {$thru_column + $halo + $decision_width}]

# Split the rest between west and middle by their cells and memories
set west_share 0.41
set west_width [expr {$west_share * ($core_width - $east_width)}]
set middle_width [expr {$core_width - $west_width - $east_width}]
puts [format "Regions: west %.1f, middle %.1f, east %.1f um wide; through-bus column %.1f um" \
  $west_width $middle_width $east_width $thru_column]

# Record the bounds for the macro stage and the floorplan check
set east_start [expr {$margin + $core_width - $east_width}]
foreach {name value} [list west_end [expr {$margin + $west_width}] \
                           east_start $east_start \
                           thru_start $east_start \
                           thru_end [expr {$east_start + $thru_column}] \
                           utilization_target $utilization] {
  odb::dbDoubleProperty_create $block $name $value
}

write_db $build/2_floorplan.odb
