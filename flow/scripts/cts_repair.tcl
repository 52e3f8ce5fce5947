# Timing repair after the clock tree

set corner_tags {slow SS fast FF}
set clock_tree_built 1
source $::env(PROJECT_DIR)/flow/scripts/setup.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_wire_rc -clock -layer M5

# Hang each clock gate that the tree builder cloned on the nearest leaf of the
# scan enable tree. A clone keeps its original's enable net, and one placed
# 60 um from that leaf's buffer had 626 ps of slew at its SE pin (limit 320).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set enable_leaves {}
foreach inst [$block getInsts] {
  if {[string match scan_enable_leaf_* [$inst getName]]} {
    lappend enable_leaves $inst
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  set driver [$net getFirstDriverInst]
  lassign [$inst getLocation] x y
  set best $driver
  set best_distance inf
  foreach leaf $enable_leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best ne $driver && $driver ne "NULL" && [string match scan_enable_leaf_* [$driver getName]]} {
    lassign [$driver getLocation] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > $best_distance + 20 * $dbu} {
      $enable disconnect
      $enable connect [[$best findITerm Y] getNet]
      incr moved
    }
  }
}
puts "Moved $moved clock gate enables to a nearer scan enable leaf"
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# Keep the clock trees as built
source $::env(PROJECT_DIR)/flow/scripts/clock_network.tcl
protect_clock_network

# Repair setup in functional mode
repair_timing -setup -repair_tns 100 -verbose

# Repair hold for both modes. Each sign-off mode holds scan_enable constant,
# so its own paths are cut here and the case analysis is lifted to expose the
# shift paths through the scan inputs.
unset_case_analysis [get_ports scan_enable]
set_false_path -from [get_ports scan_enable]

# Let hold repair use the platform's delay cells, since every scan hop and
# every memory input needs delay and plain buffers would take tens of
# thousands of cells.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 60 -verbose
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Repair what the delay cells left with plain buffers. The memories' write
# data needs about 50 ps more at FF, and an HB4xp67 that gives 53 ps there
# takes 148 ps at SS, more than the 138 ps of setup slack on those pins, so
# hold repair stops on them (RSZ-0064). A buffer's delay grows less from FF
# to SS.
repair_timing -hold -hold_margin 10 -max_buffer_percent 60 -verbose

# Legalize the repairs
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {60 60}
optimize_mirroring
check_placement -verbose

# Report both corners in functional mode
set_case_analysis 0 [get_ports scan_enable]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {slow fast} {
  puts "Corner $corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_design_area
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -group_path_count 3 -format end

write_db $build/4_cts.odb
