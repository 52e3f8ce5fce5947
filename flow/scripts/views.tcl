# Hand-off views of one corner

set corner_tags [list "" $::env(VIEW_CORNER)]

# Drop the SDC's set_driving_cell and set_load in this session. The timing
# model counts the clock port's driving cell into every arc (about 25 ps), and
# adds the SDC's load to every load of its clock-to-output tables (about 10 ps
# at 4 fF in run N3). The chip brings its own drivers and loads.
proc set_driving_cell {args} {}
proc set_load {args} {}

source $::env(PROJECT_DIR)/flow/scripts/setup.tcl
set views $build/views
file mkdir $views

# Propagate the routed tree after reading the budgets against the ideal
# clocks. The model replaces every port delay, and a delay with a reference
# pin can't be replaced in OpenSTA.
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

# Report the mean register clock arrival that the port budgets count from
foreach clock {core_clk cfg_clk} {
  puts [format "Mean clock arrival of %s at %s: %.1f ps" $clock $::env(VIEW_CORNER) [mean_clock_arrival $clock]]
}

# Write the timing model
set tag [string tolower $::env(VIEW_CORNER)]
write_timing_model -library_name ds_fec_$tag -cell_name ds_fec $views/ds_fec_$tag.lib
puts "Wrote $views/ds_fec_$tag.lib"

# Write the abstract once, from the slow session
if {$::env(VIEW_CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/ds_fec.lef
  puts "Wrote $views/ds_fec.lef"
}
