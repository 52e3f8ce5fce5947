# Scan chain stitching

# Order points {x y name item} along a serpentine of 20 um columns
proc serpentine {points} {
  global dbu
  set keyed {}
  foreach point $points {
    lassign $point x y name item
    set column [expr {int($x / (20.0 * $dbu))}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $name $item]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

# Index of the point {x y} nearest to x y
proc nearest {points x y} {
  set best 0
  set best_distance inf
  set index 0
  foreach point $points {
    lassign $point point_x point_y
    set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Order scan flops by a depth-first walk of their clock tree, so that the
# flops of one leaf follow each other and leaves under one branch stay
# together. Each net gives its own flops first, nearest neighbour first, and
# then its branches, nearest centre first, so that the wire stays short.
namespace eval scan_tree {
  variable wanted
  variable own
  variable branches
  variable centre
  variable ordered
  variable here
}

proc scan_tree::collect {net} {
  variable wanted
  variable own
  variable branches
  variable centre
  set flops {}
  set outputs {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $wanted $inst]} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend outputs [$output getNet]
        }
      }
    }
  }
  set own($net) $flops
  set branches($net) {}
  set below $flops
  foreach output $outputs {
    set reached [collect $output]
    if {[llength $reached]} {
      lappend branches($net) $output
      lappend below {*}$reached
    }
  }
  if {[llength $below]} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $below {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre($net) [list [expr {$sum_x / [llength $below]}] [expr {$sum_y / [llength $below]}]]
  }
  return $below
}

proc scan_tree::walk {net} {
  variable own
  variable branches
  variable centre
  variable ordered
  variable here
  if {$here eq {}} {
    set here $centre($net)
  }
  set flops $own($net)
  while {[llength $flops]} {
    set points {}
    foreach inst $flops {
      lappend points [$inst getLocation]
    }
    set index [nearest $points {*}$here]
    lappend ordered [lindex $flops $index]
    set here [lindex $points $index]
    set flops [lreplace $flops $index $index]
  }
  set outputs $branches($net)
  while {[llength $outputs]} {
    set points {}
    foreach output $outputs {
      lappend points $centre($output)
    }
    set index [nearest $points {*}$here]
    walk [lindex $outputs $index]
    set outputs [lreplace $outputs $index $index]
  }
}

proc tree_order {root flops} {
  set scan_tree::wanted {}
  foreach inst $flops {
    dict set scan_tree::wanted $inst 1
  }
  array unset scan_tree::own
  array unset scan_tree::branches
  array unset scan_tree::centre
  set reached [llength [scan_tree::collect $root]]
  if {$reached != [llength $flops]} {
    error "clock tree from [$root getName] reaches $reached of [llength $flops] scan flops"
  }
  set scan_tree::ordered {}
  set scan_tree::here {}
  scan_tree::walk $root
  return $scan_tree::ordered
}

# Connect the scan inputs of one chain in order from its head net, and return
# the net of the last flop's output. A chain must never end on a
# synchronizer's first stage, so such a flop trades places with the one
# before it.
proc link_chain {head flops} {
  global block
  set last [lindex $flops end]
  if {[string match *.meta* [$last getName]] && [llength $flops] > 1} {
    set flops [lreplace $flops end-1 end $last [lindex $flops end-1]]
  }
  set previous $head
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_[$inst getName]"]
      $output connect $previous
    }
  }
  return $previous
}

# Remove a net that drives nothing, and the buffers, inverters and tie cells
# that fed only it, back to a net that still has a load. A net driven by any
# other cell stays.
proc remove_unused {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    if {$driver ne "NULL" && ![regexp {^(BUF|INV|TIE|HB)} [[$driver getMaster] getName]]} {
      return
    }
    odb::dbNet_destroy $net
    set net NULL
    if {$driver ne "NULL"} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
  }
}
