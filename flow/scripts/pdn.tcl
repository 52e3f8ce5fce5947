# Tap cells and power grid

source $::env(PROJECT_DIR)/flow/scripts/setup.tcl

# Insert well taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid up to M7, the chip's connection layer
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Space the M5 straps 10.8 um apart. Each one stacks vias from the M2 rails
# every 0.54 um, and these block M3 tracks along the strap and cut across M4.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3

# Add two more M5 straps in each pitch of the east region, 3.6 um apart, since
# the XOR networks of the BCH decoder there drew a local drop of 7% at 10.8 um
# in the estimate. The region is the emptiest, so the stacks cost it little.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_width [expr {[[$block getCoreArea] xMax] / double($dbu) - $core_left}]
set east_start [[odb::dbDoubleProperty_find $block east_start] getValue]
set base [expr {floor(($east_start - $core_left - 0.3) / 10.8) * 10.8 + 0.3}]
foreach shift {3.6 7.2} {
  set offset [expr {$base + $shift}]
  set count [expr {int(floor(($core_width - $offset) / 10.8)) + 1}]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset $offset -number_of_straps $count
}

# Strap M6 and M7 and connect the layers
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6-M7 vias at 0.34 um, because the default array breaks the V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Strap the memories on M5 over their M4 rails and tie them to the M6 straps
# Their denser pitch costs no signal tracks below M5, which the macros block.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram7_256x256 fakeram_256x128} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
pdngen

# Check every supply
foreach net {VDD VSS} {
  check_power_grid -net $net
}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

write_db $build/2_pdn.odb
