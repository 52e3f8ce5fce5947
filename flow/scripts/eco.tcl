# Timing repair on the routed layout, by threshold voltage alone
#
# This session chooses the swaps and writes them to a list; eco_apply.tcl
# makes them on the filled database in a session of its own, so that nothing
# else of this session reaches the layout. A swap between the L, R and SL
# flavours keeps each cell's footprint, pins and routing.
#
# Run N8's routed ECO is the reason for both rules. Its session extracted
# parasitics, repaired and wrote the database: OpenRCX drops the router's
# patches (23,926 M2 minimum-area markers at sign-off) and 61 nets of the
# database came out without wires. A second ECO in run N9 inserted 383 hold
# buffers and 6 clock pads and routed their 1,046 nets again: each pass of
# the detailed router took 39 minutes over the whole block, 4,538 markers
# were left after two passes (2,999 of them M1 spacing, which no pass
# reduced), and the third pass stopped on a pin without access point
# (DRT-1231). On run N10's layout three delay cells, with the guides of
# every other net cleared, again took the router over the whole block: 1,327
# markers after 30% of its first pass, 12 minutes in on 8 threads, where it
# was stopped. Buffers are therefore left to the stages before detailed
# routing.

set corner_tags {slow SS typical TT fast FF}
source $::env(PROJECT_DIR)/flow/scripts/setup.tcl
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Read extracted parasitics: a sign-off run's where one is given, else those
# of eco_extract.tcl
set spef_files {}
foreach {corner tag} $corner_tags {
  if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
    dict set spef_files $corner [lindex [glob $::env(ECO_SPEF_DIR)/${tag}*.spef] 0]
  } else {
    dict set spef_files $corner $build/6_2_eco_input.spef
  }
}
proc read_parasitics {spef_files} {
  dict for {corner spef} $spef_files {
    read_spef -corner $corner $spef
  }
}
read_parasitics $spef_files

# Read the constraints again on the annotated delays, as sign-off does, so
# that the port budgets count from the register nearest the mean clock
# arrival of this extraction. Chosen before the parasitics, the reference
# gave N13's final stage -13.85 ps of hold at FF on the through bus, where
# sign-off's worst hold is +2.3 ps. The SDC's set_load is timed wrongly until
# the SPEF is read again.
set ::clock_tree_built 1
read_constraints
read_parasitics $spef_files
puts "Before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns

# Record every cell's master
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# The global router must be in incremental mode while cells change, or a
# swap stops in its callback (signal 11 in GlobalRouter::addDirtyNet)
global_route -start_incremental
source $::env(PROJECT_DIR)/flow/scripts/hold_vt.tcl
source $::env(PROJECT_DIR)/flow/scripts/skew_vt.tcl

# Skew: the clock buffers and gates of registers that arrive more than 70 ps
# after the earliest register at either corner go to the fastest flavour (the
# project's limit is 80 ps at SS and at FF). Run N12 read this at SS alone
# and came out at 69.9 ps there but 83.3 ps at FF.
skew_vt_swap core_clk 70 {slow fast}

# Keep the clock trees as built from here on
source $::env(PROJECT_DIR)/flow/scripts/clock_network.tcl
protect_clock_network

# Setup: swap to faster flavours, with a margin for the difference between
# this extraction and sign-off's (in run N8 the flow read +0.14 ps where
# sign-off read -4.8 ps)
# Hold delay cells with less than 45 ps of hold slack keep their master
# through this step, since a BUFx4 in place of an HB4xp67 gives up about
# that much delay at FF. On N13's filled layout (run N13c) the step swapped
# the delay cell hold13593 for an SL BUFx4, and the hold step could not give
# the delay back: u_thru.stage1_valid missed hold by 1.29 ps at FF. Holding
# every delay cell (8,585) left setup at -11.35 ps (run N13d).
set delay_cells {}
foreach inst [$block getInsts] {
  if {![string match HB* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[get_property $output slack_min] < 45} {
    $inst setDoNotTouch 1
    lappend delay_cells $inst
  }
}
puts "Delay cells held through the setup step: [llength $delay_cells]"
repair_timing -setup -setup_margin 10 -sequence vt_swap -repair_tns 100 -verbose

# Undo each swap of the setup step that changes a cell's size, hold the cell,
# and run the step again, up to three times. The vt_swap sequence can also
# take another drive strength: in run F15 it made input259 and input327, the
# BUFx2 at two through-bus inputs, BUFx3 (SL), which overlapped the filler
# beside each and stopped eco_apply.tcl's placement check.
proc undo_resizes {before} {
  set db [ord::get_db]
  set undone {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      continue
    }
    set old [$db findMaster [dict get $before $name]]
    set new [$inst getMaster]
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
      puts "Setup swap undone, size changes: $name [$old getName] to [$new getName]"
      $inst swapMaster $old
      $inst setDoNotTouch 1
      lappend undone $inst
    }
  }
  return $undone
}
set held_sizes [undo_resizes $before]
for {set round 1} {$round <= 3 && [llength $held_sizes]} {incr round} {
  repair_timing -setup -setup_margin 10 -sequence vt_swap -repair_tns 100 -verbose
  set undone [undo_resizes $before]
  lappend held_sizes {*}$undone
  if {![llength $undone]} {
    break
  }
}
if {[llength [undo_resizes $before]]} {
  error "the setup step still changes cell sizes after three rounds"
}
foreach inst [concat $delay_cells $held_sizes] {
  $inst setDoNotTouch 0
}

# Slew: swap the drivers of pins over the limit to the fastest flavour where
# hold allows. Run N10's sign-off found 22 such pins at SS (worst 0.402 ns at
# the C input of an AO22 that an R-flavour AO22x1 drives); swapping that
# driver to SL read 0.291 ns on the same parasitics.
slew_vt_swap

# Hold: swap cells of the failing paths to slower flavours where setup allows.
# On run N10's layout the launching registers of the failing paths were L
# and their logic R: a register swapped from L to R gained 7 to 10 ps of hold
# at FF (the magnitude memory's write enable from -4.0 to +6.2 ps) and lost
# at most 11.5 ps of setup on its own input.
unset_case_analysis [get_ports scan_enable]
set_false_path -from [get_ports scan_enable]
hold_vt_swap 5 2
# Memory inputs that no slower flavour mends: the memory's clock buffer to
# the fastest flavour (hold_vt.tcl)
memory_clock_hold_swap 5 2
set_case_analysis 0 [get_ports scan_enable]

# Slower flavours can raise slews again
slew_vt_swap

puts "After the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns

# List the swaps
set swaps [open $build/6_2_eco_swaps.txt w]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    error "the ECO added $name, which only a routing ECO could place"
  }
  if {[dict get $before $name] ne $master} {
    puts $swaps [list $name [dict get $before $name] $master]
    incr count
  }
}
close $swaps
puts "ECO swaps: $count cells"
