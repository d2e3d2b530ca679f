# Clock arrivals at one corner

set odb $::env(MEASURE_ODB)
set corner $::env(MEASURE_CORNER)
set spef [expr {[info exists ::env(MEASURE_SPEF)] ? $::env(MEASURE_SPEF) : ""}]
set out $::env(MEASURE_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

# Late arrival of the rising edge of a clock at a pin, in ps, counted from the clock's own edge
proc rise_latency_ps {pin clock} {
  set edge [[sta::find_clock $clock] time rise]
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> name mark kind]} continue
    if {$name ne $clock || $mark ne "^"} continue
    if {$kind ne "prop"} {
      error "$clock is ideal at [get_full_name $pin]"
    }
    lappend found [expr {([$path arrival] - $edge) * 1e12}]
  }
  $paths finish
  if {$found eq {}} {
    error "no rising edge of $clock reaches [get_full_name $pin]"
  }
  return [tcl::mathfunc::max {*}$found]
}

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
  global odb corner spef platform figures

  # Read the corner's libraries, both thresholds and the macros
  source $platform/liberty_suppressions.tcl
  set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_${corner}_nldm_2*.lib*]
  if {[llength $files] != 10} {
    error "found [llength $files] Liberty files for corner $corner, not 10"
  }
  foreach macro {fakeram7_64x256 fakeram_32x46 fakeregfile_128x64} {
    lappend files $platform/lib/NLDM/$macro.lib
  }
  foreach file [lsort $files] {
    read_liberty $file
  }

  # Read the database and its parasitics
  if {![file isfile $odb]} {
    error "no database $odb"
  }
  read_db $odb
  if {$spef ne ""} {
    read_spef $spef
  } else {
    # Estimate clock wires on M5, where the flow estimates the tree
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }

  # Read the constraints as the flow does once the tree is built
  set ::clock_tree_built 1
  read_sdc flow/pbc_top/func.sdc
  sta::worst_slack_cmd max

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
