# Timing repair on the routed layout

set corner_tags {slow SS fast FF}
set clock_tree_built 1
source $::env(PROJECT_DIR)/flow/scripts/setup.tcl
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Read extracted parasitics: a sign-off run's where one is given, else those
# of eco_extract.tcl. The database itself is never extracted here (see
# eco_extract.tcl).
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
  read_spef -corner slow [lindex [glob $::env(ECO_SPEF_DIR)/SS*.spef] 0]
  read_spef -corner fast [lindex [glob $::env(ECO_SPEF_DIR)/FF*.spef] 0]
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $build/6_2_eco_input.spef
  }
}
puts "Before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns

# Record every cell's master and place
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc unchanged {inst} {
  global before
  set name [$inst getName]
  return [expr {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]}]
}

# Repair setup, then hold for both modes, on the free sites. The margins
# cover the difference between this extraction and sign-off's: in run N8 the
# flow read +0.14 ps where sign-off read -4.8 ps on the same layout.
set setup_margin 10
set hold_margin 10
remove_fillers
global_route -start_incremental

# Pad the clock leaves that arrive early on the extracted layout, then keep
# the clock trees as they stand
source $::env(PROJECT_DIR)/flow/scripts/skew_eco.tcl
pad_early_leaves core_clk 70 25 BUFx2_ASAP7_75t_L
source $::env(PROJECT_DIR)/flow/scripts/clock_network.tcl
protect_clock_network

# Setup is repaired without new buffers: rebuffering a routed net stopped
# this stage (RSZ-0074, a global route that reached 1 of 8 pins).
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap,sizeup -repair_tns 100 -verbose
unset_case_analysis [get_ports scan_enable]
set_false_path -from [get_ports scan_enable]
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 60 -verbose
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_case_analysis 0 [get_ports scan_enable]

# Place the new and resized cells only, with the others locked
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {60 60}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Unroute the nets of every cell that changed, for the router of eco_route.tcl
set changed {}
foreach inst [$block getInsts] {
  if {![unchanged $inst]} {
    lappend changed $inst
  }
}
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "ECO changed [llength $changed] cells and [dict size $touched] nets"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# The guides only lead the detailed router, which routes these nets in a
# bounded region; the incremental route of 987 nets in run N8's ECO ended
# with overflow at the macro channels (GRT-0116) and would stop the stage.
global_route -end_incremental -allow_congestion -congestion_report_file $build/6_2_eco_congestion.rpt

puts "After the ECO, changed nets on global-route estimates"
report_worst_slack -max
report_worst_slack -min
report_tns

# Hand the routing to a session of its own. With the parasitics and timing
# of this one loaded, the router went past the machine's 47 GB in run N8.
write_db $build/6_2_eco_placed.odb
