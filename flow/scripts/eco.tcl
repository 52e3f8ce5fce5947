# Timing repair on the routed layout

set corner_tags {slow SS fast FF}
set clock_tree_built 1
source $::env(PROJECT_DIR)/flow/scripts/setup.tcl
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Read extracted parasitics, from a sign-off run where one is given
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
  read_spef -corner slow [lindex [glob $::env(ECO_SPEF_DIR)/SS*.spef] 0]
  read_spef -corner fast [lindex [glob $::env(ECO_SPEF_DIR)/FF*.spef] 0]
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/6_2_eco_input.spef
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

# Keep the clock trees as built
source $::env(PROJECT_DIR)/flow/scripts/clock_network.tcl
protect_clock_network

# Repair setup, then hold for both modes, on the free sites
remove_fillers
global_route -start_incremental
repair_timing -setup -repair_tns 100 -verbose
unset_case_analysis [get_ports scan_enable]
set_false_path -from [get_ports scan_enable]
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 5 -max_buffer_percent 60 -verbose
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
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

# Find the cells that changed and unroute their nets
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
global_route -end_incremental

# Hand the routing to a session of its own. With the parasitics and timing
# of this one still loaded, the router went past the machine's 47 GB in run
# N8 and was stopped by the out-of-memory handler.
write_db $build/6_2_eco_placed.odb
