# Global placement and scan stitching

source $::env(PROJECT_DIR)/flow/scripts/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
global_placement -density 0.60 -pad_left 1 -pad_right 1

# Stitch the chains by location
source $::env(PROJECT_DIR)/flow/scripts/scan_chain.tcl

# Connect one chain from its scan_in port to its scan_out port
proc stitch {chain flops} {
  global block
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set head [$in_port getNet]
  if {$head eq "NULL"} {
    set head [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $head
  }
  set last [link_chain $head $flops]

  # Remove the tie-low logic that held the port before scan, so that the
  # written netlist has one driver on the port.
  set unused [$out_port getNet]
  $out_port disconnect
  remove_unused $unused
  $out_port connect $last
}

# Split the core clock's flops into 15 chains and give the register clock one
set chain_count 15
foreach clock {core_clk cfg_clk} {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set flops [serpentine $flops]
  if {$clock eq "core_clk"} {
    set length [expr {int(ceil([llength $flops] / double($chain_count)))}]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
      stitch $chain [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    }
    puts "Stitched [llength $flops] core_clk flops into $chain_count chains of up to $length"
  } else {
    stitch 15 $flops
    puts "Stitched [llength $flops] cfg_clk flops into chain 15"
  }
}

# Stop on an unconstrained endpoint or an unclocked register
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
  error "timing setup is not clean"
}

write_db $build/3_place_global.odb
