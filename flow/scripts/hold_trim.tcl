# Delay cells on setup-failing paths
#
# Hold repair inserts whole delay cells, mostly HB4xp67, so a path can end
# with far more hold slack than its margin. On the through bus's inputs that
# costs setup: in run F15, after the global-route stage's repairs, the path
# from thru_in_data[72] held two HB4xp67 (114 to 119 ps each at SS) and had
# +52 ps of hold at FF against -28 ps of setup at SS.
#
# trim_delay_cells takes the delay cells (HB*) on the worst path of each
# endpoint with less than setup_target_ps of setup slack and tries each in
# turn as BUFx2, HB1xp67, HB2xp67 and HB3xp67 of its own flavour. A master
# qualifies where the worst hold slack through the cell's output stays at or
# above hold_margin_ps and no other load of the net that drives the cell
# falls below that margin (or below its own slack, where that was lower). Of
# those, it keeps the slowest that brings the endpoint to the target, else
# the one with the most setup slack if that beats the original, and it stops
# on an endpoint once the target is reached. Clock and dont_touch cells are
# left alone.

proc trim_candidates {master_name} {
  if {![regexp {^HB[1-4]xp67_ASAP7_75t_(SL|L|R)$} $master_name -> flavour]} {
    return {}
  }
  set candidates {}
  foreach name [list BUFx2_ASAP7_75t_$flavour HB1xp67_ASAP7_75t_$flavour \
                  HB2xp67_ASAP7_75t_$flavour HB3xp67_ASAP7_75t_$flavour] {
    if {$name ne $master_name} {
      lappend candidates $name
    }
  }
  return $candidates
}

proc trim_output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  error "delay cell [$inst getName] has no output pin"
}

# The other loads of the net that drives the cell, with their hold slack:
# a smaller input pin speeds up that net
proc trim_neighbours {inst} {
  set neighbours {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {$load ne $iterm && [$load isInputSignal]} {
        set pin [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        lappend neighbours [list $pin [get_property $pin slack_min]]
      }
    }
  }
  return $neighbours
}

# True if no neighbour falls below the margin, or below its own hold slack
# where that was already under the margin
proc trim_neighbours_hold {neighbours hold_margin_ps} {
  foreach item $neighbours {
    lassign $item pin before
    if {[get_property $pin slack_min] < min($before, $hold_margin_ps)} {
      return 0
    }
  }
  return 1
}

proc trim_swap {inst master_name} {
  set lib_cell [lindex [get_lib_cells */$master_name] 0]
  if {$lib_cell eq ""} {
    error "no library cell $master_name"
  }
  replace_cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] $lib_cell
}

proc trim_delay_cells {setup_target_ps hold_margin_ps} {
  set block [ord::get_db_block]
  # find_timing_paths takes the slack in the library's unit, ps
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $setup_target_ps]
  # Read the paths before any swap, since a swap ends their objects
  set work {}
  foreach end $ends {
    set endpoint [[$end path] pin]
    set cells {}
    foreach pin [[$end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst isDoNotTouch] || ![llength [trim_candidates [[$inst getMaster] getName]]]} {
        continue
      }
      lappend cells $inst
    }
    if {[llength $cells]} {
      lappend work [list [get_full_name $endpoint] $cells]
    }
  }
  puts "Delay-cell trim: [llength $ends] endpoints under $setup_target_ps ps of setup, [llength $work] with delay cells"
  set trimmed 0
  foreach item $work {
    lassign $item endpoint_name cells
    set endpoint [sta::find_pin $endpoint_name]
    foreach inst $cells {
      if {[get_property $endpoint slack_max] >= $setup_target_ps} {
        break
      }
      set original [[$inst getMaster] getName]
      set output [trim_output_pin $inst]
      set neighbours [trim_neighbours $inst]
      # Keep the slowest master that reaches the target, else the fastest
      # that does better than the original
      set reaching {}
      set best $original
      set best_setup [get_property $endpoint slack_max]
      foreach candidate [trim_candidates $original] {
        trim_swap $inst $candidate
        set hold [get_property $output slack_min]
        set setup [get_property $endpoint slack_max]
        if {$hold < $hold_margin_ps || ![trim_neighbours_hold $neighbours $hold_margin_ps]} {
          continue
        }
        if {$setup >= $setup_target_ps} {
          lappend reaching [list $hold $candidate]
        }
        if {$setup > $best_setup} {
          set best $candidate
          set best_setup $setup
        }
      }
      if {[llength $reaching]} {
        set best [lindex [lsort -real -decreasing -index 0 $reaching] 0 1]
      }
      trim_swap $inst $best
      if {$best ne $original} {
        incr trimmed
        puts [format "  %-40s %-20s %s to %s: setup %.2f ps, hold %.2f ps" $endpoint_name \
          [$inst getName] $original $best [get_property $endpoint slack_max] [get_property $output slack_min]]
      }
    }
  }
  puts "Delay cells trimmed: $trimmed"
  return $trimmed
}
