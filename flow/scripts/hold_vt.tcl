# Hold repair by threshold voltage
#
# hold_vt_swap takes the cells of each path that misses hold by less than
# margin_ps and swaps them one flavour slower (SL to R, R to L), keeping a
# swap only where the path's hold slack rises and the worst setup slack of
# the block stays at or above floor_ps (or where it was). Registers, clock
# cells and dont_touch cells are left alone.

proc hold_vt_slower {master_name} {
  if {[regsub {_ASAP7_75t_SL$} $master_name {_ASAP7_75t_R} slower]} {
    return $slower
  }
  if {[regsub {_ASAP7_75t_R$} $master_name {_ASAP7_75t_L} slower]} {
    return $slower
  }
  return ""
}

proc hold_vt_swap {margin_ps floor_ps} {
  set block [ord::get_db_block]
  set kept 0
  set tried 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max [expr {$margin_ps * 1e-12}]]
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
        # The driver pins of the path's standard cells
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
        if {[$inst isDoNotTouch] || [$master isSequential] || [$master isBlock]} {
          continue
        }
        set slower [hold_vt_slower [$master getName]]
        if {$slower eq "" || [get_lib_cells -quiet */$slower] eq ""} {
          continue
        }
        set cell [get_cells [string map {[ \\[ ] \\]} $sta_name]]
        set setup_before [sta::worst_slack_cmd max]
        set hold_before [get_property [sta::find_pin $endpoint] slack_min]
        set old [$master getName]
        replace_cell $cell [lindex [get_lib_cells */$slower] 0]
        incr tried
        set setup_after [sta::worst_slack_cmd max]
        set hold_after [get_property [sta::find_pin $endpoint] slack_min]
        if {$hold_after > $hold_before && ($setup_after >= $floor_ps * 1e-12 || $setup_after >= $setup_before)} {
          incr kept
          incr kept_in_pass
        } else {
          replace_cell $cell [lindex [get_lib_cells */$old] 0]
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
