# Global placement and scan stitching

source $::env(PROJECT_DIR)/flow/scripts/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
global_placement -density 0.60 -pad_left 1 -pad_right 1

# Order the scan flops of each clock along a serpentine of 20 um columns
proc serpentine {flops} {
  global dbu
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {int($x / (20.0 * $dbu))}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along [$inst getName] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

# Connect one chain from its scan_in port to its scan_out port. A chain must
# never end on a synchronizer's first stage, so such a flop trades places with
# the one before it.
proc stitch {chain flops} {
  global block
  set last [lindex $flops end]
  if {[string match *.meta* [$last getName]] && [llength $flops] > 1} {
    set flops [lreplace $flops end-1 end $last [lindex $flops end-1]]
  }
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $previous
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_[$inst getName]"]
      $output connect $previous
    }
  }

  # Remove the tie-low logic that held the port before scan, net by net back
  # to the tie cell, so that the written netlist has one driver on the port.
  set unused [$out_port getNet]
  $out_port disconnect
  while {$unused ne "NULL" && [llength [$unused getBTerms]] == 0} {
    set loads 0
    set driver NULL
    foreach iterm [$unused getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    odb::dbNet_destroy $unused
    set unused NULL
    if {$driver ne "NULL"} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set unused [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
  }
  $out_port connect $previous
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
