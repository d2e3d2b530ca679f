# Supply feed points on the M9 straps

read_db $::env(PBC_ODB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch 30.0

# Print one feed point every 30 um along each of the net's M9 straps
foreach name {VDD VSS} {
  set xs {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
      }
    }
  }
  set points {}
  foreach x [lsort -real -unique $xs] {
    for {set y [expr {double([$core yMin]) / $unit + $pitch / 2}]} {$y < double([$core yMax]) / $unit} {set y [expr {$y + $pitch}]} {
      lappend points [format {["M9", %.3f, %.3f]} $x $y]
    }
  }
  puts "sources.$name = \[[join $points {, }]\]"
}
