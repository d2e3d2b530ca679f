# Port timing of one timing model at the port budgets

set out [open $::env(VIEWS_RESULT) w]
read_liberty $::env(VIEWS_MODEL)
set cells [get_lib_cells -quiet */pbc_top]
if {[llength $cells] != 1} {
  error "Check: $::env(VIEWS_MODEL) holds [llength $cells] cells pbc_top, not one"
}

# List the model's ports, bus members one by one
set ports [[lindex $cells 0] liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      set member [$members next]
      puts $out "port\t[get_name $member]\t[get_property $member direction]"
    }
    $members finish
  } else {
    puts $out "port\t[get_name $port]\t[get_property $port direction]"
  }
}
$ports finish

# Place the model in a top of the same ports
read_verilog $::env(VIEWS_WRAPPER)
link_design views_top

# Read the clocks and windows, in ps
set clocks {}
set windows {}
set file [open $::env(VIEWS_BUDGETS)]
foreach line [split [read $file] \n] {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    clock { dict set clocks [lindex $fields 1] [lrange $fields 2 end] }
    window { lappend windows [lrange $fields 1 end] }
  }
}
close $file

# Propagate the clocks from the top's ports. With ideal clocks OpenSTA takes the model's clock tree delay off
# every arc, which then no longer counts from the block's clock pin.
dict for {clock values} $clocks {
  lassign $values period setup hold insertion
  create_clock -name $clock -period $period [get_ports $clock]
  set_clock_uncertainty -setup $setup [get_clocks $clock]
  set_clock_uncertainty -hold $hold [get_clocks $clock]
}
set_propagated_clock [all_clocks]

# Constrain each port against every clock that the model relates it to. The outside owns its window from the
# block's insertion on: an input settles by the insertion plus the window's late end and holds until the
# insertion plus its early end, and an output must leave the outside the late end before the next edge's
# insertion.
foreach window $windows {
  lassign $window name direction unit least most load
  set pin [get_pins -quiet u_block/$name]
  if {![llength $pin]} continue
  set add {}
  dict for {clock values} $clocks {
    lassign $values period setup hold insertion
    set edges [get_timing_edges -from [get_pins u_block/$clock] -to $pin]
    if {![llength $edges]} continue
    foreach edge $edges {
      puts $out "arc\t$name\t$clock\t[$edge role]"
    }
    set scale [expr {$unit eq "pct" ? $period / 100.0 : 1000.0}]
    set early [expr {$least * $scale}]
    set late [expr {$most * $scale}]
    if {$direction eq "input"} {
      set_input_delay -clock $clock -max [expr {$insertion + $late}] {*}$add [get_ports $name]
      set_input_delay -clock $clock -min [expr {$insertion + $early}] -add_delay [get_ports $name]
    } else {
      set_output_delay -clock $clock -max [expr {$late - $insertion}] {*}$add [get_ports $name]
      set_output_delay -clock $clock -min [expr {$early - $insertion}] -add_delay [get_ports $name]
      set_load $load [get_ports $name]
    }
    set add -add_delay
  }
}

# Write the worst setup and hold path to each endpoint
foreach {delay check} {max setup min hold} {
  foreach end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $end endpoint]]
    regsub {^u_block/} $pin {} name
    set clock [get_name [get_property $end endpoint_clock]]
    set arrival [sta::time_sta_ui [$end data_arrival_time]]
    set required [sta::time_sta_ui [$end data_required_time]]
    puts $out "timing\t$name\t$check\t$clock\t$arrival\t$required\t[get_property $end slack]"
  }
}
puts $out "done"
close $out
