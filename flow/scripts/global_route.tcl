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
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Keep the clock trees as built
source $::env(PROJECT_DIR)/flow/scripts/clock_network.tcl
protect_clock_network

# Slew, capacitance and fanout, with margins for the difference between these
# parasitics and the extracted ones. In run N9 sign-off found 297 pins over
# the slew limit at SS, most of them flop outputs whose scan hop the tree
# stage restitched after the design repair of placement (u_regs.core_in_reset
# SI 0.84 ns), and two over the capacitance limit.
# The clock gates' enables are data nets: repair may buffer them, but the
# gates keep dont_touch otherwise (RSZ-3006 on u_bridge.capture, whose loads
# include a gate's ENA). Every ICG master is dont_use, so none is resized.
set clock_gates [get_cells -filter "ref_name =~ ICG*" *]
unset_dont_touch $clock_gates
repair_design -slew_margin 20 -cap_margin 20 -verbose
set_dont_touch $clock_gates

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

# Hold for both modes as after the tree, with a 10 ps margin. The scan hops
# from one clock leaf to another get 15 ps more, through an extra hold
# uncertainty on their capture clocks in this session only: in run N9 such a
# hop, a lane register's QN straight into cross_result[26] SI, met hold here
# and missed it by 8.9 ps at SS on the extracted layout, where its capture
# clock came 116 ps after its launch clock. The script counts such hops below
# (1,873 among 24,393 flops in run N12).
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
# A pin's uncertainty takes the place of its clock's 8 ps
set_clock_uncertainty -hold 23 $hop_clocks
unset_case_analysis [get_ports scan_enable]
set_false_path -from [get_ports scan_enable]
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 60 -verbose
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
# What the delay cells left, with plain buffers, whose delay grows less from
# FF to SS (see cts_repair.tcl)
repair_timing -hold -hold_margin 10 -max_buffer_percent 60 -verbose
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_case_analysis 0 [get_ports scan_enable]
unset_clock_uncertainty -hold $hop_clocks

# Place the new and changed cells on free sites, the others locked
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    incr changed
  }
}
puts "Cells added or changed at global route: $changed"
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {60 60}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
# The incremental router ends with a short budget for removing overflow: in
# run N12 it stopped with GRT-0116 after the 4,028 cells of this stage were
# placed, where the full route above had ended without overflow on 116,436
# nets in 33 seconds. Its congestion is written, and all nets are then routed
# again from the start with the full budget, which stops the stage if
# overflow remains.
global_route -end_incremental -allow_congestion -congestion_report_file $build/5_1_grt_incremental_congestion.rpt
global_route -congestion_report_file $build/5_1_grt_congestion_final.rpt -congestion_iterations 30 -verbose

# Report both corners in functional mode
estimate_parasitics -global_routing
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
