# Clock structure helpers

# Create a placed buffer that drives a new net from an existing one. Returns the instance.
proc add_clock_buffer {master_name name in_net out_name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "Clock: no cell $master_name"
  }
  # Verilog keeps nets and instances in one name space: refuse a net that would share an instance's name
  if {$out_name eq $name || [$block findInst $out_name] ne "NULL" || [$block findNet $name] ne "NULL"} {
    error "Clock: buffer $name and net $out_name would share a name with another object"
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

# Split a list of instance pins into groups of at most a given size, and at most a given extent in microns
# along either side (default: no limit), by halving the longer side, in place
proc split_by_location {iterms size {extent 1e9}} {
  if {[llength $iterms] == 0} {
    return {}
  }
  if {[llength $iterms] == 1} {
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
  if {[llength $iterms] <= $size && [um [expr {max($width, $height)}]] <= $extent} {
    return [list $iterms]
  }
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
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size $extent] \
    [split_by_location [lrange $sorted $half end] $size $extent]]
}

# Give a clock gate's registers to copies of the gate, each serving one local group of at most a given size
# and extent, and place each gate at its group's centre. Returns the number of copies made.
proc clone_clock_gate {gate size {extent 1e9}} {
  set block [ord::get_db_block]
  set out [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$out getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend sinks $iterm
    }
  }
  set groups [split_by_location $sinks $size $extent]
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

# Give the flops and latches among a net's loads to local group drivers: each group of at most a given size
# and extent, split by location, gets a buffer of the given master at its centre, on a net of its own. The
# other loads stay. Returns the drivers.
proc group_flop_loads {net master_name size extent prefix} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {[[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    lappend flops $iterm
  }
  set drivers {}
  set index 0
  foreach group [split_by_location $flops $size $extent] {
    set driver [add_clock_buffer $master_name ${prefix}_$index $net ${prefix}_net_$index 0 0]
    set out [[$driver findITerm Y] getNet]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $out
    }
    place_near $driver {*}[pins_centre $group]
    lappend drivers $driver
    incr index
  }
  return $drivers
}

# The local group drivers of a clock below its tree: the clock gates and the group buffers (named after
# prefix) that the clock reaches. Returns {instance input output} triples of odb objects.
proc group_drivers {clock prefix} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set pins {CLK GCLK}
    } elseif {[string match ${prefix}_* [$inst getName]]} {
      set pins {A Y}
    } else {
      continue
    }
    set input [$inst findITerm [lindex $pins 0]]
    set pin [sta::find_pin "[$inst getName]/[lindex $pins 0]"]
    if {$clock ni [lmap c [get_property $pin clocks] {get_property $c name}]} continue
    lappend drivers [list $inst $input [$inst findITerm [lindex $pins 1]]]
  }
  return $drivers
}

# Loads on a clock net, other than the given input pins, that drive a net of their own: deeper branches of
# the tree. The tree builder's dummy loads drive none and are not counted.
proc branch_loads {net own} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || $iterm in $own} continue
    foreach out [[$iterm getInst] getITerms] {
      if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL" && [llength [[$out getNet] getITerms]] > 1} {
        incr count
      }
    }
  }
  return $count
}

# The group drivers' inputs below each of the tree builder's buffers (clkbuf_*), as a dict by buffer name
proc leaf_members {drivers} {
  set members {}
  foreach driver $drivers {
    lassign $driver inst input output
    set leaf ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set leaf [$iterm getInst]
      }
    }
    if {$leaf eq "" || ![string match clkbuf_* [$leaf getName]]} continue
    dict lappend members [$leaf getName] $input
  }
  return $members
}

# A tree buffer that drives group drivers and a deeper branch as well (the tree builder does this where a
# branch is short, and where it adds a buffer on a long wire) reaches its own drivers one level early, and a
# pad at its input would delay the deeper branch too. Give its drivers a buffer of their own, of the same
# master, at their centre: the level that the tree builder left out. Returns the number of buffers added.
proc split_mixed_leaves {drivers prefix} {
  set index 0
  dict for {name inputs} [leaf_members $drivers] {
    set leaf [[ord::get_db_block] findInst $name]
    set net [[$leaf findITerm Y] getNet]
    if {[branch_loads $net $inputs] == 0} continue
    set buffer [add_clock_buffer [[$leaf getMaster] getName] ${prefix}_$index $net ${prefix}_net_$index 0 0]
    set out [[$buffer findITerm Y] getNet]
    foreach iterm $inputs {
      $iterm disconnect
      $iterm connect $out
    }
    place_near $buffer {*}[pins_centre $inputs]
    incr index
  }
  return $index
}

# The tree builder's leaf buffers (clkbuf_*) above a clock's group drivers, each with the outputs of the
# drivers it feeds, as {instance input outputs} triples of odb objects. A buffer that also feeds a deeper
# branch is left out, since a pad at its input would delay that branch too; split_mixed_leaves leaves none.
proc leaf_units {drivers} {
  set outputs {}
  foreach driver $drivers {
    lassign $driver inst input output
    set leaf ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set leaf [$iterm getInst]
      }
    }
    if {$leaf eq "" || ![string match clkbuf_* [$leaf getName]]} continue
    dict lappend outputs [$leaf getName] $output
  }
  set members [leaf_members $drivers]
  set units {}
  set skipped 0
  dict for {name outs} $outputs {
    set leaf [[ord::get_db_block] findInst $name]
    if {[branch_loads [[$leaf findITerm Y] getNet] [dict get $members $name]] > 0} {
      incr skipped
      continue
    }
    lappend units [list $leaf [$leaf findITerm A] $outs]
  }
  puts "Clock: [llength $units] leaf buffers to balance, $skipped left out for the deeper branches they feed"
  return $units
}

# Delay the early units of a clock's tree with buffers at their inputs. A unit is a cell of the clock path
# with the group drivers' outputs that it reaches: a group driver with its own output, or a leaf buffer with
# the drivers below it. A unit's arrival is the mean over those outputs. In each round, every unit that is
# reached earlier than the reference (the given percentile of all units' arrivals) by more than the given
# share of a stage gets one more buffer of the given master, placed beside it. The stage's delay starts at an
# estimate and follows the measured mean. Returns the number of buffers added.
proc balance_units {units label master percentile share rounds {stage 20.0}} {
  if {$units eq {}} {
    error "Clock: no units to balance for $label"
  }
  set added 0
  set last {}
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrivals {}
    foreach unit $units {
      set sum 0.0
      foreach output [lindex $unit 2] {
        set sum [expr {$sum + [iterm_arrival_ps [list $output]]}]
      }
      lappend arrivals [expr {$sum / [llength [lindex $unit 2]]}]
    }
    # The stage delay follows the units padded in the last round
    if {$last ne {}} {
      set sum 0.0
      foreach {index before} $last {
        set sum [expr {$sum + [lindex $arrivals $index] - $before}]
      }
      set stage [expr {max(5.0, $sum / ([llength $last] / 2))}]
    }
    set sorted [lsort -real $arrivals]
    set reference [lindex $sorted [expr {int($percentile / 100.0 * ([llength $sorted] - 1))}]]
    puts [format "Clock: %s round %d, %d units from %.1f to %.1f ps, reference %.1f ps, stage %.1f ps" \
      $label $round [llength $units] [lindex $sorted 0] [lindex $sorted end] $reference $stage]
    set last {}
    set index 0
    foreach unit $units arrival $arrivals {
      lassign $unit inst input outputs
      if {$reference - $arrival > $share * $stage} {
        set net [$input getNet]
        set pad [add_clock_buffer $master clk_pad_$::pbc_clock_pads $net clk_pad_net_$::pbc_clock_pads 0 0]
        incr ::pbc_clock_pads
        $input disconnect
        $input connect [[$pad findITerm Y] getNet]
        set box [$inst getBBox]
        place_near $pad [um [$box xMin]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        lappend last $index $arrival
        incr added
      }
      incr index
    }
    if {$last eq {}} break
  }
  return $added
}
set ::pbc_clock_pads 0

# The clock inputs of the group drivers below a net of the tree, found through the tree's buffers. The tree
# builder's dummy loads drive no net and end the search.
proc driver_inputs_below {net prefix} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] || [string match ${prefix}_* [$inst getName]]} {
      lappend found $iterm
      continue
    }
    set out [$inst findITerm Y]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    set found [concat $found [driver_inputs_below [$out getNet] $prefix]]
  }
  return $found
}

# Whether a point, in microns, lies on a macro or within a margin of one
proc on_macro {x y margin} {
  foreach macro [insts_of_master fake*] {
    set box [$macro getBBox]
    if {$x > [um [$box xMin]] - $margin && $x < [um [$box xMax]] + $margin &&
        $y > [um [$box yMin]] - $margin && $y < [um [$box yMax]] + $margin} {
      return 1
    }
  }
  return 0
}

# The long-wire buffers that the tree builder's net repair adds (named after the patterns) sit where the wire
# reached its length limit, which need not suit the loads: in r12 one sat at the south-east corner of its
# loads, 93 um below the leaf that fed the latest registers. Move each buffer on the tree of a net to the point,
# on the line from where it stands to the centre of its loads' bounding box, that reaches the latest group
# driver below its input net earliest, its siblings' included, at the worst loaded corner. Points on a macro
# are skipped. Returns the number of buffers moved.
proc place_long_wire_buffers {patterns tree_net prefix steps} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match} continue
    set in_net [[$inst findITerm A] getNet]
    if {![string match *$tree_net* [$in_net getName]]} continue
    set out_net [[$inst findITerm Y] getNet]
    set xs {}
    set ys {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      lassign [pins_centre [list $iterm]] x y
      lappend xs $x
      lappend ys $y
    }
    set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    lassign [pins_centre [list [$inst findITerm Y]]] x0 y0
    set pins [lmap iterm [driver_inputs_below $in_net $prefix] {
      sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }]
    set best ""
    for {set step 0} {$step <= $steps} {incr step} {
      set f [expr {double($step) / $steps}]
      set x [expr {$x0 + $f * ($cx - $x0)}]
      set y [expr {$y0 + $f * ($cy - $y0)}]
      if {$step > 0 && [on_macro $x $y 2.0]} continue
      place_near $inst $x $y
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set latest [tcl::mathfunc::max {*}[lmap pin $pins {clock_arrival_ps $pin}]]
      puts [format "Clock: %s at (%.1f, %.1f): latest of %d group drivers below %s at %.1f ps" $name $x $y \
        [llength $pins] [$in_net getName] $latest]
      if {$best eq "" || $latest < [lindex $best 0] - 0.5} {
        set best [list $latest $x $y $step]
      }
    }
    lassign $best latest x y step
    place_near $inst $x $y
    if {$step > 0} {
      incr moved
    }
    puts [format "Clock: %s placed at (%.1f, %.1f), %.0f%% of the way to its loads' centre (%.1f, %.1f)" $name $x $y \
      [expr {100.0 * $step / $steps}] $cx $cy]
  }
  estimate_parasitics -placement
  return $moved
}
