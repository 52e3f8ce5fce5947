# Clock skew at the registers

set corner_tags [list "" $::env(SKEW_CORNER)]
set clock_tree_built 1
source $::env(PROJECT_DIR)/flow/scripts/setup.tcl
set block [ord::get_db_block]
set clock_name core_clk
set limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 80.0}]

# Load parasitics, extracted where the stage gives a SPEF
if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
  read_spef $::env(SKEW_SPEF)
  set source "extracted ($::env(SKEW_SPEF))"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set source "placement estimate"
}
puts "Clock $clock_name, corner $::env(SKEW_CORNER), $source, limit $limit ps"

# Collect the flops' clock pins, memories apart and clock gates left out
sta::worst_slack_cmd max
set register_pins {}
set memory_pins {}
foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master isBlock]} {
    lappend memory_pins $pin
  } elseif {![string match ICG* [$master getName]]} {
    lappend register_pins $pin
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "" && [$iterm isInputSignal] && [sta::is_clock $pin] && $pin ni $memory_pins} {
        lappend memory_pins $pin
      }
    }
  }
}
if {![llength $register_pins]} {
  puts "FAIL no register is clocked by $clock_name"
  exit 1
}

# Read the rising edge at each pin, late and early
proc arrivals {pins side} {
  set times {}
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
    if {$path eq "NULL" || $path eq ""} {
      puts "FAIL no $side arrival at [get_full_name $pin]"
      exit 1
    }
    lappend times [list [expr {[$path arrival] * 1e12}] [get_full_name $pin]]
  }
  return [lsort -real -index 0 $times]
}

# Report insertion and skew
set failed 0
foreach side {max min} {
  set times [arrivals $register_pins $side]
  lassign [lindex $times 0] earliest earliest_pin
  lassign [lindex $times end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  puts [format "%s: %d registers, insertion %.1f to %.1f ps, skew %.1f ps" \
    [expr {$side eq "max" ? "late" : "early"}] [llength $times] $earliest $latest $skew]
  puts "  earliest $earliest_pin"
  puts "  latest   $latest_pin"
  if {$latest <= 0.0} {
    puts "FAIL the clock is ideal or has no tree"
    set failed 1
  }
  if {$skew > $limit} {
    puts [format "FAIL skew %.1f ps is over the limit of %.1f ps" $skew $limit]
    set failed 1
  }
  if {[llength $memory_pins]} {
    set memory_times [arrivals $memory_pins $side]
    puts [format "  memories: %d, insertion %.1f to %.1f ps" [llength $memory_times] \
      [lindex $memory_times 0 0] [lindex $memory_times end 0]]
  }
}
if {$failed} {
  exit 1
}
puts "PASS $clock_name skew at corner $::env(SKEW_CORNER)"
