# Clock skew repair by threshold voltage
#
# skew_vt_swap takes the registers whose latest clock arrival lies more than
# target_ps after the earliest register's and swaps the buffers of their
# clock path, from the leaf up, to the fastest flavour (SL). A swap is kept
# only where that register's arrival falls, no register's arrival comes
# earlier than the earliest before it, and none comes later than the latest.
# A swap keeps the cell's footprint, pins and routing.
#
# On run N10's extracted layout ten registers under five leaf nets lay 6 to
# 23 ps beyond the rest at SS (three clock_split buffers of one or two
# registers behind one leaf of lane 12's clock gate, one behind two
# clock_pad buffers in lane 31, and a leaf of five registers), and set the
# skew at 90.6 ps; the rest of the registers spread over 67.8 ps.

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

# Latest rising arrival at a clock pin in ps, over the corners loaded
proc skew_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {[$path arrival] * 1e12}]
}

proc skew_range {pins} {
  # Bring arrivals up to date after a swap
  sta::worst_slack_cmd max
  set earliest 1e9
  set latest -1e9
  foreach pin $pins {
    set time [skew_arrival $pin]
    set earliest [expr {min($earliest, $time)}]
    set latest [expr {max($latest, $time)}]
  }
  return [list $earliest $latest]
}

# The buffers and inverters that carry the clock to a register, leaf first
proc skew_clock_chain {inst} {
  set chain {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      break
    }
    lappend chain $driver
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $chain
}

proc skew_vt_swap {clock_name target_ps} {
  set pins [skew_register_pins $clock_name]
  lassign [skew_range $pins] earliest latest
  puts [format "Skew by threshold voltage: %d registers, latest arrival %.1f to %.1f ps, skew %.1f ps, target %.1f ps" \
    [llength $pins] $earliest $latest [expr {$latest - $earliest}] $target_ps]
  set late {}
  foreach pin $pins {
    set time [skew_arrival $pin]
    if {$time > $earliest + $target_ps} {
      lappend late [list $time [get_full_name $pin]]
    }
  }
  set kept 0
  set tried 0
  foreach item [lsort -real -decreasing -index 0 $late] {
    set pin [sta::find_pin [lindex $item 1]]
    set inst [sta::sta_to_db_inst [$pin instance]]
    foreach buffer [skew_clock_chain $inst] {
      sta::worst_slack_cmd max
      if {[skew_arrival $pin] <= $earliest + $target_ps} {
        break
      }
      set old [[$buffer getMaster] getName]
      set faster [vt_fastest $old]
      if {$faster eq "" || [get_lib_cells -quiet */$faster] eq ""} {
        continue
      }
      # The tree stages mark clock cells dont_touch, which bars a swap
      set dont_touch [$buffer isDoNotTouch]
      $buffer setDoNotTouch 0
      set sta_name [string map {\\ ""} [$buffer getName]]
      sta::worst_slack_cmd max
      set before [skew_arrival $pin]
      vt_replace $sta_name $faster
      incr tried
      lassign [skew_range $pins] new_earliest new_latest
      set after [skew_arrival $pin]
      if {$after < $before && $new_earliest >= $earliest && $new_latest <= $latest} {
        puts [format "Skew swap kept: %s %s to %s, %s %.1f to %.1f ps" [$buffer getName] $old $faster [lindex $item 1] $before $after]
        set latest $new_latest
        incr kept
      } else {
        vt_replace $sta_name $old
      }
      $buffer setDoNotTouch $dont_touch
    }
  }
  lassign [skew_range $pins] earliest latest
  puts [format "Skew by threshold voltage: %d of %d swaps kept, latest arrival %.1f to %.1f ps, skew %.1f ps" \
    $kept $tried $earliest $latest [expr {$latest - $earliest}]]
  return $kept
}
