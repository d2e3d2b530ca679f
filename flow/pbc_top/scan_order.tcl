# Scan chains in clock-group order
#
# The placement stage stitches the chains by location alone, so neighbours in a chain often hang from different
# local clock drivers, and the skew between them lands on the shift path. In r11, 12,000 of the 14,353 hold
# buffers sat on scan links. Once the groups are built, each chain is stitched again group by group: the
# groups follow a serpentine along the chain's strip, and the flops of a group follow each other, so all but
# about one link in a group share their clock driver.

set block [ord::get_db_block]
set scan_chains 8
set band 4.0
set group_band 20.0
set latch_master DLLx1_ASAP7_75t_L
set buffer_master BUFx2_ASAP7_75t_L

# Take the placement stage's chains apart
foreach flop [insts_of_master SDFH*] {
  [$flop findITerm SI] disconnect
}
foreach latch [insts_of_master DLL*] {
  if {[string match *_lockup [$latch getName]]} {
    odb::dbInst_destroy $latch
  }
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set driver [net_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "Scan: scan_out\[$chain\] has no buffer"
  }
  [[$driver getInst] findITerm A] disconnect
}

# Remove the buffers that served the old links only. A port's own buffer stays.
set removed 0
while 1 {
  set idle {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm Y] getNet]
    set in [[$inst findITerm A] getNet]
    if {$out eq "NULL" || [llength [$out getBTerms]] > 0 || [llength [$out getITerms]] > 1} continue
    if {$in ne "NULL" && [llength [$in getBTerms]] > 0} continue
    lappend idle $inst
  }
  if {$idle eq {}} break
  foreach inst $idle {
    set out [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
  }
  incr removed [llength $idle]
}
set emptied 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0} continue
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "Scan: $removed buffers of the old links and $emptied empty nets removed"

# Sort the scan flops by clock, and the clk flops by their local clock driver
set core {}
set ring {}
set clock_groups {}
foreach flop [insts_of_master SDFH*] {
  switch -- [clock_source [$flop findITerm CLK]] {
    clk {
      lappend core $flop
      dict lappend clock_groups [[[$flop findITerm CLK] getNet] getName] $flop
    }
    ring_clk {lappend ring $flop}
    default {error "Scan: [$flop getName] has no clock from a clock port"}
  }
}
set total [expr {[llength $core] + [llength $ring]}]
puts "Scan: [llength $core] clk flops in [dict size $clock_groups] clock groups, [llength $ring] ring_clk flops"

# Centre of a list of instances, in microns
proc insts_centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] left bottom
    set x [expr {$x + [um $left]}]
    set y [expr {$y + [um $bottom]}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Size the chains within one flop of each other
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend lengths [expr {$total / $scan_chains + ($chain < $total % $scan_chains ? 1 : 0)}]
}
set last [expr {$scan_chains - 1}]
if {[llength $ring] > [lindex $lengths $last]} {
  error "Scan: [llength $ring] ring_clk flops do not fit in chain $last"
}

# Cut the groups into strips from west to east, splitting the group at each strip's edge by x
set queue {}
dict for {name flops} $clock_groups {
  lappend queue [list [lindex [insts_centre $flops] 0] $flops]
}
set queue [lsort -real -index 0 $queue]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set count [lindex $lengths $chain]
  if {$chain == $last} {
    set count [expr {$count - [llength $ring]}]
  }
  set strip {}
  while {$count > 0} {
    if {$queue eq {}} {
      error "Scan: the groups ran out in chain $chain"
    }
    set flops [lindex $queue 0 1]
    set queue [lrange $queue 1 end]
    if {[llength $flops] > $count} {
      set by_x [lsort -integer -index 0 [lmap flop $flops {list [lindex [$flop getLocation] 0] $flop}]]
      set rest [lmap item [lrange $by_x $count end] {lindex $item 1}]
      set flops [lmap item [lrange $by_x 0 [expr {$count - 1}]] {lindex $item 1}]
      set queue [linsert $queue 0 [list [lindex [insts_centre $rest] 0] $rest]]
    }
    lappend strip $flops
    incr count -[llength $flops]
  }
  set strips($chain) $strip
}
if {$queue ne {}} {
  error "Scan: [llength $queue] groups are left over"
}

# Order each strip's groups south along its west half and back north along its east half, as the placement
# stage orders its flops, and each group's flops in the same direction
proc order_groups {groups direction group_band band} {
  set points {}
  foreach flops $groups {
    lappend points [concat [insts_centre $flops] [list $flops]]
  }
  set order {}
  foreach flops [serpentine_points $points $group_band $direction] {
    set order [concat $order [serpentine $flops $band $direction]]
  }
  return $order
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set by_x [lsort -real -index 0 [lmap flops $strips($chain) {list [lindex [insts_centre $flops] 0] $flops}]]
  set half [expr {[llength [concat {*}[lmap item $by_x {lindex $item 1}]]] / 2}]
  set west {}
  set east {}
  set count 0
  foreach item $by_x {
    if {$count < $half} {
      lappend west [lindex $item 1]
    } else {
      lappend east [lindex $item 1]
    }
    incr count [llength [lindex $item 1]]
  }
  set order [concat [order_groups $west south $group_band $band] [order_groups $east north $group_band $band]]
  if {$chain == $last} {
    set order [concat [serpentine $ring $band south] $order]
  }
  set chain_order($chain) $order
}

# Stitch each chain, keeping it from ending on a synchronizer's first stage
set latches 0
set links 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [keep_sync_off_end $chain_order($chain)]
  if {[llength $order] != [lindex $lengths $chain]} {
    error "Scan: chain $chain has [llength $order] flops, not [lindex $lengths $chain]"
  }
  for {set i 1} {$i < [llength $order]} {incr i} {
    if {[[[lindex $order $i] findITerm CLK] getNet] ne [[[lindex $order [expr {$i - 1}]] findITerm CLK] getNet]} {
      incr links
    }
  }
  incr latches [stitch_chain $chain $order $latch_master $buffer_master]
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$shortest == 0 || $longest > 1.1 * $shortest} {
  error "Scan: chains of $shortest to $longest flops are not balanced within 10%"
}
puts "Scan: $total flops in $scan_chains chains of $shortest to $longest, with $latches lockup latch(es);\
  $links links join different clock drivers"

# Place the lockup latches, and connect their supplies
detailed_placement
global_connect
