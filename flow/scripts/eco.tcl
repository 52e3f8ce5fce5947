# Timing repair on the routed layout

set corner_tags {slow SS fast FF}
set clock_tree_built 1
source $::env(PROJECT_DIR)/flow/scripts/setup.tcl
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Read extracted parasitics, from a sign-off run where one is given
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
  read_spef -corner slow [lindex [glob $::env(ECO_SPEF_DIR)/SS*.spef] 0]
  read_spef -corner fast [lindex [glob $::env(ECO_SPEF_DIR)/FF*.spef] 0]
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/6_2_eco_input.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/6_2_eco_input.spef
  }
}
puts "Before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns

# Keep the clock trees as built
source $::env(PROJECT_DIR)/flow/scripts/clock_network.tcl
protect_clock_network

# Repair setup by threshold voltage alone. A swap between the L, R and SL
# flavours keeps each cell's footprint and pins, so the routing stands. In
# run N8 an ECO that inserted 73 hold buffers and routed their nets again
# made the router start over on the whole block (1.5 million markers in its
# first pass), so buffers and resizing are left out here.
# The global router must be in incremental mode while cells change, or the
# swap stops in its callback (signal 11 in GlobalRouter::addDirtyNet).
global_route -start_incremental
repair_timing -setup -sequence vt_swap -repair_tns 100 -verbose
global_route -end_incremental

puts "After the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build/6_2_eco.odb
