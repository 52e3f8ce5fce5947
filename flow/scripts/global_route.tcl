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
