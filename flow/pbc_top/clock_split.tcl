# Split of late clock gates in the ECO
#
# The ECO's first round split each clock gate whose latest register lay above 335 ps at SS on the extraction,
# from commit e62b0eb to run r15 (commit f811131, flow/pbc_top/eco.tcl, ahead of the clock pads), with
# late_clock_gates clk clk_group 335.0 4 and split_clock_gates on its result. The flow no longer sources this
# file: see flow/pbc_top/eco.tcl. It needs flow/lib/clock.tcl and flow/lib/clock_eco.tcl.

# The clock gates among a clock's group drivers whose latest register lies above a bound, in ps, on the
# parasitics in force, each with at least a given number of registers; latest first. Returns their names.
proc late_clock_gates {clock prefix bound least} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set rows {}
  dict for {name pins} [registers_by_driver $clock $prefix] {
    if {![string match ICG* [[[$block findInst $name] getMaster] getName]] || [llength $pins] < $least} continue
    set most [tcl::mathfunc::max {*}[lmap pin $pins {clock_arrival_ps $pin}]]
    if {$most > $bound} {
      lappend rows [list $most $name]
      puts [format "Clock: %s, %d registers, latest at %.1f ps" $name [llength $pins] $most]
    }
  }
  return [lmap row [lsort -real -decreasing -index 0 $rows] {lindex $row 1}]
}

# Split the registers of each named clock gate in two by location, onto two new nets: the gate drives the
# half nearer to it, and a copy of the gate, placed at the centre of the other half, drives the rest. The
# gate's old output net is removed, so that parasitics read by net name afterwards leave both new nets on
# their estimate; they take its routing rule. A gate that drives anything but register clock pins is left
# as it is. Returns the number of copies made.
proc split_clock_gates {names} {
  set block [ord::get_db_block]
  set copies 0
  foreach name $names {
    set gate [$block findInst $name]
    set out [[$gate findITerm GCLK] getNet]
    set sinks {}
    set plain 1
    foreach iterm [$out getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      if {[[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set plain 0
      }
      lappend sinks $iterm
    }
    if {!$plain || [llength $sinks] < 2} {
      puts "Clock: $name drives other than register clock pins, not split"
      continue
    }
    lassign [split_by_location $sinks [expr {([llength $sinks] + 1) / 2}]] first second
    lassign [pins_centre [list [$gate findITerm GCLK]]] gx gy
    lassign [pins_centre $first] x1 y1
    lassign [pins_centre $second] x2 y2
    if {hypot($x1 - $gx, $y1 - $gy) > hypot($x2 - $gx, $y2 - $gy)} {
      lassign [list $second $first] first second
    }
    set base [$out getName]
    set rule [$out getNonDefaultRule]
    set copy [odb::dbInst_create $block [$gate getMaster] "${name}_split"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    foreach iterm $sinks {
      $iterm disconnect
    }
    [$gate findITerm GCLK] disconnect
    odb::dbNet_destroy $out
    set kept [odb::dbNet_create $block "${base}_split_a"]
    set moved [odb::dbNet_create $block "${base}_split_b"]
    foreach net [list $kept $moved] {
      $net setSigType CLOCK
      if {$rule ne "NULL"} {
        $net setNonDefaultRule $rule
      }
    }
    [$gate findITerm GCLK] connect $kept
    foreach iterm $first {
      $iterm connect $kept
    }
    [$copy findITerm GCLK] connect $moved
    foreach iterm $second {
      $iterm connect $moved
    }
    place_near $copy {*}[pins_centre $second]
    incr copies
  }
  return $copies
}
