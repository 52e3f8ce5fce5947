# Utilization and region density

proc give_up {message} {
  puts "\[util\] ERROR $message"
  puts "\[util\] RESULT FAIL (check could not run)"
  exit 2
}

# Find both databases
foreach name {CHECK_DB CHECK_START_DB} {
  if {![info exists ::env($name)]} {
    give_up "$name is unset"
  }
  if {![file exists $::env($name)]} {
    give_up "database $::env($name) not found"
  }
}
if {[file normalize [file dirname $::env(CHECK_START_DB)]] ne [file normalize [file dirname $::env(CHECK_DB)]]} {
  give_up "the start database $::env(CHECK_START_DB) is not in the final layout's build folder"
}
puts "\[util\] final layout $::env(CHECK_DB)"
puts "\[util\] start of placement $::env(CHECK_START_DB)"
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(CHECK_START_DB)
set start_block [[$start_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]

# Read the floorplan's regions
foreach name {west_end east_start utilization_target} {
  set property [odb::dbDoubleProperty_find $block $name]
  if {$property eq "NULL"} {
    give_up "the final layout has no floorplan property $name"
  }
  set $name [$property getValue]
}
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($dbu)}]
set right [expr {[$core xMax] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$right - $left}]
set core_height [expr {$top - $bottom}]
set core_area [expr {$core_width * $core_height}]
puts [format "\[util\] core %.3f x %.3f um, %.0f um2" $core_width $core_height $core_area]

# Stop unless the final layout keeps the start's core and memories
set start_core [$start_block getCoreArea]
foreach side {xMin yMin xMax yMax} {
  if {[$start_core $side] != [$core $side]} {
    give_up "the start database's core differs from the final layout's ($side)"
  }
}
foreach inst [$start_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set final_inst [$block findInst [$inst getName]]
  if {$final_inst eq "NULL" || [$final_inst getLocation] ne [$inst getLocation]} {
    give_up "memory [$inst getName] is not where the start database has it"
  }
}

# Sum cell areas by class
proc cell_class {inst} {
  set master [$inst getMaster]
  set type [$master getName]
  set name [$inst getName]
  if {[$master isBlock]} {
    return macros
  } elseif {[string match TAPCELL* $type]} {
    return taps
  } elseif {[regexp {^(FILLER|DECAP)} $type]} {
    return fill
  } elseif {[regexp {^(clk|clock|memory_clock|delaybuf)} $name]} {
    return clock
  } elseif {[regexp {^hold} $name]} {
    return hold
  } elseif {[regexp {^(input|output)[0-9]} $name]} {
    return ports
  } elseif {[regexp {^(rebuffer|split|load_slew|max_length|wire)} $name]} {
    return repair
  } elseif {[string match scan_enable_* $name]} {
    return scan
  } elseif {[string match tie_split_* $name]} {
    return ties
  }
  return synthesis
}
set classes {synthesis clock hold repair ports scan ties taps macros fill}
proc measure {block} {
  global classes
  set dbu [$block getDbUnitsPerMicron]
  set totals {}
  foreach class $classes {
    dict set totals $class [list 0 0.0]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class [cell_class $inst]
    lassign [dict get $totals $class] count area
    dict set totals $class [list [incr count] [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]]
  }
  return $totals
}
proc used_area {totals} {
  set used 0.0
  dict for {class entry} $totals {
    if {$class ne "fill"} {
      set used [expr {$used + [lindex $entry 1]}]
    }
  }
  return $used
}
set start [measure $start_block]
set final [measure $block]
set start_utilization [expr {[used_area $start] / $core_area}]
set utilization [expr {[used_area $final] / $core_area}]

# Judge the start against the specification's 52%
# The floorplan stage rounds the core height up to whole rows (r) and the
# width, 1.6 times the height, up to whole sites (s). The core therefore
# exceeds the area that 52% needs by less than 2 r / H + s / W of itself, and
# the start figure lies at most that share of 52% below it (0.14 points on
# N12's core). The same band is allowed above 52%, because the taps' share is
# only estimated when the core is sized.
set target 0.52
set row [lindex [$start_block getRows] 0]
if {$row eq ""} {
  give_up "the start database has no rows"
}
set site [$row getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set tolerance [expr {$target * (2 * $row_height / $core_height + $site_width / $core_width)}]
set misses {}
set start_taps [lindex [dict get $start taps] 1]
set start_macros [lindex [dict get $start macros] 1]
puts [format "\[util\] start of placement: cells %.0f um2, taps %.0f um2, macros %.0f um2" \
  [expr {[used_area $start] - $start_taps - $start_macros}] $start_taps $start_macros]
puts [format "\[util\] start utilization %.2f%%, specification %.0f%% within %.2f points (rows of %.3f um, sites of %.3f um); floorplan sized for %.0f%%" \
  [expr {100 * $start_utilization}] [expr {100 * $target}] [expr {100 * $tolerance}] $row_height $site_width \
  [expr {100 * $utilization_target}]]
if {abs($start_utilization - $target) > $tolerance} {
  lappend misses [format "start utilization %.2f%% outside %.0f%% +- %.2f" \
    [expr {100 * $start_utilization}] [expr {100 * $target}] [expr {100 * $tolerance}]]
}

# Report the growth to the final layout by class
puts [format "\[util\]   %-9s %15s %15s %9s" class start final growth]
foreach class $classes {
  lassign [dict get $start $class] start_count start_area
  lassign [dict get $final $class] final_count final_area
  puts [format "\[util\]   %-9s %6d %6.0f um2 %6d %6.0f um2 %+5.0f um2" \
    $class $start_count $start_area $final_count $final_area [expr {$final_area - $start_area}]]
}
puts [format "\[util\] final utilization %.1f%% (cells, taps and macros over the core), %+.0f um2 since the start" \
  [expr {100 * $utilization}] [expr {[used_area $final] - [used_area $start]}]]

# Report each region's density, macros and their halos taken out
set halo 2.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set class [cell_class $inst]
  if {$class eq "macros"} {
    lappend macros $inst
  } elseif {$class ne "fill"} {
    lappend cells $inst
  }
}
set regions [list west $left $west_end middle $west_end $east_start east $east_start $right]
foreach {region region_left region_right} $regions {
  set free [expr {($region_right - $region_left) * $core_height}]
  foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu) - $halo}]
    set x1 [expr {[$box xMax] / double($dbu) + $halo}]
    set overlap [expr {max(0.0, min($x1, $region_right) - max($x0, $region_left))}]
    set free [expr {$free - $overlap * ([$box getDY] / double($dbu) + 2 * $halo)}]
  }
  set region_used 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {$x >= $region_left && $x < $region_right} {
      set region_used [expr {$region_used + [$box getDX] * [$box getDY] / double($dbu) / $dbu}]
    }
  }
  puts [format "\[util\] %-6s region %.1f to %.1f um: %.0f um2 of cells and taps in %.0f um2 free, %.1f%%" \
    $region $region_left $region_right $region_used $free [expr {100 * $region_used / $free}]]
}

foreach miss $misses {
  puts "\[util\] MISS $miss"
}
puts [format "\[util\] RESULT %s: start %.2f%% (%.0f%% +- %.2f), final %.1f%%, %d misses" \
  [expr {[llength $misses] ? {FAIL} : {PASS}}] [expr {100 * $start_utilization}] [expr {100 * $target}] \
  [expr {100 * $tolerance}] [expr {100 * $utilization}] [llength $misses]]
exit [expr {[llength $misses] ? 1 : 0}]
