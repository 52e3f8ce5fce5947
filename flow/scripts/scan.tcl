# Scan flop swap

source $::env(PROJECT_DIR)/flow/scripts/setup.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# Find or make the scan enable net
set enable_port [$block findBTerm scan_enable]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_enable]
  $enable_port connect $enable_net
}

# Replace each DFFHQN by the SDFH of the same drive and threshold. The cell
# has other pins, so the instance is rebuilt under its own name.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> drive threshold]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $name"
  }
  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}
puts "Swapped $swapped flops for scan flops"

# Drive each clock gate's test enable from scan_enable
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  $test_pin disconnect
  $test_pin connect $enable_net
  incr gates
}
puts "Tied $gates clock gates to scan_enable"

# Stop on a flop that has no scan twin
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* $name] && ![string match ICG* $name]} {
    error "flop [$inst getName] ($name) has no scan twin"
  }
}

write_db $build/3_scan.odb
