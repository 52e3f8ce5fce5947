# Scan enable buffer tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

source $::env(PROJECT_DIR)/flow/scripts/cluster.tcl

# Place a buffer centred on x y, drive the given input pins from it, and
# return its input pin
proc add_buffer {master name x y loads} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm Y] connect $net
  return [$inst findITerm A]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Collect the enable pins behind the port, removing any buffers left on it
set port [$block findBTerm scan_enable]
set port_net [$port getNet]
set loads {}
set pending [list $port_net]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
    } else {
      $iterm disconnect
      lappend loads $iterm
    }
  }
  if {$net ne $port_net} {
    odb::dbNet_destroy $net
  }
}
foreach iterm $loads {
  $iterm connect $port_net
}
puts "Scan enable: [llength $loads] loads"

# Build the levels from the loads upwards. Each level groups the inputs of
# the level below by location and puts one buffer at each group's centre.
set levels {
  leaf   BUFx4f_ASAP7_75t_L  32  16
  branch BUFx8_ASAP7_75t_L   16  50
  trunk  BUFx12f_ASAP7_75t_L 8   120
}
set inputs $loads
foreach {level cell fanout span} $levels {
  set master [$db findMaster $cell]
  set points [lmap iterm $inputs {
    lassign [$iterm getAvgXY] found x y
    list $x $y $iterm
  }]
  set inputs {}
  set index 0
  foreach group [split_groups $points $fanout $span] {
    set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
    lappend inputs [add_buffer $master scan_enable_${level}_$index $x $y [lmap point $group {lindex $point 2}]]
    incr index
  }
  foreach iterm $inputs {
    $iterm connect $port_net
  }
  puts "Scan enable: $index $level buffers ($cell, up to $fanout inputs within $span um)"
}

# Drive the trunk from a root buffer at the port, just inside the core
set core [$block getCoreArea]
set pin_box [$port getBBox]
set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set port_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set margin [expr {5 * $dbu}]
set root_x [expr {max([$core xMin] + $margin, min($port_x, [$core xMax] - $margin))}]
set root_y [expr {max([$core yMin] + $margin, min($port_y, [$core yMax] - $margin))}]
add_buffer [$db findMaster BUFx16f_ASAP7_75t_L] scan_enable_root $root_x $root_y $inputs
[[$block findInst scan_enable_root] findITerm A] connect $port_net
