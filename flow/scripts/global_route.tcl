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

# Repair setup and hold on the global routes' parasitics, which see the
# detours that placement estimates miss (in run N7 setup fell from -9.9 ps
# after the tree's repair to -34.4 ps here, on the transposer residue and the
# core's command registers). Hold is repaired for both modes as after the tree.
# Cells that move are placed again and only their nets are routed again.
estimate_parasitics -global_routing
puts "Before repair at global route"
report_worst_slack -max
report_worst_slack -min
report_tns
# Keep the clock trees as built
source $::env(PROJECT_DIR)/flow/scripts/clock_network.tcl
protect_clock_network

global_route -start_incremental
repair_timing -setup -repair_tns 100 -verbose
unset_case_analysis [get_ports scan_enable]
set_false_path -from [get_ports scan_enable]
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 60 -verbose
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_case_analysis 0 [get_ports scan_enable]
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {60 60}
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/5_1_grt_incremental_congestion.rpt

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

write_db $build/5_1_grt.odb
