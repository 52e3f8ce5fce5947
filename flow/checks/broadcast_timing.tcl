# Stall and broadcast nets of the decoder core

proc fail_to_run {message} {
  puts "\[broadcast\] ERROR $message"
  puts "\[broadcast\] RESULT FAIL (check could not run)"
  exit 2
}

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  fail_to_run "database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : {(CHECK_DB unset)}}] not found"
}
set ::env(FLOW_BUILD) [file dirname $::env(CHECK_DB)]
set ::env(STAGE_INPUT) [file tail $::env(CHECK_DB)]
set ::env(THREADS) 1
puts "\[broadcast\] database $::env(CHECK_DB)"
source $::env(PROJECT_DIR)/flow/scripts/setup.tcl
set block [ord::get_db_block]

# Use the built tree where there is one
set tree_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    incr tree_buffers
  }
}
# Read the constraints again with the tree marked built, so that the port
# budgets count from the registers' mean clock arrival, as in the flow's
# stages after the tree. Read before the mark, an output budget counted from
# the ideal edge and gave a register at the end of a scan chain -396.4 ps
# on N12's final layout, where the flow read +199.4 ps.
if {$tree_buffers} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  puts "\[broadcast\] propagated clocks ($tree_buffers tree buffers), constraints read with the tree built"
} else {
  puts "\[broadcast\] ideal clocks (no clock tree in the database)"
}
if {[info exists ::env(CHECK_EXTRA_SDC)]} {
  puts "\[broadcast\] extra constraints $::env(CHECK_EXTRA_SDC)"
  read_sdc $::env(CHECK_EXTRA_SDC)
}
set period [get_property [get_clocks core_clk] period]

# Take parasitics from a SPEF beside the database, else extract routed wires, else estimate from placement
set spef [file rootname $::env(CHECK_DB)].spef
if {[info exists ::env(CHECK_SPEF)]} {
  set spef $::env(CHECK_SPEF)
}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[file exists $spef]} {
  read_spef $spef
  puts "\[broadcast\] parasitics from $spef"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  puts "\[broadcast\] parasitics extracted from the routed wires"
} else {
  estimate_parasitics -placement
  puts "\[broadcast\] parasitics estimated from placement"
}

# Flops clocked through a clock gate, through any clock buffers below it
proc gated_flops {gate} {
  global gated_cache
  if {[info exists gated_cache($gate)]} {
    return $gated_cache($gate)
  }
  set flops {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend flops $inst
      } elseif {![$master isSequential] && ![$master isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  set gated_cache($gate) $flops
  return $flops
}

# Registers, clock gates and memories in the fanout cone of one output pin
proc cone {iterm} {
  set direct [dict create]
  set gates [dict create]
  set macros [dict create]
  set seen [dict create]
  set nets [list [$iterm getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set master [$inst getMaster]
      set pin [[$load getMTerm] getName]
      if {[$master isBlock]} {
        dict set macros [$inst getName] 1
      } elseif {[string match ICG* [$master getName]]} {
        if {$pin eq "ENA"} {
          dict set gates $inst 1
        }
      } elseif {[$master isSequential]} {
        if {$pin eq "D"} {
          dict set direct $inst 1
        }
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  set reached $direct
  foreach gate [dict keys $gates] {
    foreach flop [gated_flops $gate] {
      dict set reached $flop 1
    }
  }
  return [list [dict size $direct] [dict size $gates] [dict size $reached] [dict size $macros]]
}

# Follow a net back through buffers and inverters to the register that drives it
proc driving_register {net} {
  for {set step 0} {$step < 16} {incr step} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock]} {
      return $inst
    }
    if {![regexp {^(BUF|HB|INV)} [$master getName]]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Timing of one register's output: worst slack, and whether it is single-cycle without exception
proc output_timing {inst} {
  global period
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set slack [get_property $pin slack_max]
  set ends [find_timing_paths -through $pin -path_delay max -group_path_count 1]
  if {[llength $ends] == 0 || $slack eq "INF"} {
    return [list $slack "no constrained path"]
  }
  set end [lindex $ends 0]
  if {[$end is_path_delay]} {
    return [list $slack "path delay exception"]
  }
  set capture [expr {1e12 * ([$end data_required_time] - [$end target_clk_delay] + [$end margin])}]
  if {abs($capture - $period) > 200.0} {
    return [list $slack [format "captured %.0f ps after launch, not one period" $capture]]
  }
  return [list $slack ""]
}

# Name every replicated broadcast that the decoder core keeps apart
set rtl $::env(PROJECT_DIR)/rtl/ds_fec_ldpc_core.sv
if {![file exists $rtl]} {
  fail_to_run "$rtl not found"
}
set stream [open $rtl]
set source [read $stream]
close $stream
set kept {}
foreach {match name} [regexp -all -inline {\(\*\s*keep\s*\*\)\s*logic\s*(?:\[[^;]*\]\s*)*(\w+)\s*;} $source] {
  lappend kept $name
}
if {[llength $kept] == 0} {
  fail_to_run "no kept registers found in $rtl"
}
puts "\[broadcast\] kept in the decoder core RTL: $kept"

# Find their nets and the registers behind them
set misses {}
set rows {}
set register_nets [dict create]
set nets_by_name [dict create]
foreach net [$block getNets] {
  set name [string map {\\ {}} [$net getName]]
  if {[string match u_core.* $name]} {
    dict set nets_by_name $name $net
  }
}
foreach name $kept {
  set found 0
  foreach net_name [lsort -dictionary [dict keys $nets_by_name]] {
    if {![regexp "^u_core\\.${name}(\\\[\[0-9\]+\\\])*\$" $net_name]} continue
    incr found
    set register [driving_register [dict get $nets_by_name $net_name]]
    if {$register eq "NULL"} {
      lappend misses "$net_name is not driven by a register"
      continue
    }
    dict lappend register_nets $register $net_name
    lappend rows [list kept $net_name $register]
  }
  if {$found == 0} {
    lappend misses "u_core.$name has no net in the database"
  }
}
puts "\[broadcast\] [llength $rows] kept nets from [dict size $register_nets] registers"

# Add every other core register outside the lanes and the rotator with a wide cone
puts "\[broadcast\] tracing the fanout of the other decoder-core control registers"
set wide [expr {[info exists ::env(CHECK_WIDE_FLOPS)] ? $::env(CHECK_WIDE_FLOPS) : 128}]
set traced 0
foreach cell [all_registers -clock core_clk -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  set name [string map {\\ {}} [$inst getName]]
  if {![string match u_core.* $name] || [regexp {^u_core\.(g_lane|u_rotator)} $name]} continue
  if {[[$inst getMaster] isBlock] || [dict exists $register_nets $inst]} continue
  incr traced
  set output [$inst findITerm QN]
  if {$output eq "NULL"} continue
  set reach [cone $output]
  if {[lindex $reach 2] < $wide && ![regexp {freeze|stall} $name]} continue
  regsub {\$.*$} $name {} register_name
  lappend rows [list wide $register_name $inst]
}
puts "\[broadcast\] $traced other core registers traced, [llength [lsearch -all -index 0 $rows wide]] reach at least $wide flops"

# Time each row
set table {}
foreach row $rows {
  lassign $row kind net_name inst
  set output [$inst findITerm QN]
  if {$output eq "NULL"} {
    set output [$inst findITerm Q]
  }
  lassign [cone $output] direct gates reached macros
  lassign [output_timing $inst] slack exception
  regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} register_name
  lappend table [list $kind $net_name $register_name $slack $reached $direct $gates $macros $exception]
}

# Replicas that synthesis folded onto one register
dict for {register names} $register_nets {
  if {[llength $names] > 1} {
    puts "\[broadcast\] note: [llength $names] kept nets share register [string map {\\ {}} [$register getName]]: [lrange $names 0 3]"
  }
}

# Report by net, worst first, in full to the report file and the worst ten here
set report_path [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$::env(PROJECT_DIR)/build/checks/broadcast.rpt"}]
file mkdir [file dirname $report_path]
set report [open $report_path w]
set header [format "%-4s %-36s %-44s %8s %6s %6s %5s %4s  %s" kind net register slack_ps flops direct gates rams exception]
puts $report "Stall and broadcast nets of the decoder core, $::env(CHECK_DB)"
puts $report $header
puts "\[broadcast\] worst nets (all [llength $table] in $report_path):"
puts "\[broadcast\] $header"
set shown 0
foreach row [lsort -real -index 3 $table] {
  lassign $row kind net_name register_name slack reached direct gates macros exception
  set line [format "%-4s %-36s %-44s %8.1f %6d %6d %5d %4d  %s" $kind $net_name $register_name $slack \
    $reached $direct $gates $macros [expr {$exception eq "" ? "none" : $exception}]]
  puts $report $line
  if {[incr shown] <= 10} {
    puts "\[broadcast\] $line"
  }
  if {$slack < 0} {
    lappend misses [format "%s: setup slack %.1f ps" $net_name $slack]
  }
  if {$exception ne ""} {
    lappend misses "$net_name: $exception"
  }
}
close $report

# Summarize by group
puts "\[broadcast\] by group: nets, worst slack, most flops reached"
set groups [dict create]
foreach row $table {
  lassign $row kind net_name register_name slack reached
  regsub -all {\[[0-9]+\]} $net_name {[]} group
  if {[dict exists $groups $group]} {
    lassign [dict get $groups $group] count worst most
    dict set groups $group [list [incr count] [expr {min($worst, $slack)}] [expr {max($most, $reached)}]]
  } else {
    dict set groups $group [list 1 $slack $reached]
  }
}
foreach group [lsort [dict keys $groups]] {
  lassign [dict get $groups $group] count worst most
  puts [format "\[broadcast\]   %-40s %4d nets %9.1f ps %6d flops" $group $count $worst $most]
}

foreach miss $misses {
  puts "\[broadcast\] MISS $miss"
}
puts "\[broadcast\] RESULT [expr {[llength $misses] ? {FAIL} : {PASS}}]: [llength $table] nets, [llength $misses] misses"
exit [expr {[llength $misses] ? 1 : 0}]
