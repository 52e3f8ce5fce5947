# Outline dump for the layout picture

read_db $::env(FLOW_BUILD)/$::env(PICTURE_INPUT)
set block [ord::get_db_block]
set out [open $::env(FLOW_BUILD)/picture.boxes w]

# Write die, memories, cells and pins in database units
set die [$block getDieArea]
puts $out "dbu [$block getDefUnits]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    puts $out "memory [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name [$master getName]"
    continue
  } elseif {[$master getType] ne "CORE"} {
    continue
  } elseif {[regexp {^(u_input|u_core|u_bch|u_thru)[./]} $name -> unit]} {
    set kind $unit
  } elseif {[string match {thru_out_*} $name]} {
    # Synthesis names the second through-bus stage after the output ports.
    set kind u_thru
  } elseif {[regexp {^(u_regs|u_bridge|u_counters)[./]} $name]} {
    set kind u_regs
  } else {
    set kind cell
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]"
  }
}
close $out
puts "Wrote $::env(FLOW_BUILD)/picture.boxes"
