# Hand-off views of one corner

set corner_tags [list "" $::env(VIEW_CORNER)]
set clock_tree_built 1

# Keep the SDC's driving cell off the clock ports in this session only,
# because the timing model would count it into every arc and the chip brings
# its own clock driver. Neither set_drive nor set_input_transition undoes it.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
  }
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend ports $port
    }
  }
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}

source $::env(PROJECT_DIR)/flow/scripts/setup.tcl
set views $build/views
file mkdir $views
read_spef $build/6_final.spef
set_clock_latency -source 0 [all_clocks]

# Write the timing model of this corner
set tag [string tolower $::env(VIEW_CORNER)]
write_timing_model -library_name ds_fec_$tag $views/ds_fec_$tag.lib
puts "Wrote $views/ds_fec_$tag.lib"

# Write the corner-free views once, from the slow session
if {$::env(VIEW_CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/ds_fec.lef
  write_sdc -no_timestamp $views/ds_fec.sdc
  puts "Wrote $views/ds_fec.lef and $views/ds_fec.sdc"
}
