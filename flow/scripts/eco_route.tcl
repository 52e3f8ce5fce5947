# ECO routing

source $::env(PROJECT_DIR)/flow/scripts/setup.tcl

# Route the nets that the ECO unrouted, then fill again
detailed_route -output_drc $build/6_2_eco_drc.rpt -verbose 1
set markers 0
if {[file exists $build/6_2_eco_drc.rpt]} {
  set report [open $build/6_2_eco_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $report]]
  close $report
}
puts "Router markers left after the ECO: $markers"
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
report_design_area

write_db $build/6_2_eco.odb
