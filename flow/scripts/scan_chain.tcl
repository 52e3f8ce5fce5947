# Scan chain stitching

# Order flops along a serpentine of 20 um columns
proc serpentine {flops} {
  global dbu
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {int($x / (20.0 * $dbu))}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along [$inst getName] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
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

# Order the flops of one chain by a depth-first walk of their clock tree, so
# that the flops of one leaf follow each other and leaves under one branch
# stay together. The chain keeps its first and last flop, which sit at the
# ends of its port wiring. The branches of a net are taken in the order of
# their flops' mean position in the chain, with the branch that holds the
# first flop first and the one that holds the last flop last.
namespace eval scan_tree {
  variable rank
  variable own
  variable branches
  variable mean
  variable ends
}

proc scan_tree::collect {net} {
  variable rank
  variable own
  variable branches
  variable mean
  variable ends
  set flops {}
  set outputs {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $rank $inst]} {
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
  set last [expr {[dict size $rank] - 1}]
  set sum 0
  set ends($net) {}
  foreach inst $below {
    set position [dict get $rank $inst]
    incr sum $position
    if {$position == 0} {
      lappend ends($net) first
    } elseif {$position == $last} {
      lappend ends($net) last
    }
  }
  set mean($net) [expr {[llength $below] ? double($sum) / [llength $below] : 0.0}]
  return $below
}

# Flops of one net, nearest neighbour first, from the chain's first flop or
# the earliest one, and the chain's last flop at the end
proc scan_tree::own_order {flops} {
  variable rank
  set last [expr {[dict size $rank] - 1}]
  set final {}
  set rest {}
  foreach inst [lsort -command scan_tree::by_rank $flops] {
    if {[dict get $rank $inst] == $last} {
      set final $inst
    } else {
      lappend rest $inst
    }
  }
  set ordered {}
  if {[llength $rest]} {
    set rest [lassign $rest inst]
    lappend ordered $inst
    set here [$inst getLocation]
  }
  while {[llength $rest]} {
    set points {}
    foreach inst $rest {
      lappend points [$inst getLocation]
    }
    set index [nearest $points {*}$here]
    lappend ordered [lindex $rest $index]
    set here [lindex $points $index]
    set rest [lreplace $rest $index $index]
  }
  if {$final ne {}} {
    lappend ordered $final
  }
  return $ordered
}

proc scan_tree::by_rank {a b} {
  variable rank
  return [expr {[dict get $rank $a] - [dict get $rank $b]}]
}

# Order the flops below one net. Blocks that hold neither end go in the
# order of their mean position. When one branch holds both ends, the other
# blocks are put into its order where the positions around them fit.
proc scan_tree::order {net} {
  variable rank
  variable own
  variable branches
  variable mean
  variable ends
  set blocks {}
  set spine {}
  if {[llength $own($net)]} {
    set sum 0
    set block_ends {}
    foreach inst $own($net) {
      incr sum [dict get $rank $inst]
    }
    set flops [own_order $own($net)]
    set key [expr {double($sum) / [llength $flops]}]
    if {[dict get $rank [lindex $flops 0]] == 0} {
      set key -inf
    } elseif {[dict get $rank [lindex $flops end]] == [dict size $rank] - 1} {
      set key inf
    }
    lappend blocks [list $key $flops]
  }
  foreach branch $branches($net) {
    set flops [order $branch]
    if {[llength $ends($branch)] == 2} {
      set spine $flops
    } elseif {$ends($branch) eq "first"} {
      lappend blocks [list -inf $flops]
    } elseif {$ends($branch) eq "last"} {
      lappend blocks [list inf $flops]
    } else {
      lappend blocks [list $mean($branch) $flops]
    }
  }
  set blocks [lsort -real -index 0 $blocks]
  if {![llength $spine]} {
    set ordered {}
    foreach block $blocks {
      lappend ordered {*}[lindex $block 1]
    }
    return $ordered
  }
  foreach block $blocks {
    lassign $block key flops
    set index 1
    while {$index < [llength $spine] - 1 && [dict get $rank [lindex $spine $index]] < $key} {
      incr index
    }
    set spine [linsert $spine $index {*}$flops]
  }
  return $spine
}

proc tree_order {root flops} {
  set scan_tree::rank {}
  set index 0
  foreach inst $flops {
    dict set scan_tree::rank $inst $index
    incr index
  }
  foreach name {own branches mean ends} {
    array unset scan_tree::$name
  }
  set reached [llength [scan_tree::collect $root]]
  if {$reached != [llength $flops]} {
    error "clock tree from [$root getName] reaches $reached of [llength $flops] scan flops"
  }
  return [scan_tree::order $root]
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
