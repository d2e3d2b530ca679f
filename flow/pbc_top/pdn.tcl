# Power grid
#
# The SRAMs draw about 140 of the block's 171 mW (r06, with the specification's macro estimates), and the four
# dedupe SRAMs put 28 mA into a 12 x 22 um corner of the west edge. In r06 the static drop reached 9.2% on VDD
# and 11.1% on VSS there. Solving the r06 database with one layer's resistance set near zero at a time showed
# where the drop accrued: the lateral spread on M5 and M6 (each worth about 30 of the 65 mV), then the sparse M7
# straps between M6 and M8 (13 mV) and M8 and M9 (6 and 9 mV); the vias took little. So the SRAMs get their
# own dense M5 and M6 straps, and M7 and M8 are dense and wide everywhere; M8 and M9 carry no signals, and
# global routing had left M7 at 3% of its capacity. The M9 feed pitch of 30 um is kept. The record of run r07
# gives the trials and their figures.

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

# M7 links M6 to M8, both horizontal, at half the M5 pitch; M8 spreads the current of each M9 feed column.
# The DRC deck allows M7 at most 0.64 um wide (M7.W.2), so M7 has twice as many straps of 0.544 um as the
# r07 grid had of 1.088 um: the same metal, within the rule.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 3.2 -spacing 11.8 -pitch 30.0 -offset 6.7

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V8 cuts wider than pdngen does, as the DRC deck requires
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids: dense M5 straps cross the macros' M4 supply pins at about a micron, and dense M6 straps over
# the macros join them to the core's M7
define_pdn_grid -name macro_upright -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo [list $::macro_halo $::macro_halo $::macro_halo $::macro_halo] -default
add_pdn_stripe -grid macro_upright -layer M5 -width 0.216 -spacing 0.324 -pitch 1.08 -offset 0.1
add_pdn_stripe -grid macro_upright -layer M6 -width 0.288 -spacing 0.96 -pitch 2.7 -offset 0.5
add_pdn_connect -grid macro_upright -layers {M4 M5}
add_pdn_connect -grid macro_upright -layers {M5 M6}
add_pdn_connect -grid macro_upright -layers {M6 M7} -cut_pitch 0.078
