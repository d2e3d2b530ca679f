# Power grid

source flow/pbc_top/setup.tcl

# Supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the M9 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Link M6 to M8 through sparse M7 straps, since both are horizontal
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.96 -pitch 21.6 -offset 5.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 13.4 -pitch 30.0 -offset 7.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 13.4 -pitch 30.0 -offset 7.5

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V8 cuts wider than pdngen does, as the DRC deck requires
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids: the core's M5 straps cross the macros' M4 supply pins
define_pdn_grid -name macro_upright -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo [list $::macro_halo $::macro_halo $::macro_halo $::macro_halo] -default
add_pdn_connect -grid macro_upright -layers {M4 M5}
