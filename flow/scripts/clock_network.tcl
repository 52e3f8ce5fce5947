# Clock network

# Collect every net from the clock ports down through buffers, inverters,
# delay cells and clock gates
proc clock_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend pending [[$block findBTerm [get_full_name $source]] getNet]
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|ICG|HB)} [[[$iterm getInst] getMaster] getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

# Keep timing repair off the built trees. Repair otherwise swaps clock
# buffers to SLVT and resizes clock gates to mend a path, which moves whole
# branches: in run N8 this took the skew from 67 ps to 113 ps.
proc protect_clock_network {} {
  set names {}
  foreach net [clock_nets] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend names [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]
      }
    }
  }
  set cells [get_cells $names]
  set_dont_touch $cells
  puts "Kept repair off [llength $cells] clock network cells"
}
