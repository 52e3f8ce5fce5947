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

# Stand tall macros on the highest row that keeps them inside the core
set row_height 0.27
set top_row [expr {$bottom + floor(($top - 84.0 - $bottom) / $row_height) * $row_height}]

# Keep a halo around each macro and a soft channel on its pin side
proc place_memory {path x y orient} {
  global block dbu halo channel
  set inst [$block findInst $path.u_macro]
  if {$inst eq "NULL"} {
    error "no memory $path.u_macro in the netlist"
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - round($halo * $dbu)}] [expr {[$box yMin] - round($halo * $dbu)}] \
    [expr {[$box xMax] + round($halo * $dbu)}] [expr {[$box yMax] + round($halo * $dbu)}]
  if {$orient eq "MY"} {
    set channel_box [list [$box xMax] [expr {[$box xMax] + round($channel * $dbu)}]]
  } else {
    set channel_box [list [expr {[$box xMin] - round($channel * $dbu)}] [$box xMin]]
  }
  set soft [odb::dbBlockage_create $block [lindex $channel_box 0] [$box yMin] [lindex $channel_box 1] [$box yMax]]
  $soft setSoft
  puts [format "Placed %-36s %-18s at %7.2f %7.2f %s" $path [[$inst getMaster] getName] $x $y $orient]
}

# West region: profiles flush west, channel buffers facing them
set wide_width 33.25
set wide_height 84.0
place_memory u_input.u_profile.u_ram_low $left $bottom MY
place_memory u_input.u_profile.u_ram_high $left $top_row MY
set buffer_x [expr {$west_end - $halo - $wide_width}]
place_memory u_input.u_chanbuf.u_ram_even $buffer_x $top_row R0
place_memory u_input.u_chanbuf.u_ram_odd $buffer_x $bottom R0

# Middle region: APP banks facing each other, check messages at the edges
set bank0_x [expr {$west_end + $halo}]
place_memory u_core.u_app0.u_ram $bank0_x $top_row MY
place_memory u_core.u_sign.u_ram $bank0_x $bottom MY

set bank1_x [expr {$east_start - $halo - $wide_width}]
place_memory u_core.u_app1.u_ram $bank1_x $bottom R0
place_memory u_core.u_magnitude.u_ram $bank1_x $top_row R0

# East region: hard decisions flush east, clear of the through-bus column
set decision_y [expr {$bottom + round(($top - $bottom - $wide_height) / 2.0)}]
place_memory u_bch.u_hd.u_ram [expr {$right - 16.72}] $decision_y R0

# Pins by interface
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set profile_clear [expr {$bottom + $wide_height + $halo}]
set_io_pin_constraint -pin_names [get_ports {sc_*}] \
  -region [format "left:%.2f-%.2f" $profile_clear [expr {$top - $wide_height - $halo}]]
set_io_pin_constraint -pin_names [get_ports {mac_* cfg_req cfg_ack cfg_write cfg_addr* cfg_wdata* cfg_rdata*}] \
  -region [format "right:%.2f-%.2f" [expr {$decision_y + $wide_height + $halo}] $top]
set_io_pin_constraint -pin_names [get_ports {core_clk cfg_clk core_rst_n cfg_rst_n scan_*}] \
  -region [format "right:%.2f-%.2f" $bottom [expr {$decision_y - $halo}]]

# Through bus enters north and leaves south at the same x
set mirrored {}
foreach port [get_ports {thru_in_*}] {
  set name [get_full_name $port]
  lappend mirrored $name [string map {thru_in_ thru_out_} $name]
}
set_io_pin_constraint -mirrored_pins $mirrored
set_io_pin_constraint -pin_names [get_ports {thru_in_*}] -region [format "top:%.2f-%.2f" $thru_start $thru_end]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

write_db $build/2_macros.odb
