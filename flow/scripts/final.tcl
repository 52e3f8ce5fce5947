# Final database, netlist, parasitics and timing

set corner_tags {slow SS fast FF}
set clock_tree_built 1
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

# Extract parasitics. The kit has one set of extraction rules, so both
# corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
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

# Slew, capacitance and fanout on the extraction, both corners
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Hold with scan_enable held at 1, on the functional constraints: the
# register-to-register scan hops of shift mode
set_case_analysis 1 [get_ports scan_enable]
puts "Shift mode"
report_worst_slack -min
report_checks -path_delay min -scenes slow -format end -group_path_count 3
report_checks -path_delay min -scenes fast -format end -group_path_count 3
