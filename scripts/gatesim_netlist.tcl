# Gate-level netlist for simulation

set odb $::env(PBC_ODB)
set netlist $::env(PBC_NETLIST)
if {![file exists $odb]} {
  puts "FAIL: no database $odb"
  exit 1
}
read_db $odb

# Drop the cells that have no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $netlist
puts "Netlist: $netlist from $odb, without [llength $physical] physical-only masters"
