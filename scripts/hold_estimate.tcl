# Hold slack of every endpoint on the placement estimate and on extracted parasitics

# Each data pin of a register or macro gets its hold slack at one corner, first with the flow's wire estimate
# (clock wires on M5), then with the extracted parasitics read over it, on the same netlist. Inputs come from
# the environment: ESTIMATE_ODB, ESTIMATE_CORNER, ESTIMATE_SPEF and ESTIMATE_OUT (a table of pin, estimated
# and extracted slack in ps). The constraints are the flow's, with scan_en free, so the shift paths count.

source [file join [file dirname [info script]] clock_corner.tcl]

foreach name {ESTIMATE_ODB ESTIMATE_CORNER ESTIMATE_SPEF ESTIMATE_OUT} {
  if {![info exists ::env($name)]} {
    error "hold_estimate: $name is not set"
  }
}
if {![file isfile $::env(ESTIMATE_SPEF)]} {
  error "hold_estimate: no parasitics $::env(ESTIMATE_SPEF)"
}

# Read the corner on the placement estimate
set ::env(PBC_SCAN_EN_FREE) 1
read_corner $::env(ESTIMATE_ODB) $::env(ESTIMATE_CORNER) ""
read_sdc flow/pbc_top/repair.sdc
set_propagated_clock [all_clocks]

# Collect the endpoints
set pins [get_pins -of_objects [all_registers] -filter "direction == input"]
set endpoints {}
foreach pin $pins {
  if {[get_property $pin is_clock] || [lindex [get_property $pin slack_min] 0] eq "INF"} continue
  lappend endpoints $pin
}
puts "hold_estimate: [llength $endpoints] timed endpoints"
if {[llength $endpoints] == 0} {
  error "hold_estimate: no timed endpoint"
}

# Slack on the estimate
set estimated {}
foreach pin $endpoints {
  lappend estimated [expr {[get_property $pin slack_min] * 1.0}]
}
puts [format "hold_estimate: worst on the estimate %.1f ps" [tcl::mathfunc::min {*}$estimated]]

# Slack on the extracted parasitics
read_spef $::env(ESTIMATE_SPEF)
set out [open $::env(ESTIMATE_OUT) w]
puts $out "pin\testimated_ps\textracted_ps"
set worst 1e9
foreach pin $endpoints estimate $estimated {
  set extracted [expr {[get_property $pin slack_min] * 1.0}]
  set worst [expr {min($worst, $extracted)}]
  puts $out [format "%s\t%.2f\t%.2f" [get_full_name $pin] $estimate $extracted]
}
close $out
puts [format "hold_estimate: worst extracted %.1f ps; table in %s" $worst $::env(ESTIMATE_OUT)]

# Summarize the gap over the endpoints near a hold miss, and over the scan inputs
proc gap_summary {label gaps} {
  if {$gaps eq {}} {
    error "hold_estimate: no endpoint for $label"
  }
  set sorted [lsort -real $gaps]
  set count [llength $sorted]
  set sum 0.0
  foreach gap $sorted {
    set sum [expr {$sum + $gap}]
  }
  set p99 [lindex $sorted [expr {int(0.99 * ($count - 1))}]]
  set p999 [lindex $sorted [expr {int(0.999 * ($count - 1))}]]
  puts [format "hold_estimate: %s, %d endpoints: estimate kinder by %.1f ps on average, %.1f at the 99th percentile,\
    %.1f at the 99.9th, %.1f at most" $label $count [expr {$sum / $count}] $p99 $p999 [lindex $sorted end]]
}
set near {}
set scan {}
set in [open $::env(ESTIMATE_OUT)]
gets $in
while {[gets $in line] >= 0} {
  lassign [split $line "\t"] name estimate extracted
  if {$extracted < 40.0} {
    lappend near [expr {$estimate - $extracted}]
  }
  if {[string match */SI $name]} {
    lappend scan [expr {$estimate - $extracted}]
  }
}
close $in
gap_summary "within 40 ps of a miss" $near
gap_summary "scan inputs" $scan
