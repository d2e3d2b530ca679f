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
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend keyed [list [expr {int([um $y] / $band)}] [um $x] $inst]
  }
  set order [expr {$direction eq "south" ? "-decreasing" : "-increasing"}]
  set ordered {}
  set flip 0
  set bands {}
  foreach item $keyed {
    dict lappend bands [lindex $item 0] $item
  }
  foreach key [lsort -integer $order [dict keys $bands]] {
    set row [lsort -real -index 1 [dict get $bands $key]]
    if {$flip} {
      set row [lreverse $row]
    }
    foreach item $row {
      lappend ordered [lindex $item 2]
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
