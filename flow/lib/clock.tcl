# Clock structure helpers

# Create a placed buffer that drives a new net from an existing one. Returns the instance.
proc add_clock_buffer {master_name name in_net out_name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "Clock: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set out_net [odb::dbNet_create $block $out_name]
  $out_net setSigType CLOCK
  [$inst findITerm A] connect $in_net
  [$inst findITerm Y] connect $out_net
  place_near $inst $x $y
  return $inst
}

# Put an instance's centre at a point, clipped to the core. The detailed placer legalizes it later.
proc place_near {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set left [expr {min(max([dbu $x] - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set bottom [expr {min(max([dbu $y] - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
}

# Move every input pin of a net but the ones listed to another net
proc move_loads {from_net to_net {keep {}}} {
  foreach iterm [$from_net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || $iterm in $keep} continue
    $iterm disconnect
    $iterm connect $to_net
  }
}

# Centre of a list of instance pins, in microns
proc pins_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set y [expr {$y + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Late clock arrival at a pin from the rising edge of its clock, in ps, at the worst loaded corner. The timer
# must be up to date. The falling edge reaches the same pins and is left out.
proc clock_arrival_ps {pin} {
  set worst ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {\(clock (prop|ideal)\)} [$path tag]] || ![regexp { \^ \(clock} [$path tag]]} continue
    set time [expr {[$path arrival] * 1e12}]
    if {$worst eq "" || $time > $worst} {
      set worst $time
    }
  }
  $paths finish
  if {$worst eq ""} {
    error "Clock: no rising clock arrival at [get_full_name $pin]"
  }
  return $worst
}

# Mean, least and greatest late arrival over the register clock pins of a clock, in ps. With a stride above
# one, only every stride-th register pin is measured, which keeps repeated measurements short.
proc register_arrivals_ps {clock {stride 1}} {
  sta::worst_slack_cmd max
  set times {}
  set index 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {$index % $stride == 0} {
      lappend times [clock_arrival_ps $pin]
    }
    incr index
  }
  if {$times eq {}} {
    error "Clock: $clock reaches no register"
  }
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  return [list [expr {$sum / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Greatest late arrival over a list of instance pins (odb), in ps
proc iterm_arrival_ps {iterms} {
  sta::worst_slack_cmd max
  set worst 0.0
  foreach iterm $iterms {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [clock_arrival_ps $pin])}]
  }
  return $worst
}

# Centre of the channel of a staged cluster and the band's bottom and middle, in microns, from the placed
# SRAMs: the channel lies between the cluster's west (half 0) and east (half 1) columns.
proc staged_channel {beat} {
  set west -1e9
  set east 1e9
  set bottom 1e9
  foreach macro [insts_of_master fakeram7_64x256] {
    set box [$macro getBBox]
    set bottom [expr {min($bottom, [um [$box yMin]])}]
    if {[name_index $macro g_beat] != $beat} continue
    if {[name_index $macro g_half] == 0} {
      set west [expr {max($west, [um [$box xMax]])}]
    } else {
      set east [expr {min($east, [um [$box xMin]])}]
    }
  }
  set top [um [[[ord::get_db_block] getCoreArea] yMax]]
  return [list [expr {($west + $east) / 2}] $bottom [expr {($bottom + $top) / 2}]]
}

# Split a list of instance pins into groups of at most a given size by halving the longer side, in place
proc split_by_location {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_by_location [lrange $sorted $half end] $size]]
}

# Give a clock gate's registers to copies of the gate, each serving one local group, and place each gate at
# its group's centre. Returns the number of copies made.
proc clone_clock_gate {gate size} {
  set block [ord::get_db_block]
  set out [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$out getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend sinks $iterm
    }
  }
  set groups [split_by_location $sinks $size]
  place_near $gate {*}[pins_centre [lindex $groups 0]]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$out getName]_copy$index"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    place_near $copy {*}[pins_centre $group]
  }
  return $index
}
