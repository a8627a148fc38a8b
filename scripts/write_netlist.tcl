if {![file readable $::env(ODB)]} {
  puts "write_netlist: $::env(ODB) is missing"
  exit 1
}
read_db $::env(ODB)
write_verilog $::env(NETLIST)
