# Port timing of the routed block at one corner

proc fail_to_run {message} {
  puts "\[liberty\] ERROR $message"
  puts "\[liberty\] RESULT FAIL (check could not run)"
  exit 2
}

foreach name {CHECK_DB CHECK_SPEF CHECK_CORNER CHECK_PORTS} {
  if {![info exists ::env($name)]} {
    fail_to_run "$name is not set"
  }
}
foreach name {CHECK_DB CHECK_SPEF CHECK_PORTS} {
  if {![file exists $::env($name)]} {
    fail_to_run "$::env($name) not found"
  }
}

# Time the block as the views were written, without the SDC's driving cells
set corner_tags [list "" $::env(CHECK_CORNER)]
proc set_driving_cell {args} {}
set ::env(FLOW_BUILD) [file dirname $::env(CHECK_DB)]
set ::env(STAGE_INPUT) [file tail $::env(CHECK_DB)]
set ::env(THREADS) 1
puts "\[liberty\] database $::env(CHECK_DB) at $::env(CHECK_CORNER)"
source $::env(PROJECT_DIR)/flow/scripts/setup.tcl
set_propagated_clock [all_clocks]

# Load the sampled outputs before the parasitics, because a load set after read_spef is timed wrongly
set stream [open $::env(CHECK_PORTS)]
set lines [split [string trim [read $stream]] \n]
close $stream
puts "\[liberty\] [llength $lines] ports to measure"
foreach line $lines {
  lassign $line direction port detail load
  if {$direction eq "output" && [get_ports -quiet $port] ne ""} {
    set_load $load [get_ports $port]
  }
}
read_spef $::env(CHECK_SPEF)
puts "\[liberty\] parasitics from $::env(CHECK_SPEF)"

# Drop the uncertainty and the derates, which write_timing_model leaves out of every arc
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach memory $memories {
  set_timing_derate -cell_delay -early 1.0 [get_lib_cells */$memory]
  set_timing_derate -cell_delay -late 1.0 [get_lib_cells */$memory]
}
puts "\[liberty\] clock uncertainty and derates set to none, as in the timing model"

# Lift the set_max_delay bounds from the ports, since the model times every port against its clock
unset_path_exceptions -setup -from [all_inputs]
puts "\[liberty\] path delays from the ports lifted"

# Worst path end of one transition at a port, or none; from an input, only
# to the registers of the clock given
proc worst_end {side direction transition port {clock ""}} {
  set option [expr {$direction eq "from" ? "-${transition}_from" : "-${transition}_to"}]
  set to [expr {$clock eq "" ? {} : [list -to [get_clocks $clock]]}]
  set worst ""
  foreach end [find_timing_paths $option [get_ports $port] {*}$to -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {[$end is_unconstrained]} continue
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

proc picoseconds {seconds} {
  return [format %.4f [expr {$seconds * 1e12}]]
}

# Measure each listed port against the clock edge at its clock port
foreach line $lines {
  lassign $line direction port detail load
  if {[get_ports -quiet $port] eq ""} {
    puts "\[liberty\] MEASURE $port missing"
    continue
  }
  if {$direction eq "bare"} {
    # Look for a constrained path of each kind that the model left out
    set held [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
    set bterm [[ord::get_db_block] findBTerm $port]
    set use [expr {$bterm eq "NULL" ? "NONE" : [$bterm getSigType]}]
    foreach kind [split $detail ,] {
      set search [dict get {setup {max from} hold {min from} output {max to}} $kind]
      set found 0
      foreach transition {rise fall} {
        if {[worst_end {*}$search $transition $port] ne ""} {
          set found 1
        }
      }
      puts "\[liberty\] MEASURE $port bare $kind timed $found held [expr {$held in {"" X} ? "none" : $held}] use $use"
    }
  } elseif {$direction eq "input"} {
    # Counted from the clock of the arc, so that a path to that clock's
    # registers is a path within one clock, and measured to those registers
    # only: the bounds between the clocks stay on paths to the other clock's.
    set_input_delay 0 -clock $detail [get_ports $port]
    foreach transition {rise fall} {
      set end [worst_end max from $transition $port $detail]
      if {$end ne "" && [$end is_path_delay]} {
        fail_to_run "$port is still bounded by a path delay"
      }
      if {$end eq ""} {
        puts "\[liberty\] MEASURE $port setup:$detail $transition none"
      } else {
        puts "\[liberty\] MEASURE $port setup:$detail $transition [picoseconds [expr {[[$end target_clk] period] - [$end slack]}]]"
      }
      set end [worst_end min from $transition $port $detail]
      if {$end eq ""} {
        puts "\[liberty\] MEASURE $port hold:$detail $transition none"
      } else {
        puts "\[liberty\] MEASURE $port hold:$detail $transition [picoseconds [expr {-[$end slack]}]]"
      }
    }
  } else {
    foreach transition {rise fall} {
      foreach side {max min} {
        set end [worst_end $side to $transition $port]
        set kind [expr {$side eq "max" ? "output" : "output_early"}]
        if {$end eq ""} {
          puts "\[liberty\] MEASURE $port $kind $transition none"
        } else {
          puts "\[liberty\] MEASURE $port $kind $transition [picoseconds [$end data_arrival_time]]"
        }
      }
    }
  }
}

puts "\[liberty\] done"
