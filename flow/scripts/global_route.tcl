# Global routing

set corner_tags {slow SS fast FF}
set clock_tree_built 1
source $::env(PROJECT_DIR)/flow/scripts/setup.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Derate M2 and M3 most, because they carry the pin access and most local
# wiring (39% and 35% used at global route against 5% on M7), so that the
# detailed router keeps room there.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.20
set_global_routing_layer_adjustment M7 0.20

# Split the tie nets: the constant loads within 10 um of each other, up to 8,
# share a tie cell placed at their centre. Synthesis leaves one TIELO and one
# TIEHI for the whole block; in run N9 the TIELO drove 176 loads (unused
# memory write-data bits and a register) across the die, 954 fF with 5.99 ns
# of slew at SS. repair_tie_fanout stops here with a floating-point exception
# in the placer's legality check (dpl::Opendp::pointOffMacro).
source $::env(PROJECT_DIR)/flow/scripts/cluster.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ties 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match TIE* [$master getName]]} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq "" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  set points {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $x $y $iterm]
    }
  }
  set groups [split_groups $points 8 10]
  puts "Tie net [$net getName] of [$inst getName]: [llength $points] loads in [llength $groups] groups"
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
    set tie [odb::dbInst_create $block $master tie_split_$ties]
    set tie_net [odb::dbNet_create $block tie_split_net_$ties]
    [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
    foreach point $group {
      set load [lindex $point 2]
      $load disconnect
      $load connect $tie_net
    }
    $tie setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $tie setPlacementStatus PLACED
    incr ties
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "Tie cells after the split: $ties"

# Place the new tie cells on free sites, the other cells locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match tie_split_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {60 60}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Route
pin_access
global_route -congestion_report_file $build/5_1_grt_congestion.rpt -congestion_iterations 30 -verbose

# Repair antennas where the kit has a diode cell. ASAP7 has none and no
# antenna rules, and the antenna check alone ran for over 25 minutes on this
# block, so it is then skipped and left to sign-off.
set diodes 0
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      incr diodes
    }
  }
}
if {$diodes} {
  repair_antennas -iterations 5
} else {
  puts "No diode cell in the libraries, antenna repair skipped"
}

# Repair on the global routes' parasitics, which see the detours that
# placement estimates miss (in run N7 setup fell from -9.9 ps after the
# tree's repair to -34.4 ps here, on the transposer residue and the core's
# command registers). Every cell that this stage adds or changes is placed on
# a free site with the others locked, and only its nets are routed again.
estimate_parasitics -global_routing
puts "Before repair at global route"
report_worst_slack -max
report_worst_slack -min
report_tns

# Record every cell's master, to count and place what repair changes
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}
proc changed {masters inst} {
  set name [$inst getName]
  expr {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]}
}
proc changed_count {masters} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    incr count [changed $masters $inst]
  }
  return $count
}
set block [ord::get_db_block]
set before [cell_masters]
global_route -start_incremental

# Keep the clock trees as built
source $::env(PROJECT_DIR)/flow/scripts/clock_network.tcl
protect_clock_network

# Find the scan hops from one clock leaf to another for hold repair below,
# before any repair here, because slew repair buffers long hops and so hides
# their launching register (in run G2, counted after it, 1,832 hops against
# N12's 1,873)
set hop_clocks {}
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    continue
  }
  set driver [[$scan_in getNet] getFirstDriverInst]
  if {$driver eq "NULL" || [$driver findITerm CLK] eq "NULL"} {
    continue
  }
  if {[[$driver findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
    lappend hop_clocks [sta::find_pin "[$inst getName]/CLK"]
  }
}
puts "Scan hops between clock leaves: [llength $hop_clocks]"

# Repair slew, capacitance and fanout with margins for the rise from these
# parasitics to the extracted ones. On run N12's layout the extraction before
# the ECO raised slew at SS by up to 69.4% over this stage's estimate on pins
# near their limit (_107180_/B, 138.0 to 233.7 ps), and net capacitance by up
# to 24.5% (_144865_/Y, 15.1 to 18.9 fF), so slew is repaired to 59% of its
# limit (1 / 1.694) and capacitance to 80% (1 / 1.245).
# The clock gates' enables are data nets: repair may buffer them, but the
# gates keep dont_touch otherwise (RSZ-3006 on u_bridge.capture, whose loads
# include a gate's ENA). Every ICG master is dont_use, so none is resized.
# The case analysis on scan_enable is lifted during repair, because repair
# skips a net that the constraints hold constant, and shift mode drives the
# scan enable tree.
set slew_margin 41
set cap_margin 20
set clock_gates [get_cells -filter "ref_name =~ ICG*" *]
proc repair_electrical {} {
  global clock_gates slew_margin cap_margin
  unset_dont_touch $clock_gates
  unset_case_analysis [get_ports scan_enable]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
  set_case_analysis 0 [get_ports scan_enable]
  set_dont_touch $clock_gates
}
repair_electrical

# Setup in functional mode; the ECO stage swaps threshold voltage on the
# extracted layout for what is left. The memories' inputs are repaired to
# 30 ps beyond their constraint, through an extra setup uncertainty on the
# memories' clock pins in this session only, so that hold repair below has
# room on them: in run N9 the channel buffer's write data missed hold by
# 5.8 ps at FF, where its memory clock came 64 ps after the launching
# register, while setup repair had left those pins at -3 ps at SS here and
# hold repair may not break setup.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memory_clocks [sta::find_pin "[$inst getName]/clk"]
  }
}
# A pin's uncertainty takes the place of its clock's 27 ps
set_clock_uncertainty -setup 57 $memory_clocks
repair_timing -setup -repair_tns 100 -verbose
unset_clock_uncertainty -setup $memory_clocks

# Repair slew and capacitance again before hold, because setup repair adds
# and resizes cells without a slew check, and a slew repair after hold repair
# can speed up a short path. In run G1 that order buffered the QN net of
# u_core.g_lane[24].u_lane.marker and left its path to app_out[5] at -18.6 ps
# of hold at FF.
repair_electrical

# Hold for both modes as after the tree, with a 10 ps margin. The scan hops
# from one clock leaf to another get 15 ps more, through an extra hold
# uncertainty on their capture clocks in this session only: in run N9 such a
# hop, a lane register's QN straight into cross_result[26] SI, met hold here
# and missed it by 8.9 ps at SS on the extracted layout, where its capture
# clock came 116 ps after its launch clock. The hops are counted above
# (1,873 among 24,393 flops in run N12).
set_false_path -from [get_ports scan_enable]
source $::env(PROJECT_DIR)/flow/scripts/hold_trim.tcl
proc repair_hold {} {
  global hop_clocks
  # A pin's uncertainty takes the place of its clock's 8 ps
  set_clock_uncertainty -hold 23 $hop_clocks
  unset_case_analysis [get_ports scan_enable]
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  repair_timing -hold -hold_margin 10 -max_buffer_percent 60 -verbose
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
  # What the delay cells left, with plain buffers, whose delay grows less from
  # FF to SS (see cts_repair.tcl)
  repair_timing -hold -hold_margin 10 -max_buffer_percent 60 -verbose
  # Give back the delay that hold does not need on paths under 15 ps of
  # setup, down to the same hold margin (hold_trim.tcl). The 15 ps are the
  # ECO's setup margin of 10 ps and the 5 ps that run F15 read between
  # this stage's order of reading the constraints and sign-off's.
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_*}]
  trim_delay_cells 15 10
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
  set_case_analysis 0 [get_ports scan_enable]
  unset_clock_uncertainty -hold $hop_clocks
}
repair_hold
puts "Cells added or changed by repair: [changed_count $before]"

# Place the cells that changed since the masters given on free sites, the
# others locked, and route their nets. After the stage's repair the
# incremental router's short budget for removing overflow is not enough: in
# run N12 it stopped with GRT-0116 after the 4,028 cells of this stage were
# placed, where the full route above had ended without overflow on 116,436
# nets in 33 seconds. Its congestion is then written, and all nets are routed
# again from the start with the full budget, which stops the stage if
# overflow remains.
proc place_and_route {masters full_route} {
  global build
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![changed $masters $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement -max_displacement {60 60}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  if {$full_route} {
    global_route -end_incremental -allow_congestion -congestion_report_file $build/5_1_grt_incremental_congestion.rpt
    global_route -congestion_report_file $build/5_1_grt_congestion_final.rpt -congestion_iterations 30 -verbose
  } else {
    global_route -end_incremental -congestion_report_file $build/5_1_grt_round_congestion.rpt
  }
  estimate_parasitics -global_routing
}
place_and_route $before 1

# List the data pins whose slew or load lies within the margin of its limit
# at either corner. Clock pins are only counted, since the trees stay as built,
# and those over the limit itself are kept for the check at the end.
proc crowded_pins {slew_margin cap_margin} {
  global clock_over
  set crowded {}
  set clock_pins 0
  set clock_over {}
  foreach scene {slow fast} {
    foreach {check margin} [list max_slew $slew_margin max_capacitance $cap_margin] {
      sta::redirect_string_begin
      report_check_types -$check -max_count 10000000 -scenes $scene
      set text [sta::redirect_string_end]
      foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\((MET|VIOLATED)\)} $line -> name limit value]
            || $value <= $limit * (1 - $margin / 100.0)} {
          continue
        }
        if {[sta::is_clock [sta::find_pin $name]]} {
          incr clock_pins
          if {$value > $limit} {
            lappend clock_over [list [expr {$value / $limit}] $scene $check $name $value $limit]
          }
          continue
        }
        lappend crowded [list [expr {$value / $limit}] $scene $check $name $value $limit]
      }
    }
  }
  puts "Pins within $slew_margin% of the slew limit or $cap_margin% of the capacitance limit: [llength $crowded] data pins, $clock_pins clock pins"
  foreach item [lrange [lsort -real -decreasing -index 0 $crowded] 0 9] {
    lassign $item ratio scene check name value limit
    puts [format "  %-4s %-15s %-45s %7.2f of %7.2f" $scene $check $name $value $limit]
  }
  return $crowded
}

# Repair what the final routes leave within the margins, in at most three
# rounds, and stop the stage if pins remain. Each round repairs hold after
# slew, as above. A round changes a few cells and ends with the incremental
# route alone, because a full route moves enough other nets to take new pins
# into the margin: on run N12's database each of two rounds with a full
# route left about 30 pins there.
set round 0
while {[llength [crowded_pins $slew_margin $cap_margin]]} {
  incr round
  if {$round > 3} {
    error "data pins left within the slew or capacitance margin after three repair rounds"
  }
  set round_masters [cell_masters]
  global_route -start_incremental
  repair_electrical
  repair_hold
  puts "Repair round $round: [changed_count $round_masters] cells added or changed"
  place_and_route $round_masters 0
}
puts "Cells added or changed at global route: [changed_count $before]"

# Stop the stage on a clock pin over its slew or capacitance limit. No later
# step mends one: repair keeps off the trees and the ECO swaps no clock cell
# for slew. On N12's layout the extraction read the clock pins' slew within
# 2.4% of this stage's estimate (runs/threads_slew.rst), so a clock pin over
# the limit here fails sign-off's electrical check after the detailed route.
if {[llength $clock_over]} {
  foreach item [lrange [lsort -real -decreasing -index 0 $clock_over] 0 9] {
    lassign $item ratio scene check name value limit
    puts [format "  %-4s %-15s %-45s %7.2f of %7.2f" $scene $check $name $value $limit]
  }
  write_db $build/5_1_grt_failed.odb
  error "[llength $clock_over] clock pins over the slew or capacitance limit at global route (database in 5_1_grt_failed.odb)"
}

# Report both corners in functional mode
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {slow fast} {
  puts "Corner $corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_design_area
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/5_1_grt.odb
