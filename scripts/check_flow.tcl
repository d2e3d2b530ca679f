# Placed design check

set odb $::env(PBC_ODB)
set mode $::env(PBC_MODE)
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Read the slow corner's libraries and the placed database
source flow/lib/session.tcl
read_slow_libraries
if {![file exists $odb]} {
  puts "CHECK FAIL: no database $odb"
  exit 1
}
read_db $odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
puts "Check: $odb in mode $mode"

# Read the mode's constraints as sign-off does. Any warning means a name that matches nothing.
set sdc [expr {[info exists ::env(PBC_SDC)] ? $::env(PBC_SDC) : "flow/pbc_top/$mode.sdc"}]
utl::teeStringBegin
read_sdc $sdc
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[regexp {\[(WARNING|ERROR) STA-} $line]} {
    fail "constraints: $line"
  }
}
puts "Check: constraints read, names checked"

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which leaves the gated registers
# untimed in shift. Hold the gates' SE at 0 here instead: with its enable free, a gate then passes the
# clock as it does in shift. OpenSTA warns of each such pin while it checks the setup.
if {$mode eq "shift"} {
  set gates [get_cells * -filter "ref_name =~ ICG*"]
  set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
}

# Look for unclocked registers, unconstrained endpoints, loops and clocks that collide
utl::teeStringBegin
check_setup -verbose
set setup_log {}
foreach line [split [utl::teeStringEnd] "\n"] {
  if {[string trim $line] ne "" && ![regexp {STA-1521\] .* on pin .*u_icg/SE\.$} $line]} {
    lappend setup_log $line
  }
}
if {[llength $setup_log]} {
  fail "check_setup reports problems"
  puts [join [lrange $setup_log 0 20] "\n"]
}
puts "Check: check_setup done"

if {$mode eq "func"} {
  set block [ord::get_db_block]

  # Check placement legality
  set illegal [catch {check_placement -report_file_name $odb.placement.rpt} message]
  if {$illegal} {
    fail "check_placement: $message"
  }
  puts "Check: placement checked"

  # Check that each macro is fixed inside the core, on the grid, and clear of the others
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set grid [expr {round(0.001 * [$block getDbUnitsPerMicron])}]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "[$macro getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "[$macro getName] leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      fail "[$macro getName] is off the manufacturing grid"
    }
    foreach other $macros {
      set next [$other getBBox]
      if {$other ne $macro && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] \
        && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
        fail "[$macro getName] overlaps [$other getName]"
      }
    }
  }
  puts "Check: [llength $macros] macros checked"

  # Check that every supply pin is on its net and each net reaches the grid
  set open 0
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$term getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open} {
    fail "$open supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fail "power grid $net: $message"
    }
  }
  puts "Check: supplies checked"
}

if {$failures} {
  puts "CHECK FAIL: $failures problem(s) in mode $mode"
  exit 1
}
puts "CHECK PASS: mode $mode"
