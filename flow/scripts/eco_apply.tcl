# ECO swaps on the filled database

source $::env(PROJECT_DIR)/flow/scripts/setup.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# Count the signal nets with two pins or more and no wire
proc unrouted_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}
set unrouted_before [llength [unrouted_nets $block]]

# Swap each listed cell's master, which keeps its place and the routing
set stream [open $build/6_2_eco_swaps.txt]
set count 0
foreach line [split [string trim [read $stream]] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO swap: no cell $name"
  }
  if {[[$inst getMaster] getName] ne $old} {
    error "ECO swap: $name is [[$inst getMaster] getName], not $old"
  }
  set master [$db findMaster $new]
  if {$master eq "NULL"} {
    error "ECO swap: no master $new"
  }
  # Clock buffers carry the tree stages' dont_touch mark, which bars a swap
  set dont_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $dont_touch
  incr count
}
close $stream
puts "ECO swaps applied: $count"

# Every signal net with two pins or more keeps its wire
set unrouted [unrouted_nets $block]
puts "Nets without a wire: $unrouted_before before the swaps, [llength $unrouted] after [lrange $unrouted 0 9]"
if {[llength $unrouted]} {
  error "[llength $unrouted] signal nets have no wire after the ECO"
}
check_placement -verbose
report_design_area

write_db $build/6_2_eco.odb
