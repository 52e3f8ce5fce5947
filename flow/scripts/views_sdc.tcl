# Port constraints of one mode

set sdc_mode $::env(VIEW_MODE)
source $::env(PROJECT_DIR)/flow/scripts/setup.tcl
set views $build/views
file mkdir $views

# Write the mode's constraints with ideal clocks, so that every budget names its clock and no register pin
set sdc $views/ds_fec_$sdc_mode.sdc
write_sdc -no_timestamp $sdc

# Stop on any constraint that names an inner object
set stream [open $sdc]
set text [read $stream]
close $stream
set inner [regexp -all -inline -line {^.*get_(pins|cells|nets).*$} $text]
if {[llength $inner]} {
  error "$sdc names inner objects: [lindex $inner 0]"
}
puts "Wrote $sdc ([llength [split $text \n]] lines, ports and clocks only)"
