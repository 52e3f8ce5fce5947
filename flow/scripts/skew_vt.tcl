# Clock skew repair by threshold voltage
#
# skew_vt_swap takes the registers whose latest clock arrival lies more than
# target_ps after the earliest register's at any of the corners named, and
# swaps the buffers and clock gates of their clock path, from the leaf up, to
# the fastest flavour (SL). Each cell is tried once. A swap is kept only where
# that register arrives earlier at every corner, and at no corner does any
# register arrive earlier than the earliest before it or later than the
# latest. A swap keeps the cell's footprint, pins and routing.
#
# On run N10's extracted layout ten registers under five leaf nets lay 6 to
# 23 ps beyond the rest at SS (three clock_split buffers of one or two
# registers behind one leaf of lane 12's clock gate, one behind two
# clock_pad buffers in lane 31, and a leaf of five registers), and set the
# skew at 90.6 ps; the rest of the registers spread over 67.8 ps. Up to run
# N12 the step read the latest arrival over both corners, which is always
# the SS one: N12 came out at 69.9 ps at SS and 83.3 ps at FF, where the
# delay registers of lanes 4 to 6 under six leaves of one clock gate arrive
# last. Reading each corner on its own, N13's step took FF to 71.8 ps on the
# ECO's extraction with SS unchanged at 69.9 ps.

# Clock pins of the edge-triggered registers of a clock, memories and clock
# gates left out, as the skew check counts them
proc skew_register_pins {clock_name} {
  set pins {}
  foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Latest rising arrivals at a register's clock pin in ps, one for each corner
# named. Each path on the pin's vertex carries a tag whose second word names
# its corner, for example "20 slow ^max core_clk ^ (clock prop) ..."; the
# worst arrival over all corners would be the slow one's, which hides a
# spread at the fast corner.
proc skew_arrivals {pin corners} {
  set vertex [lindex [$pin vertices] 0]
  set times [dict create]
  set iterator [$vertex path_iterator rise max]
  while {[$iterator has_next]} {
    set path [$iterator next]
    set corner [lindex [$path tag] 1]
    set arrival [expr {[$path arrival] * 1e12}]
    if {![dict exists $times $corner] || $arrival > [dict get $times $corner]} {
      dict set times $corner $arrival
    }
  }
  $iterator finish
  set result {}
  foreach corner $corners {
    if {![dict exists $times $corner]} {
      error "no clock arrival at [get_full_name $pin] at corner $corner"
    }
    lappend result [dict get $times $corner]
  }
  return $result
}

# Earliest and latest arrival at each corner, as a list of pairs in the order
# of the corners
proc skew_range {pins corners} {
  # Bring arrivals up to date after a swap
  sta::worst_slack_cmd max
  set earliest [lrepeat [llength $corners] 1e9]
  set latest [lrepeat [llength $corners] -1e9]
  foreach pin $pins {
    set index 0
    foreach time [skew_arrivals $pin $corners] {
      lset earliest $index [expr {min([lindex $earliest $index], $time)}]
      lset latest $index [expr {max([lindex $latest $index], $time)}]
      incr index
    }
  }
  return [lmap first $earliest last $latest {list $first $last}]
}

proc skew_report {label corners ranges} {
  foreach corner $corners range $ranges {
    lassign $range earliest latest
    puts [format "%s, corner %s: latest arrival %.1f to %.1f ps, skew %.1f ps" \
      $label $corner $earliest $latest [expr {$latest - $earliest}]]
  }
}

# The buffers, inverters and clock gates that carry the clock to a register,
# leaf first. A gate's clock comes in on CLK, a buffer's on A.
proc skew_clock_chain {inst} {
  set chain {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      set input [$driver findITerm A]
    } elseif {[string match ICG* $master]} {
      set input [$driver findITerm CLK]
    } else {
      break
    }
    lappend chain $driver
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $chain
}

# How far a register lies beyond the target at its worst corner, in ps
proc skew_excess {pin corners ranges target_ps} {
  set excess -1e9
  foreach time [skew_arrivals $pin $corners] range $ranges {
    set excess [expr {max($excess, $time - [lindex $range 0] - $target_ps)}]
  }
  return $excess
}

proc skew_vt_swap {clock_name target_ps corners} {
  set pins [skew_register_pins $clock_name]
  set ranges [skew_range $pins $corners]
  puts [format "Skew by threshold voltage: %d registers, target %.1f ps" [llength $pins] $target_ps]
  skew_report "Before the swaps" $corners $ranges
  set late {}
  foreach pin $pins {
    set excess [skew_excess $pin $corners $ranges $target_ps]
    if {$excess > 0} {
      lappend late [list $excess [get_full_name $pin]]
    }
  }
  puts "Skew by threshold voltage: [llength $late] registers beyond the target"
  set kept 0
  set tried 0
  # A cell is tried once: late registers share the upper part of their chains
  set done [dict create]
  foreach item [lsort -real -decreasing -index 0 $late] {
    set pin [sta::find_pin [lindex $item 1]]
    set inst [sta::sta_to_db_inst [$pin instance]]
    foreach cell [skew_clock_chain $inst] {
      sta::worst_slack_cmd max
      if {[skew_excess $pin $corners $ranges $target_ps] <= 0} {
        break
      }
      if {[dict exists $done [$cell getName]]} {
        continue
      }
      dict set done [$cell getName] 1
      set old [[$cell getMaster] getName]
      set faster [vt_fastest $old]
      if {$faster eq "" || [get_lib_cells -quiet */$faster] eq ""} {
        continue
      }
      # The tree stages mark clock cells dont_touch, which bars a swap
      set dont_touch [$cell isDoNotTouch]
      $cell setDoNotTouch 0
      set sta_name [string map {\\ ""} [$cell getName]]
      set before [skew_arrivals $pin $corners]
      vt_replace $sta_name $faster
      incr tried
      set new_ranges [skew_range $pins $corners]
      set after [skew_arrivals $pin $corners]
      # Keep the swap where the register arrives earlier at every corner and
      # no corner's earliest comes earlier or its latest later
      set good 1
      foreach time $before now $after range $ranges new_range $new_ranges {
        lassign $range earliest latest
        lassign $new_range new_earliest new_latest
        if {$now >= $time || $new_earliest < $earliest || $new_latest > $latest} {
          set good 0
        }
      }
      if {$good} {
        puts [format "Skew swap kept: %s %s to %s, %s %s to %s ps" [$cell getName] $old $faster [lindex $item 1] \
          [join [lmap time $before {format %.1f $time}] /] [join [lmap time $after {format %.1f $time}] /]]
        set ranges $new_ranges
        incr kept
      } else {
        vt_replace $sta_name $old
      }
      $cell setDoNotTouch $dont_touch
    }
  }
  set ranges [skew_range $pins $corners]
  puts "Skew by threshold voltage: $kept of $tried swaps kept"
  skew_report "After the swaps" $corners $ranges
  return $kept
}
