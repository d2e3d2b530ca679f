# Clock arrival of clk by leaf buffer, on the clock stage's placement estimate and on extracted parasitics
#
# Each flop's clock path is traced back to the clk port. The flops are grouped by the tree builder's leaf buffer
# (clkbuf_leaf_*) on their path, and for each leaf the table gives its place, the late rising arrival at its
# input and the least, mean and greatest arrival over its flops, first with the clock wires estimated on M5
# from placement, as the clock stage balances them, and then with the extracted parasitics. The gap between
# the two, leaf by leaf, shows which branches the clock stage's estimate misjudges. Inputs come from the
# environment: MEASURE_ODB, MEASURE_CORNER, MEASURE_SPEF and MEASURE_OUT. A missing input is an error.

source [file join [file dirname [info script]] clock_corner.tcl]

foreach name {MEASURE_ODB MEASURE_CORNER MEASURE_SPEF MEASURE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_leaves: $name is not set"
  }
}
if {![file isfile $::env(MEASURE_SPEF)]} {
  error "clock_leaves: no parasitics $::env(MEASURE_SPEF)"
}
read_corner $::env(MEASURE_ODB) $::env(MEASURE_CORNER) ""

# The clock input of the cell that drives a pin's net, or "" at the port
proc parent_input {pin} {
  set net [get_nets -of_objects $pin]
  if {$net eq ""} {
    error "[get_full_name $pin] is on no net"
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $drivers] == 0} {
    return ""
  }
  set cell [[lindex $drivers 0] instance]
  foreach name {A CLK} {
    set input [get_pins -quiet [get_full_name $cell]/$name]
    if {$input ne ""} {
      return $input
    }
  }
  error "no clock input on [get_full_name $cell]"
}

# Each flop's leaf buffer input, found once
set flops [all_registers -clock clk -clock_pins]
if {[llength $flops] == 0} {
  error "clock_leaves: clk reaches no register"
}
set leaf_of {}
foreach pin $flops {
  set leaf "none"
  set p [parent_input $pin]
  while {$p ne ""} {
    if {[string match clkbuf_leaf_* [get_full_name $p]]} {
      set leaf $p
      break
    }
    set p [parent_input $p]
  }
  lappend leaf_of $leaf
}

# Arrivals by leaf under the parasitics now loaded: {leaf {input least mean greatest count}}
proc by_leaf {flops leaf_of} {
  sta::worst_slack_cmd max
  set sums {}
  foreach pin $flops leaf $leaf_of {
    set key [expr {$leaf eq "none" ? "none" : [get_full_name $leaf]}]
    set t [rise_latency_ps $pin clk]
    if {![dict exists $sums $key]} {
      set input [expr {$leaf eq "none" ? 0.0 : [rise_latency_ps $leaf clk]}]
      dict set sums $key [list $input $t 0.0 $t 0]
    }
    lassign [dict get $sums $key] input least sum most count
    dict set sums $key [list $input [expr {min($least, $t)}] [expr {$sum + $t}] [expr {max($most, $t)}] [incr count]]
  }
  set result {}
  dict for {key values} $sums {
    lassign $values input least sum most count
    dict set result $key [list $input $least [expr {$sum / $count}] $most $count]
  }
  return $result
}

set estimated [by_leaf $flops $leaf_of]
read_spef $::env(MEASURE_SPEF)
set extracted [by_leaf $flops $leaf_of]

set out [open $::env(MEASURE_OUT) w]
puts $out "clk arrival by leaf buffer at $::env(MEASURE_CORNER), in ps: placement estimate (clock wires on M5) against extraction"
puts $out "database $::env(MEASURE_ODB), parasitics $::env(MEASURE_SPEF)"
puts $out [format "%-28s %5s %13s  %5s  %-27s  %-27s  %s" leaf flops "place (um)" "" \
  "estimate: input least mean most" "extracted: input least mean most" "gap of mean"]
set rows {}
dict for {key values} $estimated {
  lappend rows [list [lindex [dict get $extracted $key] 3] $key]
}
set gaps {}
foreach row [lsort -real -decreasing -index 0 $rows] {
  set key [lindex $row 1]
  lassign [dict get $estimated $key] e_in e_least e_mean e_most count
  lassign [dict get $extracted $key] x_in x_least x_mean x_most
  if {$key eq "none"} {
    set place "-"
  } else {
    set inst [sta::sta_to_db_inst [[sta::find_pin $key] instance]]
    lassign [$inst getLocation] x y
    set per_um [[ord::get_db_tech] getDbUnitsPerMicron]
    set place [format "(%5.1f, %5.1f)" [expr {double($x) / $per_um}] [expr {double($y) / $per_um}]]
  }
  lappend gaps [expr {$x_mean - $e_mean}]
  puts $out [format "%-28s %5d %13s  %5s  %6.1f %6.1f %6.1f %6.1f  %6.1f %6.1f %6.1f %6.1f  %+6.1f" \
    [string map {/A ""} $key] $count $place "" $e_in $e_least $e_mean $e_most $x_in $x_least $x_mean $x_most \
    [expr {$x_mean - $e_mean}]]
}
set e_all [lmap v [dict values $estimated] {lindex $v 3}]
set x_all [lmap v [dict values $extracted] {lindex $v 3}]
set e_low [lmap v [dict values $estimated] {lindex $v 1}]
set x_low [lmap v [dict values $extracted] {lindex $v 1}]
puts $out [format "flops %.1f to %.1f ps estimated, %.1f to %.1f ps extracted; gap of leaf means %+.1f to %+.1f ps" \
  [tcl::mathfunc::min {*}$e_low] [tcl::mathfunc::max {*}$e_all] [tcl::mathfunc::min {*}$x_low] \
  [tcl::mathfunc::max {*}$x_all] [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps]]
close $out
puts "clock_leaves: wrote $::env(MEASURE_OUT)"
