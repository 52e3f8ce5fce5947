# Floorplan and scan check

source $::env(PROJECT_DIR)/flow/scripts/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc check {ok message} {
  global failures
  if {$ok} {
    puts "  ok    $message"
  } else {
    puts "  FAIL  $message"
    lappend failures $message
  }
}
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

foreach name {west_end east_start thru_start thru_end utilization_target} {
  set property [odb::dbDoubleProperty_find $block $name]
  if {$property eq "NULL"} {
    error "$::env(STAGE_INPUT) has no floorplan property $name"
  }
  set $name [$property getValue]
}
set core [$block getCoreArea]
set left [um [$core xMin]]
set right [um [$core xMax]]
set bottom [um [$core yMin]]
set top [um [$core yMax]]
set core_width [expr {$right - $left}]
set core_height [expr {$top - $bottom}]

# Outline and utilization
puts "Outline and utilization"
set aspect [expr {$core_width / $core_height}]
check [expr {abs($aspect - 1.6) < 0.05}] [format "core %.1f x %.1f um, aspect %.2f (1.6, long sides north and south)" $core_width $core_height $aspect]
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
# Judge the specification's 52%, not the target that the floorplan recorded,
# so that a floorplan sized for another utilization fails here too
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set specified_utilization 0.52
check [expr {abs($utilization_target - $specified_utilization) < 1e-6}] \
  [format "floorplan sized for %.1f%% (specification %.0f%%)" [expr {100 * $utilization_target}] [expr {100 * $specified_utilization}]]
check [expr {abs($utilization - $specified_utilization) <= 0.01}] \
  [format "utilization %.1f%% (cells and taps %.0f um2, macros %.0f um2), specification %.0f%% +- 1" \
    [expr {100 * $utilization}] $cell_area $macro_area [expr {100 * $specified_utilization}]]

# Macros: count, region, orientation, flush edges and keep-outs
puts "Macros"
set plan {
  u_input.u_profile.u_ram_low.*    fakeram7_256x256 west   MY {west south}
  u_input.u_profile.u_ram_high.*   fakeram7_256x256 west   MY {west north}
  u_input.u_chanbuf.u_ram_even.*   fakeram7_256x256 west   R0 {north}
  u_input.u_chanbuf.u_ram_odd.*    fakeram7_256x256 west   R0 {south}
  u_core.u_app0.*                  fakeram7_256x256 middle MY {north}
  u_core.u_sign.*                  fakeram7_256x256 middle MY {south}
  u_core.u_app1.*                  fakeram7_256x256 middle R0 {south}
  u_core.u_magnitude.*             fakeram_256x128  middle R0 {north}
  u_bch.u_hd.*                     fakeram_256x128  east   R0 {east}
}
check [expr {[llength $macros] == [llength $plan] / 5}] "[llength $macros] memories placed, [expr {[llength $plan] / 5}] planned"
set regions [dict create west [list $left $west_end] middle [list $west_end $east_start] east [list $east_start $right]]
set halo 2.0
set channel 12.0
set blockages [$block getBlockages]
set planned {}
set placed_by {}
foreach {pattern master region orient edges} $plan {
  set found {}
  foreach candidate $macros {
    if {[[$candidate getMaster] getName] eq $master && [string match $pattern [$candidate getName]]} {
      lappend found $candidate
    }
  }
  if {[llength $found] != 1} {
    check 0 "$pattern: [llength $found] instances of $master, planned one"
    continue
  }
  set inst [lindex $found 0]
  lappend planned $inst
  dict set placed_by $pattern $inst
  set path [$inst getName]
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  set y0 [um [$box yMin]]
  set y1 [um [$box yMax]]
  lassign [dict get $regions $region] region_left region_right
  set placed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set inside [expr {$x0 >= $region_left - 0.01 && $x1 <= $region_right + 0.01 && $y0 >= $bottom - 0.01 && $y1 <= $top + 0.01}]
  check [expr {$placed && $inside}] [format "%s fixed in the %s region at %.1f %.1f" $path $region $x0 $y0]
  set pin_side [expr {[$inst getOrient] eq "MY" ? "east" : ([$inst getOrient] eq "R0" ? "west" : "neither")}]
  check [expr {[$inst getOrient] eq $orient}] "$path orientation [$inst getOrient], pins $pin_side, planned $orient"

  # Flush with the planned core edges, within a site or a track
  set gaps [dict create west [expr {$x0 - $left}] east [expr {$right - $x1}] south [expr {$y0 - $bottom}] north [expr {$top - $y1}]]
  set loose {}
  foreach edge $edges {
    if {[dict get $gaps $edge] > 0.3} {
      lappend loose [format "%s %.2f um" $edge [dict get $gaps $edge]]
    }
  }
  check [expr {[llength $loose] == 0}] "$path flush [join $edges { and }] [join $loose {, }]"

  # Find the hard halo and the soft pin channel
  set hard 0
  set soft 0
  set pin_x [expr {$orient eq "MY" ? $x1 : $x0}]
  foreach blockage $blockages {
    set area [$blockage getBBox]
    set b0 [um [$area xMin]]
    set b1 [um [$area xMax]]
    set c0 [um [$area yMin]]
    set c1 [um [$area yMax]]
    if {![$blockage isSoft] && $b0 <= $x0 - $halo + 0.01 && $b1 >= $x1 + $halo - 0.01 && $c0 <= $y0 - $halo + 0.01 && $c1 >= $y1 + $halo - 0.01} {
      set hard 1
    }
    if {[$blockage isSoft] && $b1 - $b0 >= $channel - 0.01 && $b0 <= $pin_x + 0.01 && $b1 >= $pin_x - 0.01 && $c0 <= $y0 + 0.01 && $c1 >= $y1 - 0.01} {
      set soft 1
    }
  }
  check [expr {$hard && $soft}] "$path has a $halo um halo and a $channel um soft channel on its pin side"

  # Keep the pin side clear of other macros
  set clear 1
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    set overlap_y [expr {[um [$other_box yMin]] < $y1 && [um [$other_box yMax]] > $y0}]
    if {!$overlap_y} continue
    if {$orient eq "MY"} {
      set gap [expr {[um [$other_box xMin]] - $x1}]
    } else {
      set gap [expr {$x0 - [um [$other_box xMax]]}]
    }
    if {$gap >= 0 && $gap < $channel} {
      set clear 0
    }
  }
  check $clear "$path has at least $channel um in front of its pins"
}
set unplanned {}
foreach inst $macros {
  if {$inst ni $planned} {
    lappend unplanned [$inst getName]
  }
}
check [expr {[llength $unplanned] == 0}] "no memory outside the plan [lrange $unplanned 0 3]"

# Corridor between the channel buffers and bank 0 kept free of cells
set corridor_ok 0
if {[dict exists $placed_by u_input.u_chanbuf.u_ram_odd.*] && [dict exists $placed_by u_core.u_app0.*]} {
  set low [[dict get $placed_by u_input.u_chanbuf.u_ram_odd.*] getBBox]
  set high [[dict get $placed_by u_core.u_app0.*] getBBox]
  set corridor [list [um [$low xMin]] [expr {[um [$low yMax]] + $halo}] [expr {[um [$high xMax]] + $channel}] [expr {[um [$high yMin]] - $halo}]]
  foreach blockage $blockages {
    set area [$blockage getBBox]
    if {[$blockage isSoft] && [um [$area xMin]] <= [lindex $corridor 0] + 0.1 && [um [$area yMin]] <= [lindex $corridor 1] + 0.1 \
        && [um [$area xMax]] >= [lindex $corridor 2] - 0.1 && [um [$area yMax]] >= [lindex $corridor 3] - 0.1} {
      set corridor_ok 1
    }
  }
}
check $corridor_ok "soft blockage over the corridor from the channel buffers to bank 0's pin channel"

# Through-bus column clear of macros
set crossing {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[um [$box xMax]] > $thru_start + 0.01 && [um [$box xMin]] < $thru_end - 0.01} {
    lappend crossing [$inst getName]
  }
}
check [expr {[llength $crossing] == 0}] [format "through-bus column %.1f to %.1f um clear of macros %s" $thru_start $thru_end $crossing]

# Pins by interface
puts "Pins"
set wrong {}
set thru_x {}
set layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend wrong "$name (unplaced)"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  dict set layers $layer 1
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set die [$block getDieArea]
  if {$x <= [um [$die xMin]] + 0.5} {
    set side west
  } elseif {$x >= [um [$die xMax]] - 0.5} {
    set side east
  } elseif {$y >= [um [$die yMax]] - 0.5} {
    set side north
  } else {
    set side south
  }
  if {[string match sc_* $name]} {
    set expected west
  } elseif {[string match thru_in_* $name]} {
    set expected north
  } elseif {[string match thru_out_* $name]} {
    set expected south
  } else {
    set expected east
  }
  if {$side ne $expected} {
    lappend wrong "$name ($side)"
  }
  if {[string match thru_* $name]} {
    dict set thru_x [string map {thru_in_ "" thru_out_ ""} $name] [string range $name 5 6] $x
    if {$x < $thru_start - 0.01 || $x > $thru_end + 0.01} {
      lappend wrong "$name (x $x outside the through-bus column)"
    }
  }
}
check [expr {[llength $wrong] == 0}] "every pin on its interface's side [lrange $wrong 0 5]"
set apart {}
dict for {bit pair} $thru_x {
  if {[dict size $pair] != 2 || abs([dict get $pair in] - [dict get $pair ou]) > 0.001} {
    lappend apart $bit
  }
}
check [expr {[llength $apart] == 0 && [dict size $thru_x] == 273}] "through bus: [dict size $thru_x] bits enter and leave at the same x [lrange $apart 0 5]"

# Routing layers
puts "Layers"
set pin_layers [dict keys $layers]
check [expr {[llength [lsearch -all -inline -regexp $pin_layers {^M[2-7]$}]] == [llength $pin_layers]}] "pins on $pin_layers, within M2 to M7"
set supply_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL"} {
        dict set supply_layers [$layer getName] 1
      }
    }
  }
}
set supply_layers [lsort [dict keys $supply_layers]]
check [expr {"M7" in $supply_layers && "M8" ni $supply_layers && "M9" ni $supply_layers}] "supply straps on $supply_layers, ending on M7"
set setup_text [read [open $::env(PROJECT_DIR)/flow/scripts/setup.tcl]]
check [regexp {set_routing_layers -signal M2-M7} $setup_text] "flow routes signals on M2 to M7"

# Scan
puts "Scan"
set ports_ok [expr {[$block findBTerm scan_enable] ne "NULL"}]
for {set chain 0} {$chain < 16} {incr chain} {
  if {[$block findBTerm "scan_in\[$chain\]"] eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
    set ports_ok 0
  }
}
check $ports_ok "scan_enable, scan_in\[15:0\] and scan_out\[15:0\] exist"
set enable_net [[$block findBTerm scan_enable] getNet]
set plain {}
set loose {}
set flop_count 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr flop_count
    if {[[$inst findITerm SE] getNet] ne $enable_net} {
      lappend loose [$inst getName]
    }
  } elseif {[string match ICG* $master]} {
    if {[[$inst findITerm SE] getNet] ne $enable_net} {
      lappend loose [$inst getName]
    }
  } elseif {[[$inst getMaster] isSequential]} {
    lappend plain [$inst getName]
  }
}
check [expr {[llength $plain] == 0}] "every flop is a scan flop ($flop_count) [lrange $plain 0 3]"
check [expr {[llength $loose] == 0}] "every scan flop and clock gate has its SE on scan_enable [lrange $loose 0 3]"

# Trace each chain from its scan_out port back to its scan_in port
set cfg_flops {}
foreach cell [all_registers -clock cfg_clk -edge_triggered] {
  dict set cfg_flops [[sta::sta_to_db_inst $cell] getName] 1
}
set visited 0
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  set mixed 0
  set ends_on_meta 0
  set reached 0
  while {$net ne "NULL"} {
    if {[$block findBTerm "scan_in\[$chain\]"] ne "NULL" && [[$block findBTerm "scan_in\[$chain\]"] getNet] eq $net} {
      set reached 1
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    if {$length == 0 && [string match *.meta* [$driver getName]]} {
      set ends_on_meta 1
    }
    if {[dict exists $cfg_flops [$driver getName]] != ($chain == 15)} {
      set mixed 1
    }
    incr length
    set net [[$driver findITerm SI] getNet]
  }
  incr visited $length
  check [expr {$reached && !$mixed && !$ends_on_meta && $length > 0}] \
    "chain $chain: $length flops from scan_in to scan_out, [expr {$chain == 15 ? {cfg_clk} : {core_clk}}] only, not ending on a synchronizer"
}
check [expr {$visited == $flop_count}] "chains hold $visited of $flop_count scan flops"

# Density of each region after global placement
puts "Region density"
set placed_cells 0
foreach inst $cells {
  if {[$inst getPlacementStatus] in {PLACED FIRM LOCKED}} {
    incr placed_cells
  }
}
check [expr {$placed_cells == [llength $cells]}] "$placed_cells of [llength $cells] cells placed"
foreach region {west middle east} {
  lassign [dict get $regions $region] region_left region_right
  set area [expr {($region_right - $region_left) * $core_height}]
  set memory 0.0
  set kept 0.0
  foreach inst $macros {
    set box [$inst getBBox]
    set width [expr {max(0.0, min([um [$box xMax]], $region_right) - max([um [$box xMin]], $region_left))}]
    set memory [expr {$memory + $width * [um [$box getDY]]}]
    set width [expr {max(0.0, min([um [$box xMax]] + $halo, $region_right) - max([um [$box xMin]] - $halo, $region_left))}]
    set height [expr {min([um [$box yMax]] + $halo, $top) - max([um [$box yMin]] - $halo, $bottom)}]
    set kept [expr {$kept + $width * $height}]
  }
  set used 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {$x >= $region_left && $x < $region_right} {
      set used [expr {$used + [um [$box getDX]] * [um [$box getDY]]}]
    }
  }
  set share [expr {($used + $memory) / $area}]
  set density [expr {$used / ($area - $kept)}]
  check [expr {$density <= 0.60}] \
    [format "%s region (%.1f to %.1f um): cells %.0f um2 in %.0f um2 free, %.1f%%, at most 60%%; %.1f%% with its memories" \
      $region $region_left $region_right $used [expr {$area - $kept}] [expr {100 * $density}] [expr {100 * $share}]]
}

if {[llength $failures]} {
  puts "FLOORPLAN CHECK FAIL: [llength $failures] failed"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
