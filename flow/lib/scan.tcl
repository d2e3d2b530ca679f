# Scan helpers

# Replace a DFFHQN flop by the SDFH of the same drive and threshold, keeping its name and nets, with SE on
# the scan enable. SI stays open until the chains are stitched.
proc replace_with_scan_twin {flop scan_enable} {
  set block [ord::get_db_block]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> drive threshold]} {
    error "[$flop getName] is no DFFHQN flop"
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$threshold]
  if {$twin eq "NULL"} {
    error "no scan twin for [[$flop getMaster] getName]"
  }
  set name [$flop getName]
  foreach pin {D CLK QN} {
    set net($pin) [[$flop findITerm $pin] getNet]
  }
  odb::dbInst_destroy $flop
  set scan [odb::dbInst_create $block $twin $name]
  foreach pin {D CLK QN} {
    if {$net($pin) ne "NULL"} {
      [$scan findITerm $pin] connect $net($pin)
    }
  }
  [$scan findITerm SE] connect $scan_enable
  return $scan
}

# Find the clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Order instances along a serpentine of horizontal bands, north to south or south to north
proc serpentine {insts band direction} {
  set points {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend points [list [um $x] [um $y] $inst]
  }
  return [serpentine_points $points $band $direction]
}

# Order {x y item} points, in microns, along a serpentine of horizontal bands. Returns the items.
proc serpentine_points {points band direction} {
  set order [expr {$direction eq "south" ? "-decreasing" : "-increasing"}]
  set bands {}
  foreach point $points {
    lassign $point x y item
    dict lappend bands [expr {int($y / $band)}] [list $x $item]
  }
  set ordered {}
  set flip 0
  foreach key [lsort -integer $order [dict keys $bands]] {
    set row [lsort -real -index 0 [dict get $bands $key]]
    if {$flip} {
      set row [lreverse $row]
    }
    foreach item $row {
      lappend ordered [lindex $item 1]
    }
    set flip [expr {!$flip}]
  }
  return $ordered
}

# Find the output pin that drives a net, or NULL
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# Give an output pin a net of its own if it has none
proc output_net {inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $term connect $net
  }
  return $net
}

# Add a cell at an instance's place, for the placer to legalize
proc add_cell_at {master name near} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign [$near getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

# Link one scan flop to the next, through a lockup latch on the first flop's clock where the clocks differ
proc link_scan {from to latch_master} {
  set data [output_net $from QN]
  if {[clock_source [$from findITerm CLK]] ne [clock_source [$to findITerm CLK]]} {
    set latch [add_cell_at $latch_master "[$from getName]_lockup" $from]
    [$latch findITerm D] connect $data
    [$latch findITerm CLK] connect [[$from findITerm CLK] getNet]
    set data [output_net $latch Q]
  }
  [$to findITerm SI] connect $data
}

# Move a synchronizer's first stage off the end of a chain, since its output may be metastable
proc keep_sync_off_end {order} {
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [string match *_sync.stage1* [string map {\\ ""} [[lindex $order $end] getName]]]} {
    incr end -1
  }
  return [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]
}

# Stitch one chain in the given order from its scan input to its scan output. Returns the number of lockup
# latches added.
proc stitch_chain {chain order latch_master buffer_master} {
  set block [ord::get_db_block]

  # Feed the first flop from scan_in, after the port buffer if there is one
  set input [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set loads [$input getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set input [output_net [[lindex $loads 0] getInst] Y]
  }
  [[lindex $order 0] findITerm SI] connect $input

  # Link the flops in order
  set latches 0
  for {set i 1} {$i < [llength $order]} {incr i} {
    set from [lindex $order [expr {$i - 1}]]
    set to [lindex $order $i]
    if {[clock_source [$from findITerm CLK]] ne [clock_source [$to findITerm CLK]]} {
      incr latches
    }
    link_scan $from $to $latch_master
  }

  # Drive scan_out from the last flop in place of the tie cell. The port buffer is reused if there is one.
  set output [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [net_driver $output]
  set buffer NULL
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set output [[$buffer findITerm A] getNet]
    set driver [expr {$output eq "NULL" ? "NULL" : [net_driver $output]}]
  }
  # Remove the tie only where the scan output is its one load, since a shared tie also holds other pins
  if {$driver ne "NULL"} {
    set tie [$driver getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "Scan: scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
    }
    if {[llength [$output getITerms]] + [llength [$output getBTerms]] == 2} {
      odb::dbInst_destroy $tie
    }
  }
  set tail [lindex $order end]
  if {$buffer eq "NULL"} {
    set buffer [add_cell_at $buffer_master "scan_out_${chain}_buffer" $tail]
    [$buffer findITerm Y] connect $output
  }
  [$buffer findITerm A] connect [output_net $tail QN]
  if {$output ne "NULL" && $output ne [[$buffer findITerm A] getNet] && ![llength [$output getITerms]]} {
    odb::dbNet_destroy $output
  }
  puts "Scan: chain $chain has [llength $order] flops, from [[lindex $order 0] getName] to [$tail getName]"
  return $latches
}
