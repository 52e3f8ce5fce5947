# Macro and pin placement

source $::env(PROJECT_DIR)/flow/scripts/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the core and the region bounds
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set right [expr {[$core xMax] / double($dbu)}]
set top [expr {[$core yMax] / double($dbu)}]
foreach name {west_end east_start thru_start thru_end} {
  set $name [[odb::dbDoubleProperty_find $block $name] getValue]
}
set halo 2.0
set channel 12.0

# Find a memory by its wrapper path and master, exactly once
proc find_memory {pattern master} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances of $master match $pattern, expected one"
  }
  return [lindex $found 0]
}

# Keep a hard halo around each memory and a soft channel in front of its pins
# The fakerams have every signal pin on their west edge, so MY puts them east.
proc place_memory {inst x y orient} {
  global block dbu halo channel left
  set x [expr {$left + floor(($x - $left) / 0.054 + 1e-6) * 0.054}]
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set grow [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
  set depth [expr {round($channel * $dbu)}]
  if {$orient eq "MY"} {
    set soft [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]
  } else {
    set soft [odb::dbBlockage_create $block [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]
  }
  $soft setSoft
  puts [format "Placed %-36s %-18s at %7.2f %7.2f %s, pins %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $orient [expr {$orient eq "MY" ? "east" : "west"}]]
}

# Find the nine memories
set profile_low [find_memory u_input.u_profile.u_ram_low.* fakeram7_256x256]
set profile_high [find_memory u_input.u_profile.u_ram_high.* fakeram7_256x256]
set buffer_even [find_memory u_input.u_chanbuf.u_ram_even.* fakeram7_256x256]
set buffer_odd [find_memory u_input.u_chanbuf.u_ram_odd.* fakeram7_256x256]
set app0 [find_memory u_core.u_app0.* fakeram7_256x256]
set app1 [find_memory u_core.u_app1.* fakeram7_256x256]
set sign [find_memory u_core.u_sign.* fakeram7_256x256]
set magnitude [find_memory u_core.u_magnitude.* fakeram_256x128]
set decisions [find_memory u_bch.u_hd.* fakeram_256x128]
set planned [list $profile_low $profile_high $buffer_even $buffer_odd $app0 $app1 $sign $magnitude $decisions]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && $inst ni $planned} {
    error "memory [$inst getName] has no place in the floorplan"
  }
}

# Stand memories on the south edge or under the north edge
set height 84.0
set wide 33.25
set narrow 16.72
set north [expr {$top - $height}]

# West region: profiles flush west, channel buffers facing them
place_memory $profile_low $left $bottom MY
place_memory $profile_high $left $north MY
set buffer_x [expr {$west_end - $halo - $wide}]
place_memory $buffer_even $buffer_x $north R0
place_memory $buffer_odd $buffer_x $bottom R0

# Middle region: APP banks face the lanes, check messages beside them
set bank0_x [expr {$west_end + $halo}]
place_memory $app0 $bank0_x $north MY
place_memory $sign $bank0_x $bottom MY
set bank1_back [expr {$east_start - $halo}]
place_memory $app1 [expr {$bank1_back - $wide}] $bottom R0
place_memory $magnitude [expr {$bank1_back - $narrow}] $north R0

# Keep the corridor between the channel buffers and bank 0 free of cells
# The placer packs the load into it, and routing demand then peaks where it
# opens onto the lanes, so the blockage also covers bank 0's pin channel there.
set corridor [odb::dbBlockage_create $block \
  [expr {round($buffer_x * $dbu)}] [expr {round(($bottom + $height + $halo) * $dbu)}] \
  [expr {round(($bank0_x + $wide + $channel) * $dbu)}] [expr {round(($north - $halo) * $dbu)}]]
$corridor setSoft
puts [format "Soft blockage over the corridor from %.2f to %.2f um" $buffer_x [expr {$bank0_x + $wide + $channel}]]

# East region: hard decisions flush east at mid height
set decision_y [expr {$bottom + ($top - $bottom - $height) / 2.0}]
place_memory $decisions [expr {$right - $narrow}] $decision_y R0
set decision_box [$decisions getBBox]
set decision_low [expr {[$decision_box yMin] / double($dbu)}]
set decision_high [expr {[$decision_box yMax] / double($dbu)}]

# Pins by interface
set_io_pin_constraint -pin_names [get_ports {sc_*}] \
  -region [format "left:%.2f-%.2f" [expr {$bottom + $height + $halo}] [expr {$north - $halo}]]
set_io_pin_constraint -pin_names [get_ports {mac_* cfg_req cfg_ack cfg_write cfg_addr* cfg_wdata* cfg_rdata*}] \
  -region [format "right:%.2f-%.2f" [expr {$decision_high + $halo}] $top]
set_io_pin_constraint -pin_names [get_ports {core_clk cfg_clk core_rst_n cfg_rst_n scan_*}] \
  -region [format "right:%.2f-%.2f" $bottom [expr {$decision_low - $halo}]]

# Through bus enters north and leaves south at the same x
set mirrored {}
foreach port [get_ports {thru_in_*}] {
  set name [get_full_name $port]
  lappend mirrored $name [string map {thru_in_ thru_out_} $name]
}
set_io_pin_constraint -mirrored_pins $mirrored
set_io_pin_constraint -pin_names [get_ports {thru_in_*}] \
  -region [format "top:%.2f-%.2f" [expr {$thru_start + 1.0}] [expr {$thru_end - 1.0}]]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

write_db $build/2_macros.odb
