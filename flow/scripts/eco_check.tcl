# ECO result check

proc fail_to_run {message} {
  puts "\[eco_check\] ERROR $message"
  puts "\[eco_check\] RESULT FAIL (check could not run)"
  exit 2
}

# Pick the mode, the corner and the parasitics that the ECO chose its swaps on
if {![info exists ::env(ECO_CHECK_MODE)] || $::env(ECO_CHECK_MODE) ni {func shift}} {
  fail_to_run "ECO_CHECK_MODE must be func or shift"
}
set corner_names {SS slow TT typical FF fast}
if {![info exists ::env(ECO_CHECK_CORNER)] || ![dict exists $corner_names $::env(ECO_CHECK_CORNER)]} {
  fail_to_run "ECO_CHECK_CORNER must be SS, TT or FF"
}
set sdc_mode $::env(ECO_CHECK_MODE)
set tag $::env(ECO_CHECK_CORNER)
set corner [dict get $corner_names $tag]
set build $::env(FLOW_BUILD)
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
  set spef [lindex [glob -nocomplain $::env(ECO_SPEF_DIR)/${tag}*.spef] 0]
} else {
  set spef $build/6_2_eco_input.spef
}
if {$spef eq "" || ![file exists $spef]} {
  fail_to_run "no parasitics for corner $tag"
}
if {![file exists $build/$::env(STAGE_INPUT)]} {
  fail_to_run "database $build/$::env(STAGE_INPUT) not found"
}
puts "\[eco_check\] database $build/$::env(STAGE_INPUT), mode $sdc_mode, corner $tag, parasitics $spef"

# Load one corner, as sign-off does. With SS, TT and FF in one session,
# OpenSTA read N13's worst hold path at FF 3.2 ps better than sign-off
# (+5.51 against +2.26 ps, with the launching register's other edge).
set corner_tags [list $corner $tag]
source $::env(PROJECT_DIR)/flow/scripts/setup.tcl

# Read the constraints again on the annotated delays, as sign-off does, and
# then the parasitics once more, since the SDC's set_load is timed wrongly
# until the SPEF is read again
read_spef -corner $corner $spef
set ::clock_tree_built 1
read_constraints
read_spef -corner $corner $spef

# Free scan_enable in shift mode, as the ECO's hold step does. The shift
# constraints hold it at 1, which holds the clock gates' SE pins at 1, and
# OpenSTA passes no clock edge through such a gate, so every gated register
# would go untimed.
if {$sdc_mode eq "shift"} {
  unset_case_analysis [get_ports scan_enable]
  set_false_path -from [get_ports scan_enable]
}

# Endpoints with negative slack at one corner, worst first
proc failing_endpoints {scene side} {
  set names {}
  foreach end [find_timing_paths -path_delay $side -scenes $scene -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    if {[$end slack] < 0} {
      lappend names [format "%s %.2f" [get_full_name [[$end path] pin]] [expr {[$end slack] * 1e12}]]
    }
  }
  return $names
}

# Pins over a limit at one corner, and the pin nearest its limit
proc limit_check {scene check} {
  sta::redirect_string_begin
  report_check_types -$check -violators -scenes $scene
  set violators [sta::redirect_string_end]
  sta::redirect_string_begin
  report_check_types -$check -scenes $scene
  set worst [sta::redirect_string_end]
  set pattern {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((MET|VIOLATED)\)}
  set over {}
  foreach line [split $violators \n] {
    if {[regexp $pattern $line -> pin limit value slack]} {
      lappend over [format "%s %s of %s" $pin $value $limit]
    }
  }
  if {![regexp -line $pattern $worst -> pin limit value slack]} {
    fail_to_run "no $check figure at corner $scene"
  }
  return [list $over [format "%s %s of %s" $pin $value $limit]]
}

# Check setup, hold, slew and capacitance at a margin of zero
set failed {}
set items 0
set scene [sta::find_scene $corner]
foreach side {max min} label {setup hold} {
  set worst [sta::worst_slack_scene $scene $side]
  if {$worst > 1e-6} {
    fail_to_run "no constrained $label path"
  }
  set ends [failing_endpoints $corner $side]
  puts [format "\[eco_check\] %s %s %s: worst slack %.2f ps, %d endpoints below zero" \
    $sdc_mode $tag $label [expr {$worst * 1e12}] [llength $ends]]
  foreach end [lrange $ends 0 4] {
    puts "\[eco_check\]   $end ps"
  }
  incr items
  if {[llength $ends]} {
    lappend failed $label
  }
}
foreach check {max_slew max_capacitance} label {slew capacitance} unit {ps fF} {
  lassign [limit_check $corner $check] over nearest
  puts "\[eco_check\] $sdc_mode $tag $label: [llength $over] pins over the limit, nearest $nearest $unit"
  foreach pin [lrange $over 0 4] {
    puts "\[eco_check\]   $pin $unit"
  }
  incr items
  if {[llength $over]} {
    lappend failed $label
  }
}

# Fail on any violation left
if {[llength $failed]} {
  puts "\[eco_check\] RESULT FAIL: $sdc_mode mode at $tag, [llength $failed] of $items items violated ([join $failed {, }])"
  exit 1
}
puts "\[eco_check\] RESULT PASS: $sdc_mode mode at $tag, $items items, no violation"
