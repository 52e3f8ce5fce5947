# Hold and slew repair by threshold voltage
#
# The kit's flavours from fastest to slowest are SL (super-low threshold),
# L (low) and R (regular). A swap keeps the cell's footprint, pins and
# routing, so it needs no new routing.
#
# hold_vt_swap takes the cells of each path that misses hold by less than
# margin_ps and swaps them one flavour slower, the launching register
# included, keeping a swap only where the path's hold slack rises, the
# block's total negative hold slack does not fall, and the worst setup slack
# of the block stays at or above floor_ps (or where it was). Clock cells,
# memories and dont_touch cells are left alone.
#
# slew_vt_swap takes the driver of each pin over its slew limit at the slow
# corner and swaps it to the fastest flavour, keeping a swap only where the
# driven net's slew falls and the block's total negative hold slack does not.
# Every pin left over the limit is printed with its driver and the reason
# that the step had no move for it.
#
# Up to run N10 the slower flavour of R was taken to be L, which is faster,
# and registers were left out: the ECO kept 0 of 14 swaps, since each made
# hold worse (an inverter R to L took the magnitude memory's write enable
# from -4.0 to -8.9 ps at FF), and the margin was read in seconds where the
# library's unit is the picosecond, so only endpoints below 0 were taken.

proc vt_flavour_swap {master_name from to} {
  if {[regsub "_ASAP7_75t_${from}\$" $master_name "_ASAP7_75t_${to}" swapped]} {
    return $swapped
  }
  return ""
}

proc hold_vt_slower {master_name} {
  foreach {from to} {SL L L R} {
    set slower [vt_flavour_swap $master_name $from $to]
    if {$slower ne ""} {
      return $slower
    }
  }
  return ""
}

proc vt_fastest {master_name} {
  foreach from {L R} {
    set faster [vt_flavour_swap $master_name $from SL]
    if {$faster ne ""} {
      return $faster
    }
  }
  return ""
}

# Replace a cell's master by the flavour named, from the first library that
# has it; the STA corners map it to their own libraries
proc vt_replace {sta_name master_name} {
  replace_cell [get_cells [string map {[ \\[ ] \\]} $sta_name]] [lindex [get_lib_cells */$master_name] 0]
}

# Swap a cell to the master named and keep the swap only where the
# endpoint's hold slack rises, the block's total negative hold slack does not
# fall, and the worst setup slack stays at or above floor_ps (or where it
# was); otherwise restore the old master. The variable named by change_var
# gets the endpoint's hold slack before and after, in ps.
proc hold_swap_kept {sta_name old new endpoint floor_ps change_var} {
  upvar 1 $change_var change
  set setup_before [sta::worst_slack_cmd max]
  set tns_before [sta::total_negative_slack_cmd min]
  set hold_before [get_property [sta::find_pin $endpoint] slack_min]
  vt_replace $sta_name $new
  set setup_after [sta::worst_slack_cmd max]
  set tns_after [sta::total_negative_slack_cmd min]
  set hold_after [get_property [sta::find_pin $endpoint] slack_min]
  set change "$hold_before to $hold_after"
  if {$hold_after > $hold_before && $tns_after >= $tns_before
      && ($setup_after >= $floor_ps * 1e-12 || $setup_after >= $setup_before)} {
    return 1
  }
  vt_replace $sta_name $old
  return 0
}

proc hold_vt_swap {margin_ps floor_ps} {
  set block [ord::get_db_block]
  set kept 0
  set tried 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    # find_timing_paths takes the slack in the library's unit, ps
    set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin_ps]
    puts "Hold by threshold voltage, pass $pass: [llength $ends] endpoints under $margin_ps ps"
    if {![llength $ends]} {
      break
    }
    # Read the paths before any swap, since a swap ends their objects
    set work {}
    foreach end $ends {
      set endpoint [get_full_name [[$end path] pin]]
      set cells {}
      foreach pin [[$end path] pins] {
        # The driver pins of the path's cells, the launching register's too
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
          continue
        }
        lappend cells [[$iterm getInst] getName] [get_full_name [$pin instance]]
      }
      lappend work [list $endpoint $cells]
    }
    set kept_in_pass 0
    foreach item $work {
      lassign $item endpoint cells
      foreach {db_name sta_name} $cells {
        set inst [$block findInst $db_name]
        set master [$inst getMaster]
        if {[$inst isDoNotTouch] || [$master isBlock]} {
          continue
        }
        set slower [hold_vt_slower [$master getName]]
        if {$slower eq "" || [get_lib_cells -quiet */$slower] eq ""} {
          continue
        }
        set old [$master getName]
        incr tried
        if {[hold_swap_kept $sta_name $old $slower $endpoint $floor_ps change]} {
          puts "Hold swap kept: $db_name $old to $slower, $endpoint $change ps"
          incr kept
          incr kept_in_pass
        }
      }
    }
    if {!$kept_in_pass} {
      break
    }
  }
  puts "Hold by threshold voltage: $kept of $tried swaps kept"
  return $kept
}

# Pins over their slew limit, from the checker's report, each with its limit
# and slew in ps (the slow corner's slews are the largest)
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin limit slew]
        && ![dict exists $pins $pin]} {
      dict set pins $pin [list $limit $slew]
    }
  }
  return $pins
}

proc slew_vt_swap {} {
  set block [ord::get_db_block]
  set kept 0
  set tried 0
  set violators [slew_violators]
  puts "Slew by threshold voltage: [dict size $violators] pins over the limit"

  # Find the driver of each pin; a net that a port drives has no driver cell
  set drivers {}
  set pin_driver {}
  foreach name [dict keys $violators] {
    set pin [sta::find_pin $name]
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver ne ""} {
      dict set drivers [get_full_name $driver] 1
      dict set pin_driver $name [get_full_name $driver]
    }
  }

  # Try the fastest flavour on each driver, and note why a driver has no move
  set reasons {}
  foreach driver [dict keys $drivers] {
    set iterm [sta::sta_to_db_pin [sta::find_pin $driver]]
    if {$iterm eq "NULL"} {
      dict set reasons $driver "the driver is not a cell of the layout"
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set reasons $driver "the driver is a memory"
      continue
    }
    if {[$inst isDoNotTouch]} {
      dict set reasons $driver "the driver is dont_touch (clock network)"
      continue
    }
    set faster [vt_fastest [$master getName]]
    if {$faster eq ""} {
      if {[string match *_SL [$master getName]]} {
        dict set reasons $driver "the driver is already the fastest flavour"
      } else {
        dict set reasons $driver "the driver has no SL flavour"
      }
      continue
    }
    if {[get_lib_cells -quiet */$faster] eq ""} {
      dict set reasons $driver "no library loaded has $faster"
      continue
    }
    set sta_name [get_full_name [[sta::find_pin $driver] instance]]
    set slew_before [get_property [sta::find_pin $driver] slew_max]
    set tns_before [sta::total_negative_slack_cmd min]
    set old [$master getName]
    vt_replace $sta_name $faster
    incr tried
    set slew_after [get_property [sta::find_pin $driver] slew_max]
    set tns_after [sta::total_negative_slack_cmd min]
    if {$slew_after < $slew_before && $tns_after >= $tns_before} {
      puts "Slew swap kept: [$inst getName] $old to $faster, $driver $slew_before to $slew_after ps"
      dict set reasons $driver "still over the limit after the swap to SL"
      incr kept
    } else {
      vt_replace $sta_name $old
      if {$slew_after >= $slew_before} {
        dict set reasons $driver [format "SL gives %.1f ps at the driver against %.1f ps" $slew_after $slew_before]
      } else {
        dict set reasons $driver [format "a swap to SL would break hold by %.2f ps of total negative slack (%.2f to %.2f ps)" \
          [expr {($tns_before - $tns_after) * 1e12}] [expr {$tns_before * 1e12}] [expr {$tns_after * 1e12}]]
      }
    }
  }

  # Name every pin still over the limit, its driver and the reason
  set left [slew_violators]
  dict for {name figures} $left {
    lassign $figures limit slew
    set pin [sta::find_pin $name]
    set memory_input ""
    if {![$pin is_top_level_port] && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      set memory_input ", a memory input"
    }
    if {![dict exists $pin_driver $name]} {
      puts "Slew left over the limit: $name$memory_input, $slew ps (limit $limit ps): the net has no driver cell"
      continue
    }
    set driver [dict get $pin_driver $name]
    set iterm [sta::sta_to_db_pin [sta::find_pin $driver]]
    set description [expr {$iterm eq "NULL" ? $driver : "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"}]
    set reason [expr {[dict exists $reasons $driver] ? [dict get $reasons $driver] : "the pin was not over the limit before the step"}]
    puts "Slew left over the limit: $name$memory_input, $slew ps (limit $limit ps), driver $description: $reason"
  }
  puts "Slew by threshold voltage: $kept of $tried swaps kept, [dict size $left] pins left over the limit"
  return $kept
}

# memory_clock_hold_swap takes each memory input that is still under
# margin_ps of hold after hold_vt_swap and swaps the buffer that drives the
# memory's clock pin to the fastest flavour, so that the memory samples
# earlier. A swap is kept only where the pin's hold slack rises, the block's
# total negative hold slack does not fall, and the worst setup slack stays at
# or above floor_ps (or where it was). In run N16 the hold step left
# u_core.u_sign.u_ram's write data at -0.01 ps at FF with every cell of the
# path already at the slowest flavour (register, HB4xp67 and INVx1 all R),
# while its setup slack was 640 ps; the memory's clock buffer drove 26 fF
# of wire with 86 ps of delay at FF. The buffer is a clock cell, held
# dont_touch since the skew step, and is released for the swap alone.
proc memory_clock_hold_swap {margin_ps floor_ps} {
  set block [ord::get_db_block]
  set kept 0
  set tried 0
  set buffers {}
  foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                 -slack_max $margin_ps] {
    set iterm [sta::sta_to_db_pin [[$end path] pin]]
    if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set memory [$iterm getInst]
    set clock_net [[$memory findITerm clk] getNet]
    set driver ""
    foreach load [$clock_net getITerms] {
      if {[$load getIoType] eq "OUTPUT"} {
        set driver [$load getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    dict lappend buffers [$driver getName] [get_full_name [[$end path] pin]]
  }
  puts "Memory clock buffers behind memory inputs under $margin_ps ps of hold: [dict size $buffers]"
  dict for {name endpoints} $buffers {
    set inst [$block findInst $name]
    set old [[$inst getMaster] getName]
    set faster [vt_fastest $old]
    if {$faster eq "" || [get_lib_cells -quiet */$faster] eq ""} {
      puts "Memory clock buffer $name ($old) has no faster flavour"
      continue
    }
    set endpoint [lindex $endpoints 0]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    incr tried
    if {[hold_swap_kept $name $old $faster $endpoint $floor_ps change]} {
      puts "Memory clock swap kept: $name $old to $faster, $endpoint $change ps"
      incr kept
    }
    $inst setDoNotTouch $held
  }
  puts "Memory clock swaps: $kept of $tried kept"
  return $kept
}
