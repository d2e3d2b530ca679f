# Clock measurement helpers, shared by the clock measurements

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

# Read a corner's libraries (both thresholds and the macros), a database, its parasitics and the function
# constraints as the flow reads them once the tree is built. Without a SPEF, the clock wires are estimated on M5
# from placement, where the flow estimates the tree.
proc read_corner {odb corner spef} {
  set platform $::env(FLOW_HOME)/platforms/asap7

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
}
