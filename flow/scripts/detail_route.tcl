# Detailed routing

source $::env(PROJECT_DIR)/flow/scripts/setup.tcl

# Route on M2 to M7. Stop after 30 search and repair passes to bound the run
# time. Markers left then are counted below and fall to the ECO.
detailed_route -output_drc $build/5_2_route_drc.rpt -output_maze $build/5_2_maze.log \
  -verbose 1 -drc_report_iter_step 5 -droute_end_iter 30

# The kit has no antenna rules and no diode cell, so the antennas were
# checked at global route and are not checked again here.

# Count what the router left
set markers 0
if {[file exists $build/5_2_route_drc.rpt]} {
  set report [open $build/5_2_route_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $report]]
  close $report
}
puts "Router markers left: $markers"
report_design_area

write_db $build/5_2_route.odb
