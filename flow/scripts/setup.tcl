# Stage setup

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)

# Read the slow corner, unless the stage names its corners first
set memories {fakeram7_256x256 fakeram_256x128}
if {![info exists corner_tags]} {
  set corner_tags {"" SS}
}
if {[lindex $corner_tags 0] ne ""} {
  define_corners {*}[dict keys $corner_tags]
}
foreach {corner tag} $corner_tags {
  set corner_option [expr {$corner eq "" ? {} : [list -corner $corner]}]
  # Skip the file that the RVT FF simple cells' older name links to, so the library is read once.
  foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*VT_${tag}_nldm_*.lib*]] {
    if {![string match *_250407.* $lib]} {
      read_liberty {*}$corner_option $lib
    }
  }
  foreach memory $memories {
    read_liberty {*}$corner_option $platform_dir/lib/NLDM/$memory.lib
  }
}

# Open the previous stage
read_db $build/$::env(STAGE_INPUT)

# Read the constraints and stop on a name that matches nothing
proc read_constraints {} {
  sta::redirect_string_begin
  uplevel #0 [list read_sdc $::env(PROJECT_DIR)/flow/constraints/ds_fec_func.sdc]
  set sdc_messages [sta::redirect_string_end]
  puts -nonewline $sdc_messages
  if {[regexp -line {^.*not found.*$} $sdc_messages unmatched]} {
    error "constraint matches nothing: $unmatched"
  }
}
read_constraints
source $platform_dir/setRC.tcl

# Route signals on M2 to M7 once tracks exist, since M8 and M9 belong to the chip
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}
