# Stage setup

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)

# Read the slow corner
foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*.lib*]] {
  read_liberty $lib
}
foreach memory {fakeram7_256x256 fakeram_256x64 fakeram_256x128} {
  read_liberty $platform_dir/lib/NLDM/$memory.lib
}

# Open the previous stage
read_db $build/$::env(STAGE_INPUT)

# Read the constraints and stop on a name that matches nothing
sta::redirect_string_begin
read_sdc $::env(PROJECT_DIR)/flow/constraints/ds_fec_func.sdc
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {[regexp -line {^.*not found.*$} $sdc_messages unmatched]} {
  error "constraint matches nothing: $unmatched"
}
source $platform_dir/setRC.tcl

# Route signals on M2 to M7 once tracks exist, since M8 and M9 belong to the chip
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}
