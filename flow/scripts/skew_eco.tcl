# Clock skew repair on the extracted layout
#
# The tree is built and padded on wire estimates. On the extracted final
# layout of run N8 the registers' late clock arrival at SS spread over
# 83.4 ps: about 50 load_data registers at 572.6 to 574.5 ps, the next
# register at 587.7 ps and the latest at 656.0 ps. pad_early_leaves puts one
# buffer ahead of each clock driver whose earliest register arrives more than
# the target before the latest register, so that early leaves move towards
# the rest. The latest registers are left as they are.

# Clock pins of the flip-flops of one clock, memories and clock gates apart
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

# Late arrival in ps of the rising clock edge at a pin
proc skew_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    error "no arrival at [get_full_name $pin]"
  }
  return [expr {[$path arrival] * 1e12}]
}

# Registers' arrival, grouped by the instance that drives their clock net.
# Returns {latest earliest groups}, groups a dict driver -> {min max count}.
proc skew_groups {clock_name} {
  # Arrivals are read after a full timing update
  sta::worst_slack_cmd max
  set groups {}
  set latest -1e9
  set earliest 1e9
  foreach pin [skew_register_pins $clock_name] {
    set time [skew_arrival $pin]
    set latest [expr {max($latest, $time)}]
    set earliest [expr {min($earliest, $time)}]
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
    if {$driver eq ""} {
      continue
    }
    if {[dict exists $groups $driver]} {
      lassign [dict get $groups $driver] low high count
      dict set groups $driver [list [expr {min($low, $time)}] [expr {max($high, $time)}] [expr {$count + 1}]]
    } else {
      dict set groups $driver [list $time $time 1]
    }
  }
  return [list $latest $earliest $groups]
}

# Pad every early leaf once. target_ps is the spread to reach; room_ps is the
# delay that a pad may add, so a leaf whose latest register would then pass
# the block's latest is left alone.
proc pad_early_leaves {clock_name target_ps room_ps cell} {
  set block [ord::get_db_block]
  lassign [skew_groups $clock_name] latest earliest groups
  puts [format "Skew repair: %s registers from %.1f to %.1f ps (%.1f ps), target %.1f ps" \
    $clock_name $earliest $latest [expr {$latest - $earliest}] $target_ps]
  set threshold [expr {$latest - $target_ps}]
  set padded 0
  dict for {driver figures} $groups {
    lassign $figures low high count
    if {$low >= $threshold} {
      continue
    }
    if {$high + $room_ps > $latest} {
      puts [format "  %s: %d registers at %.1f to %.1f ps, left alone (no room)" $driver $count $low $high]
      continue
    }
    set inst [$block findInst $driver]
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      puts "  $driver: no clock input, left alone"
      continue
    }
    # The pad takes over the driver's clock input; it stands on the driver's
    # place and the ECO's legalization moves it to a free site
    set parent [$input getNet]
    # The repair stages leave the clock cells dont_touch; protect_clock_network
    # marks them again after the pads
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $cell] skew_pad_$padded]
    set pad_net [odb::dbNet_create $block skew_pad_net_$padded]
    $pad_net setSigType CLOCK
    $input disconnect
    $input connect $pad_net
    [$pad findITerm A] connect $parent
    [$pad findITerm Y] connect $pad_net
    $pad setLocation {*}[$inst getLocation]
    $pad setPlacementStatus PLACED
    $inst setDoNotTouch $kept
    puts [format "  %s: %d registers at %.1f to %.1f ps, padded by skew_pad_%d" $driver $count $low $high $padded]
    incr padded
  }
  lassign [skew_groups $clock_name] latest earliest groups
  puts [format "Skew repair: %d pads; %s registers from %.1f to %.1f ps (%.1f ps) before routing" \
    $padded $clock_name $earliest $latest [expr {$latest - $earliest}]]
  return $padded
}
