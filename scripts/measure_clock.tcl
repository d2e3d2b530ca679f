# Clock arrivals at one corner

source [file join [file dirname [info script]] clock_corner.tcl]

set odb $::env(MEASURE_ODB)
set corner $::env(MEASURE_CORNER)
set spef [expr {[info exists ::env(MEASURE_SPEF)] ? $::env(MEASURE_SPEF) : ""}]
set out $::env(MEASURE_OUT)

# Write the spread of a list of {pin latency} pairs as figures named after prefix
proc spread {prefix pairs} {
  global figures
  set times [lmap pair $pairs {lindex $pair 1}]
  set sorted [lsort -real -index 1 $pairs]
  dict set figures ${prefix}_count [llength $times]
  dict set figures ${prefix}_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set figures ${prefix}_least [lindex $sorted 0 1]
  dict set figures ${prefix}_most [lindex $sorted end 1]
  dict set figures ${prefix}_earliest [lindex $sorted 0 0]
  dict set figures ${prefix}_latest [lindex $sorted end 0]
}

proc measure {} {
  global odb corner spef figures
  read_corner $odb $corner $spef

  # Split the sinks of clk into flops and SRAM clock pins
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set cell [get_cells [$inst getName]]
      dict set macros [get_full_name $cell] $cell
    }
  }
  if {[dict size $macros] != 18} {
    error "found [dict size $macros] macros, not 18"
  }
  set flops {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {![dict exists $macros [get_full_name [$pin instance]]]} {
      lappend flops [list [get_full_name $pin] [rise_latency_ps $pin clk]]
    }
  }
  if {$flops eq {}} {
    error "clk reaches no flop"
  }
  set srams {}
  dict for {name cell} $macros {
    set clocked 0
    foreach pin [get_pins -of_objects $cell] {
      if {![get_property $pin is_clock]} continue
      lappend srams [list [get_full_name $pin] [rise_latency_ps $pin clk]]
      incr clocked
    }
    if {!$clocked} {
      error "$name has no clock pin"
    }
  }
  spread clk_flop $flops
  spread clk_sram $srams
  spread clk [concat $flops $srams]

  # Measure ring_clk over its own flops
  set ring {}
  foreach pin [all_registers -clock ring_clk -edge_triggered -clock_pins] {
    lappend ring [list [get_full_name $pin] [rise_latency_ps $pin ring_clk]]
  }
  if {$ring eq {}} {
    error "ring_clk reaches no flop"
  }
  spread ring $ring
}

set figures {}
if {[catch measure message]} {
  puts "MEASURE ERROR: $message"
  exit 1
}
set file [open $out w]
dict for {name value} $figures {
  puts $file "$name $value"
  puts "Measure: $name $value"
}
close $file
