# Parasitics of a routed database

set odb $::env(MEASURE_ODB)
set spef $::env(MEASURE_SPEF)

proc extract {} {
  global odb spef
  if {![file isfile $odb]} {
    error "no database $odb"
  }
  read_db $odb

  # Count the nets with detailed routing, so that a database without it is not extracted to nothing
  set routed 0
  set signals 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr signals
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  puts "Measure: $routed of $signals signal nets have detailed routing"
  if {$routed == 0} {
    return unrouted
  }
  if {$routed < $signals} {
    error "[expr {$signals - $routed}] of $signals signal nets have no detailed routing"
  }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  if {![file isfile $spef] || [file size $spef] == 0} {
    error "extraction wrote no parasitics"
  }
  return extracted
}

# Exit with 3 for a database that is not routed, which the caller then estimates from placement
if {[catch extract result]} {
  puts "MEASURE ERROR: $result"
  exit 1
}
if {$result eq "unrouted"} {
  puts "Measure: $odb is not routed"
  exit 3
}
puts "Measure: parasitics written to $spef"
