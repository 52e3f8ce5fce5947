# Netlist of a stage database

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "\[netlist\] ERROR database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : {(CHECK_DB unset)}}] not found"
  exit 2
}
read_db $::env(CHECK_DB)
file mkdir [file dirname $::env(CHECK_NETLIST)]
write_verilog $::env(CHECK_NETLIST)
puts "\[netlist\] wrote $::env(CHECK_NETLIST) from $::env(CHECK_DB)"
