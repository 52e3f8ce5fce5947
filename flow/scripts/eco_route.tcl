# ECO routing

source $::env(PROJECT_DIR)/flow/scripts/setup.tcl
set block [ord::get_db_block]

# Route the nets that the ECO unrouted, then fill again
detailed_route -output_drc $build/6_2_eco_drc.rpt -verbose 1
set markers 0
if {[file exists $build/6_2_eco_drc.rpt]} {
  set report [open $build/6_2_eco_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $report]]
  close $report
}
puts "Router markers left after the ECO: $markers"

# Every signal net with two pins or more must have a wire. The router reports
# no marker for a net that it never routed (run N8 lost 61 such nets).
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "Nets without a wire: [llength $unrouted] [lrange $unrouted 0 9]"
if {[llength $unrouted]} {
  error "[llength $unrouted] signal nets have no wire after the ECO's route"
}

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
report_design_area

write_db $build/6_2_eco.odb
