# Clock tree and timing repair

set corner_tags {slow SS fast FF}
source $::env(PROJECT_DIR)/flow/scripts/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Take the memories off the clock nets
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "" && [sta::is_clock $pin]} {
      lappend memory_clocks [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "Took [llength $memory_clocks] memory clock pins off the tree"

# Estimate clock wires on M5, where most of the tree will run
set_wire_rc -clock -layer M5

# Build the trees
clock_tree_synthesis -sink_clustering_enable -balance_levels -repair_clock_nets

# Hang each memory on the net that feeds the nearest leaf, through a buffer of
# its own beside that leaf's buffer, so that the wire to the memory's clock pin
# is the buffer's own net. On the leaf itself the memory's wire, up to 135 um,
# slowed the leaf's flops and the memory pin to 190 ps of slew, and its clock
# came 40 ps later than the leaf's flops. With the buffer at the clock pin
# instead, the wire sat on the net that feeds the leaf buffers: in run N15 the
# 65 um to u_core.u_magnitude drew the global route of that net, whose eleven
# leaf buffers span 106 x 82 um, into one trunk past the memory, and five leaf
# inputs read up to 380.7 ps of slew at SS at global route (limit 320 ps).
# Beside the leaf buffer, the same placement read 157.4 ps on that net, and
# 139.6 ps at the worst memory clock pin.
proc tree_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set has_sink 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUFx* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[string match *DF* [[$inst getMaster] getName]]} {
        set has_sink 1
      }
    }
    if {$has_sink && $current ne $net} {
      lappend leaves $current
    }
  }
  return $leaves
}
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
set memory_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set index 0
foreach entry $memory_clocks {
  lassign $entry iterm net_name
  set root [$block findNet $net_name]
  lassign [$iterm getAvgXY] found x y
  set best $root
  set best_distance inf
  foreach leaf [tree_leaves $root] {
    set driver [leaf_driver $leaf]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed $best
  set buffer [odb::dbInst_create $block $memory_buffer memory_clock_$index]
  if {$best ne $root} {
    set leaf_buffer [[leaf_driver $best] getInst]
    set feed [[$leaf_buffer findITerm A] getNet]
    lassign [$leaf_buffer getLocation] leaf_x leaf_y
    $buffer setLocation [expr {$leaf_x - [$memory_buffer getWidth]}] $leaf_y
  } else {
    $buffer setLocation [expr {$x - [$memory_buffer getWidth]}] [expr {$y - [$memory_buffer getHeight] / 2}]
  }
  $buffer setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block memory_clock_${index}_out]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $clock_net
  $iterm connect $clock_net
  incr index
  puts [format "Clocked %s from %s through %s, %.1f um from the nearest leaf buffer" \
    [[$iterm getInst] getName] [$feed getName] [$buffer getName] [expr {$best_distance / double($dbu)}]]
}

# Legalize the tree
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {60 60}

# Split the loads of each clock net whose slowest pin is over 50 ps at the slow
# corner into groups of up to 6 within 20 um, each behind a BUFx12 at its
# centre. Sign-off allows 60 ps at a clock pin at the typical corner, and
# these slews come from the wires, so they are nearly equal at both corners.
# Every group of a split net that holds a register gets a buffer, so that its
# loads stay balanced. A group of clock buffers and gates alone stays on the
# net: their input slew only changes their own delay, and a buffer in series
# there delays their whole subtree. In run N7 three such buffers in series under one clock gate made
# its 60 flops 40 to 70 ps later than the rest of the tree (112 ps of skew),
# and the padding below can only delay the early leaves. A net that forms a
# single group, or whose loads are all apart, is left alone, since another
# buffer in series would only add delay.
source $::env(PROJECT_DIR)/flow/scripts/cluster.tcl
source $::env(PROJECT_DIR)/flow/scripts/clock_network.tcl
proc pin_slew {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set vertex [lindex [$pin vertices] 0]
  return [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
}
set split_done {}
proc split_slow_nets {target} {
  global dbu split_done
  estimate_parasitics -placement
  set slow {}
  foreach net [clock_nets] {
    # A net split once keeps its loads that were left on it
    if {[$net getName] in $split_done} {
      continue
    }
    set points {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set worst [expr {max($worst, [pin_slew $iterm])}]
        lassign [$iterm getAvgXY] found x y
        lappend points [list $x $y [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      }
    }
    if {$worst > $target && [llength $points] > 1} {
      lappend slow [list [$net getName] $points]
    }
  }
  set inserted 0
  set split 0
  set kept 0
  foreach entry $slow {
    lassign $entry net_name points
    set groups [split_groups $points 6 20]
    if {[llength $groups] == 1 || [llength $groups] == [llength $points]} {
      continue
    }
    incr split
    lappend split_done $net_name
    foreach group $groups {
      set registers 0
      foreach point $group {
        set load_master [[sta::sta_to_db_inst [[lindex $point 2] instance]] getMaster]
        if {![regexp {^(BUF|INV|CKINV|ICG|HB)} [$load_master getName]]} {
          incr registers
        }
      }
      if {!$registers} {
        incr kept [llength $group]
        continue
      }
      set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / double([llength $group]) / $dbu}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]) / $dbu}]
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [lmap point $group {lindex $point 2}] \
        -location [list $x $y] -buffer_name clock_split -net_name clock_split_net
      incr inserted
    }
  }
  puts "Split $split of [llength $slow] clock nets over $target ps with $inserted buffers, $kept clock buffer and gate loads left on their nets"
  return $split
}
set_propagated_clock [all_clocks]
for {set pass 1} {$pass <= 2 && [split_slow_nets 50.0]} {incr pass} {}
detailed_placement -max_displacement {60 60}

# Pad the early leaves of each tree with delay buffers, because the tree
# builder balances the clock-gated branches only coarsely. A buffer goes in
# front of the leaf buffer or clock gate that drives the flops, where its load
# is a single input. The flops of a driver that also feeds other clock buffers
# or gates first get a buffer of their own, because padding the driver would
# delay every leaf below it as well.
proc late_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr {[$path arrival] * 1e12}]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[$iterm isInputSignal] && $pin ne "" && [sta::is_clock $pin]} {
      return $pin
    }
  }
  return ""
}
proc drives_tree {inst} {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match {[BI]*} [[[$iterm getInst] getMaster] getName]]} {
        return 1
      }
    }
  }
  return 0
}
proc pad_clock {clock share} {
  global dbu targets pad_history
  sta::worst_slack_cmd max

  # Group the flops by the leaf buffer or clock gate that drives them
  set loads {}
  set split_pins {}
  set times {}
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[string match ICG* [$master getName]] || [$master isBlock]} {
      continue
    }
    set time [late_arrival $pin]
    lappend arrivals $time
    set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
    if {$driver eq "NULL" || ![string match {[BI]*} [[$driver getMaster] getName]]} {
      continue
    }
    if {[drives_tree $driver]} {
      dict lappend split_pins [$driver getName] $pin
      set key "split [$driver getName]"
      dict set loads $key [list [dict get $split_pins [$driver getName]] [$driver getLocation] BUFx8_ASAP7_75t_L]
    } else {
      set key [$driver getName]
      dict set loads $key [list [list [clock_input $driver]] [$driver getLocation] BUFx2_ASAP7_75t_L]
    }
    dict lappend times $key $time
  }
  set arrivals [lsort -real $arrivals]
  if {![info exists targets($clock)]} {
    set targets($clock) [list [lindex $arrivals [expr {int($share * ([llength $arrivals] - 1))}]] [lindex $arrivals end]]
  }
  lassign $targets($clock) target ceiling

  # Pad each group whose mean is short of the target, as far as its latest flop
  # stays under the latest arrival of the unpadded tree. A buffer in front of a
  # small leaf adds about 20 ps, one in front of a BUFx24 leaf up to 70, and a
  # split-off buffer up to 60, so the first pass adds one buffer and later
  # passes use the gain measured.
  set inserted 0
  dict for {key group_times} $times {
    set mean [expr {[tcl::mathop::+ {*}$group_times] / [llength $group_times]}]
    set latest [tcl::mathfunc::max {*}$group_times]
    lassign [dict get $loads $key] pins location cell
    set split [expr {[lindex $key 0] eq "split"}]
    set gain [expr {$split ? 60.0 : 30.0}]
    if {!$split && [info exists pad_history($key)]} {
      lassign $pad_history($key) last_mean last_count
      set gain [expr {max(5.0, ($mean - $last_mean) / $last_count)}]
    }
    set count [expr {min(int(($target - $mean) / $gain + 0.5), int(($ceiling - $latest) / $gain))}]
    if {$split} {
      set count [expr {min($count, 1)}]
    }
    if {$target - $mean <= 12.0 || $count < 1 || [lindex $pins 0] eq ""} {
      continue
    }
    set pad_history($key) [list $mean $count]
    set x [expr {[lindex $location 0] / double($dbu)}]
    set y [expr {[lindex $location 1] / double($dbu)}]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
        -buffer_name clock_pad -net_name clock_pad_net
    }
    incr inserted $count
  }
  puts [format "Clock %s: target %.1f ps, ceiling %.1f ps, flops from %.1f to %.1f ps, %d buffers" \
    $clock $target $ceiling [lindex $arrivals 0] [lindex $arrivals end] $inserted]
  return $inserted
}

# Aim at the 97th percentile of the first arrivals
set_propagated_clock [all_clocks]
for {set pass 1} {$pass <= 8} {incr pass} {
  estimate_parasitics -placement
  set inserted 0
  foreach clock {core_clk cfg_clk} {
    incr inserted [pad_clock $clock 0.97]
  }
  if {!$inserted} {
    break
  }
}
detailed_placement -max_displacement {60 60}

# Restitch each scan chain so that the flops of one clock leaf follow each
# other. A hop between two leaves sees the derates on up to 400 ps of clock
# path that the leaves do not share, and almost every hop of the chains
# stitched at placement then misses hold at FF. Each chain keeps its flops,
# ends and port buffers, and only nets change here.
source $::env(PROJECT_DIR)/flow/scripts/scan_chain.tcl

# Find each chain's head net and end pin past the port buffers and repeaters,
# which stay where they are
set heads {}
set ends {}
for {set chain 0} {$chain < 16} {incr chain} {
  set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while 1 {
    set loads {}
    foreach iterm [$head getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set repeater [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![regexp {^(BUF|INV|HB)} [[$repeater getMaster] getName]]} {
      break
    }
    set head [[$repeater findITerm Y] getNet]
  }
  dict set heads $chain $head
  set end [$block findBTerm "scan_out\[$chain\]"]
  while 1 {
    set net [$end getNet]
    set repeater [net_driver $net]
    if {$repeater eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$repeater getMaster] getName]] ||
        [llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
      break
    }
    set end [$repeater findITerm A]
  }
  dict set ends $chain $end
}

# Trace each chain from its end back to its head, through buffers and inverters
set chains {}
set traced 0
dict for {chain end} $ends {
  set flops {}
  set net [$end getNet]
  while {$net ne [dict get $heads $chain]} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [llength $flops] > 100000} {
      error "scan chain $chain breaks at net [$net getName]"
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend flops $driver
      set net [[$driver findITerm SI] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "scan chain $chain passes through $master [$driver getName]"
    }
  }
  dict set chains $chain [lreverse $flops]
  incr traced [llength $flops]
}
set scan_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_count
  }
}
if {$traced != $scan_count} {
  error "scan chains hold $traced of $scan_count scan flops"
}

# Unhook every scan input and chain end
set old_nets {}
dict for {chain flops} $chains {
  foreach inst $flops {
    set input [$inst findITerm SI]
    lappend old_nets [[$input getNet] getName]
    $input disconnect
  }
  set end [dict get $ends $chain]
  lappend old_nets [[$end getNet] getName]
  $end disconnect
}

# Link each chain in the order of its clock tree
dict for {chain flops} $chains {
  set clock [expr {$chain == 15 ? "cfg_clk" : "core_clk"}]
  set flops [tree_order [[$block findBTerm $clock] getNet] $flops]
  [dict get $ends $chain] connect [link_chain [dict get $heads $chain] $flops]
}

# Count the hops between clock leaves
set changes 0
dict for {chain flops} $chains {
  foreach inst $flops {
    set source [net_driver [[$inst findITerm SI] getNet]]
    if {[string match SDFH* [[$source getMaster] getName]] && [[$source findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
      incr changes
    }
  }
}
puts "Restitched $traced scan flops in 16 chains, $changes hops between clock leaves"

# Remove the buffers that fed only scan inputs, and the tie-low logic that an
# older stitch left on the scan_out names
for {set chain 0} {$chain < 16} {incr chain} {
  lappend old_nets "scan_out\[$chain\]"
}
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_unused $net
  }
}

write_db $build/4_1_tree.odb
