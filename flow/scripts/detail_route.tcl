# Detailed routing

source $::env(PROJECT_DIR)/flow/scripts/setup.tcl

# Route on M2 to M7, the layers that setup.tcl sets. Stop after the search
# and repair pass that ROUTE_END_ITER names (30 unless set; 0 ends after the
# first pass) to bound the run time. Markers left then are counted below and
# fall to the ECO.
set end_iteration [expr {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne "" ? $::env(ROUTE_END_ITER) : 30}]
detailed_route -output_drc $build/5_2_route_drc.rpt -output_maze $build/5_2_maze.log \
  -verbose 1 -drc_report_iter_step 5 -droute_end_iter $end_iteration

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
