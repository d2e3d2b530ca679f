# Timing of one database at one corner

source flow/lib/session.tcl
set corner [expr {[info exists ::env(PBC_CORNER)] ? $::env(PBC_CORNER) : "SS"}]
read_corner_libraries $corner
read_db $::env(PBC_ODB)

# Time against the built tree once there is one
set ::clock_tree_built [expr {[info exists ::env(PBC_PROPAGATED)] && $::env(PBC_PROPAGATED)}]
read_sdc flow/pbc_top/func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
puts [format "Timing: %s, mode func at %s, %s clocks, parasitics from placement" $::env(PBC_ODB) $corner \
  [expr {$::clock_tree_built ? "propagated" : "ideal"}]]

# Summarize
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# List the ten worst endpoints of each check
foreach delay {max min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  puts [format "%8s  %-60s  %s" "$delay slack" startpoint endpoint]
  foreach path $paths {
    puts [format "%8.1f  %-60s  %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Show the worst paths in full
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 1
