# Port buffers, design repair and detailed placement

source $::env(PROJECT_DIR)/flow/scripts/setup.tcl
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Buffer ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Build the scan enable tree. Its long trunk wires are repaired with the case
# analysis lifted, because repair skips a net that the constraints hold constant.
source $::env(PROJECT_DIR)/flow/scripts/scan_enable.tcl
unset_case_analysis [get_ports scan_enable]
estimate_parasitics -placement
repair_design
report_check_types -max_slew -max_capacitance -violators
set_case_analysis 0 [get_ports scan_enable]

# Legalize
set_placement_padding -global -left 1 -right 1
# Allow 60 um of displacement, because repair puts some long-wire buffers over
# an 84 um macro, farther than the default 27 um from the nearest free row.
detailed_placement -max_displacement {60 60}
optimize_mirroring

# Repair setup with placement parasitics, then legalize the resized cells
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement -max_displacement {60 60}
check_placement -verbose

# Report slack at the slow corner with placement parasitics
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout}

write_db $build/3_place_detail.odb
