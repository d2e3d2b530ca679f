# Clock insertion by segment

# Each flop's clock path is traced back to the clk port and its late rising arrival split into segments, and
# each segment into cell and wire delay. Inputs come from the environment: MEASURE_ODB, MEASURE_CORNER,
# MEASURE_SPEF (without it, placement parasitics with clock wires on M5) and MEASURE_OUT.

source [file join [file dirname [info script]] clock_corner.tcl]

# Driver of the net on a pin, as {pin object} or {port object}, memoized by net
proc driver_of {pin} {
  global driver_cache
  set net [get_nets -of_objects $pin]
  if {$net eq ""} {
    error "[get_full_name $pin] is on no net"
  }
  set name [get_full_name $net]
  if {![info exists driver_cache($name)]} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    set kind pin
    if {[llength $drivers] == 0} {
      set drivers [lmap port [get_ports -quiet -of_objects $net -filter "direction==input"] {sta::get_port_pin $port}]
      set kind port
    }
    if {[llength $drivers] != 1} {
      error "net $name has [llength $drivers] drivers"
    }
    set driver_cache($name) [list $kind [lindex $drivers 0]]
  }
  return $driver_cache($name)
}

# Clock input of a clock-path cell, given its output pin
proc clock_input_of {pin} {
  set cell [$pin instance]
  foreach name {A CLK} {
    set input [get_pins -quiet [get_full_name $cell]/$name]
    if {$input ne ""} {
      return $input
    }
  }
  error "no clock input on [get_full_name $cell]"
}

# Arrival at a pin or port, memoized
proc arrival {object} {
  global arrival_cache
  set name [get_full_name $object]
  if {![info exists arrival_cache($name)]} {
    set arrival_cache($name) [rise_latency_ps $object clk]
  }
  return $arrival_cache($name)
}

# The clock path of a flop as a list of stages {cell master input output wire_ps cell_ps}, from the port
# down. The first stage's input is the port.
proc clock_path {pin} {
  set stages {}
  set load $pin
  while 1 {
    lassign [driver_of $load] kind driver
    set wire [expr {[arrival $load] - [arrival $driver]}]
    if {$kind eq "port"} {
      return [linsert $stages 0 [list port - - - $wire 0.0]]
    }
    set input [clock_input_of $driver]
    set cell [$driver instance]
    set stage [list [get_full_name $cell] [get_property $cell ref_name] $input $driver $wire \
      [expr {[arrival $driver] - [arrival $input]}]]
    set stages [linsert $stages 0 $stage]
    set load $input
  }
}

# Segment of a stage, from its cell's name and master
proc segment_of {name master below_gate} {
  if {$name eq "port"} { return port }
  if {$name eq "clk_trunk_root"} { return root }
  if {$name eq "clk_trunk_foot"} { return foot }
  if {[string match ICG* $master]} { return gate }
  if {[string match clk_pad_* $name]} { return pad }
  if {$below_gate} { return below_gate }
  return tree
}

proc breakdown {} {
  global figures
  read_corner $::env(MEASURE_ODB) $::env(MEASURE_CORNER) \
    [expr {[info exists ::env(MEASURE_SPEF)] ? $::env(MEASURE_SPEF) : ""}]
  set segments {port root foot tree pad gate below_gate}
  foreach segment $segments {
    set cell_sum($segment) 0.0
    set wire_sum($segment) 0.0
  }
  set count 0
  set latest ""
  set earliest ""
  set depth_count {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[string match fake* [get_property [$pin instance] ref_name]]} continue
    set path [clock_path $pin]
    set gated 0
    set depth 0
    set total 0.0
    foreach stage $path {
      lassign $stage name master input output wire cell
      set segment [segment_of $name $master $gated]
      if {$segment eq "gate"} { set gated 1 }
      if {$segment in {tree pad below_gate}} { incr depth }
      # A stage's wire is the wire into its input, which belongs to the segment that drives it; the
      # flop's own wire is added after the loop.
      set cell_sum($segment) [expr {$cell_sum($segment) + $cell}]
      set total [expr {$total + $wire + $cell}]
    }
    # Wire delays: each stage's wire is the one into the stage's own input, so it belongs to the previous
    # stage's segment; the last wire (into the flop) belongs to the last stage's segment.
    set previous port
    set gated 0
    foreach stage [lrange $path 1 end] {
      lassign $stage name master input output wire cell
      set wire_sum($previous) [expr {$wire_sum($previous) + $wire}]
      set previous [segment_of $name $master $gated]
      if {$previous eq "gate"} { set gated 1 }
    }
    set flop_wire [expr {[arrival $pin] - [arrival [lindex [driver_of $pin] 1]]}]
    set wire_sum($previous) [expr {$wire_sum($previous) + $flop_wire}]
    set total [expr {$total + $flop_wire}]
    dict incr depth_count "[expr {$gated ? "gated" : "ungated"}] [expr {$depth}] levels"
    incr count
    if {$earliest eq "" || [arrival $pin] < [lindex $earliest 1]} {
      set earliest [list $pin [arrival $pin]]
    }
    if {$latest eq "" || [arrival $pin] > [lindex $latest 1]} {
      set latest [list $pin [arrival $pin] $path $flop_wire]
    }
  }
  if {$count == 0} {
    error "clk reaches no flop"
  }

  set lines {}
  lappend lines [format "clk insertion by segment at %s, mean over %d flops (ps)" $::env(MEASURE_CORNER) $count]
  lappend lines [format "  %-11s %8s %8s %8s" segment cell wire total]
  set sum 0.0
  foreach segment $segments {
    set c [expr {$cell_sum($segment) / $count}]
    set w [expr {$wire_sum($segment) / $count}]
    set sum [expr {$sum + $c + $w}]
    lappend lines [format "  %-11s %8.1f %8.1f %8.1f" $segment $c $w [expr {$c + $w}]]
  }
  lappend lines [format "  %-11s %8s %8s %8.1f" mean {} {} $sum]
  lappend lines "flops by gating and tree depth (buffers between the foot and the flop, gate not counted)"
  foreach key [lsort [dict keys $depth_count]] {
    lappend lines [format "  %-22s %6d" $key [dict get $depth_count $key]]
  }
  lappend lines [format "earliest flop %s at %.1f ps, spread %.1f ps over the flops" \
    [get_full_name [lindex $earliest 0]] [lindex $earliest 1] [expr {[lindex $latest 1] - [lindex $earliest 1]}]]
  lassign $latest pin time path flop_wire
  lappend lines [format "latest flop %s at %.1f ps" [get_full_name $pin] $time]
  lappend lines [format "  %-44s %-22s %8s %8s %9s" cell master wire_in cell arrival]
  foreach stage $path {
    lassign $stage name master input output wire cell
    set at [expr {$name eq "port" ? [arrival [lindex [driver_of [lindex [lindex $path 1] 2]] 1]] : [arrival $output]}]
    lappend lines [format "  %-44s %-22s %8.1f %8.1f %9.1f" $name $master $wire $cell $at]
  }
  lappend lines [format "  %-44s %-22s %8.1f %8s %9.1f" [get_full_name $pin] flop $flop_wire {} $time]
  return $lines
}

if {[catch breakdown result]} {
  puts "BREAKDOWN ERROR: $result"
  exit 1
}
set file [open $::env(MEASURE_OUT) w]
puts $file [join $result \n]
close $file
puts [join $result \n]
