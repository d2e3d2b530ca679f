# Abstract and netlists of the block

read_db $::env(VIEWS_ODB)
set out $::env(VIEWS_OUT)
puts "Views: abstract and netlists of $::env(VIEWS_ODB)"

# Write the abstract, blocking each used layer whole
write_abstract_lef -bloat_occupied_layers $out/pbc_top.lef
puts "Views: wrote $out/pbc_top.lef"

# Write the netlist with supplies, every cell included
write_verilog -include_pwr_gnd $out/pbc_top_pg.v
puts "Views: wrote $out/pbc_top_pg.v"

# Write the logical netlist without fill, decaps and taps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/pbc_top.v
puts "Views: wrote $out/pbc_top.v without [llength $physical] physical cell types"
