# Scan ports

# Give each scan port 40% of its clock's period. Chain 7 begins with the ring_clk registers; every other
# chain, and every chain's end, is on clk.
set scan_core [expr {0.4 * [get_property [get_clocks clk] period]}]
set scan_ring [expr {0.4 * [get_property [get_clocks ring_clk] period]}]
set scan_core_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_ring_in [get_ports {scan_in[7]}]
set scan_core_out [get_ports {scan_out[*]}]

set_input_delay {*}[at_mean_arrival clk] -max $scan_core $scan_core_in
set_input_delay {*}[at_mean_arrival clk] -min 0 $scan_core_in
set_input_delay {*}[at_mean_arrival ring_clk] -max $scan_ring $scan_ring_in
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 $scan_ring_in
set_output_delay {*}[at_mean_arrival clk] -max $scan_core $scan_core_out
set_output_delay {*}[at_mean_arrival clk] -min 0 $scan_core_out
