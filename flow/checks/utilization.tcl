# Utilization and region density

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "\[util\] ERROR database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : {(CHECK_DB unset)}}] not found"
  puts "\[util\] RESULT FAIL (check could not run)"
  exit 2
}
puts "\[util\] database $::env(CHECK_DB)"
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses {}

# Read the floorplan's regions and target
foreach name {west_end east_start utilization_target} {
  set property [odb::dbDoubleProperty_find $block $name]
  if {$property eq "NULL"} {
    puts "\[util\] ERROR the database has no floorplan property $name"
    puts "\[util\] RESULT FAIL (check could not run)"
    exit 2
  }
  set $name [$property getValue]
}
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($dbu)}]
set right [expr {[$core xMax] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set top [expr {[$core yMax] / double($dbu)}]
set core_area [expr {($right - $left) * ($top - $bottom)}]

# Sum the areas by kind
set areas [dict create logic 0.0 taps 0.0 fill 0.0 macros 0.0]
set groups [dict create]
set counts [dict create logic 0 taps 0 fill 0 macros 0]
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set type [$master getName]
  if {[$master isBlock]} {
    set kind macros
    lappend macros $inst
  } elseif {[string match TAPCELL* $type]} {
    set kind taps
    lappend cells $inst
  } elseif {[regexp {^(FILLER|DECAP)} $type]} {
    set kind fill
  } else {
    set kind logic
    lappend cells $inst
    set name [$inst getName]
    if {[regexp {^(clk|clock)} $name]} {
      dict incr groups clock
    } elseif {[regexp {^hold} $name]} {
      dict incr groups hold
    } elseif {[regexp {^(input|output)[0-9]} $name]} {
      dict incr groups ports
    } elseif {[regexp {^(rebuffer|split|load_slew|max_length|wire)} $name]} {
      dict incr groups repair
    } else {
      dict incr groups synthesis
    }
  }
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  dict incr counts $kind
}

# Utilization over the core
set used [expr {[dict get $areas logic] + [dict get $areas taps] + [dict get $areas macros]}]
set utilization [expr {$used / $core_area}]
puts [format "\[util\] core %.1f x %.1f um, %.0f um2" [expr {$right - $left}] [expr {$top - $bottom}] $core_area]
foreach kind {logic taps macros fill} {
  puts [format "\[util\]   %-7s %7d instances %9.0f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
dict for {group count} $groups {
  puts [format "\[util\]     %-9s %7d cells" $group $count]
}
set allowed [expr {$utilization_target + 0.02}]
puts [format "\[util\] utilization %.1f%% (cells, taps and macros over the core), planned %.0f%%, at most %.0f%%" \
  [expr {100 * $utilization}] [expr {100 * $utilization_target}] [expr {100 * $allowed}]]
if {$utilization > $allowed} {
  lappend misses [format "utilization %.1f%% over %.0f%%" [expr {100 * $utilization}] [expr {100 * $allowed}]]
}

# Density of each region, macros and their halos taken out
set halo 2.0
set regions [list west $left $west_end middle $west_end $east_start east $east_start $right]
foreach {region region_left region_right} $regions {
  set free [expr {($region_right - $region_left) * ($top - $bottom)}]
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
  set density [expr {$region_used / $free}]
  puts [format "\[util\] %-6s region %.1f to %.1f um: %.0f um2 of cells and taps in %.0f um2 free, %.1f%%" \
    $region $region_left $region_right $region_used $free [expr {100 * $density}]]
  if {$density > 0.60} {
    lappend misses [format "%s region density %.1f%% over 60%%" $region [expr {100 * $density}]]
  }
}

foreach miss $misses {
  puts "\[util\] MISS $miss"
}
puts [format "\[util\] RESULT %s: utilization %.1f%%, %d misses" [expr {[llength $misses] ? {FAIL} : {PASS}}] \
  [expr {100 * $utilization}] [llength $misses]]
exit [expr {[llength $misses] ? 1 : 0}]
