# Slow-corner timing at placement

source flow/lib/session.tcl
read_slow_libraries
read_db $::env(PBC_ODB)
read_sdc flow/pbc_top/func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
puts "Timing: $::env(PBC_ODB), mode func at SS, ideal clocks, parasitics from placement"

# Summarize
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# List the ten worst endpoints
set paths [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
puts [format "%8s  %-60s  %s" slack startpoint endpoint]
foreach path $paths {
  puts [format "%8.1f  %-60s  %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Show the worst paths in full
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 1
