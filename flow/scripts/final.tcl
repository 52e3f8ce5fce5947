# Final database, netlist, parasitics and timing

set corner_tags {slow SS typical TT fast FF}
source $::env(PROJECT_DIR)/flow/scripts/setup.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# Rename every net that shares its name with an instance, because Verilog
# readers refuse the pair (Yosys stopped on the clock padding buffers).
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL"} {
      append new_name _
    }
    $net rename $new_name
    incr renamed
  }
}
puts "Renamed $renamed nets that shared a name with an instance"

# Connect the supplies of every added cell. The repair stages mark the clock
# network dont_touch, and global_connect skips such cells, so sign-off found
# 12,144 supply pins of clock cells on no net in run N8. The marks are
# cleared first.
set cleared 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    incr cleared
  }
}
puts "Cleared dont_touch on $cleared cells"
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_db $build/6_final.odb
write_def $build/6_final.def

# Write the netlist without physical-only cells
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/6_final.v

# Extract parasitics. The kit has one set of extraction rules, so every
# corner reads the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
proc read_parasitics {spef} {
  foreach corner {slow typical fast} {
    read_spef -corner $corner $spef
  }
}
read_parasitics $build/6_final.spef

# Read the constraints again on the annotated delays, as sign-off does. The
# port budgets count from the register nearest the mean clock arrival, and
# on N13's layout the choice made before the parasitics gave -13.85 ps of
# hold at FF on the through bus, where sign-off's worst hold is +2.3 ps. The
# SDC's set_load is timed wrongly until the SPEF is read again.
set ::clock_tree_built 1
read_constraints
read_parasitics $build/6_final.spef

# Report every corner in functional mode
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {slow typical fast} {
  puts "Corner $corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only
}
# With the three corners in one session OpenSTA can miss a path that a
# session of one corner finds (N13: hold at FF +4.26 ps here, +2.26 ps in
# sign-off and in eco_check.tcl)
foreach corner {slow typical fast} {
  set scene [sta::find_scene $corner]
  puts [format "Functional mode, corner %s: worst setup slack %.2f ps, worst hold slack %.2f ps" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}
report_design_area
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

# Slew, capacitance and fanout on the extraction, every corner
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Time shift-mode hold with scan_enable free on the functional constraints,
# which covers the scan hops and the functional paths together. Held at 1,
# scan_enable holds the clock gates' SE pins at 1, OpenSTA then passes no
# clock edge through them, and every gated register goes untimed (on N13's
# layout 36.27 ps at SS, where sign-off's shift mode reads +5.0 ps).
unset_case_analysis [get_ports scan_enable]
set_false_path -from [get_ports scan_enable]
puts "Shift mode"
report_worst_slack -min
foreach corner {slow typical fast} {
  puts [format "Shift mode, corner %s: worst hold slack %.2f ps" $corner \
    [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12}]]
  report_checks -path_delay min -scenes $corner -format end -group_path_count 3
}
