# Database queries

# Convert microns to database units
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Convert database units to microns
proc um {units} {
  return [expr {double($units) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# List instances whose master matches a pattern
proc insts_of_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Read one generate index from a flattened instance name
proc name_index {inst scope} {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp "${scope}\\\[(\\d+)\\\]" $name -> index]} {
    error "[$inst getName] has no $scope index"
  }
  return $index
}

# Sum the master areas of instances, in square microns
proc master_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}
