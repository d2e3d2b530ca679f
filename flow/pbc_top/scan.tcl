# Scan chains

source flow/pbc_top/setup.tcl
set block [ord::get_db_block]
set chains 8
set band 4.0
set latch_master DLLx1_ASAP7_75t_L
set buffer_master BUFx2_ASAP7_75t_L

# Sort the scan flops by clock
set core {}
set ring {}
foreach flop [insts_of_master SDFH*] {
  switch -- [clock_source [$flop findITerm CLK]] {
    clk {lappend core $flop}
    ring_clk {lappend ring $flop}
    default {error "Scan: [$flop getName] has no clock from a clock port"}
  }
}
set total [expr {[llength $core] + [llength $ring]}]
puts "Scan: [llength $core] clk and [llength $ring] ring_clk flops"

# Size the chains within one flop of each other
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend lengths [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
}

# Give chain 7 the ring flops first, so that it crosses between clocks once and its input is on ring_clk
set last [expr {$chains - 1}]
if {[llength $ring] > [lindex $lengths $last]} {
  error "Scan: [llength $ring] ring_clk flops do not fit in chain $last"
}

# Cut the clk flops into strips from west to east. Each chain runs south along the west half of its strip
# and back north along the east half, so that both of its ends lie near the north edge.
set by_x {}
foreach flop $core {
  lappend by_x [list [lindex [$flop getLocation] 0] $flop]
}
set by_x [lsort -integer -index 0 $by_x]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set count [lindex $lengths $chain]
  if {$chain == $last} {
    set count [expr {$count - [llength $ring]}]
  }
  set strip {}
  foreach item [lrange $by_x $start [expr {$start + $count - 1}]] {
    lappend strip [lindex $item 1]
  }
  incr start $count
  set split [expr {[llength $strip] / 2}]
  set order [concat [serpentine [lrange $strip 0 [expr {$split - 1}]] $band south] \
    [serpentine [lrange $strip $split end] $band north]]
  if {$chain == $last} {
    set order [concat [serpentine $ring $band south] $order]
  }
  set chain_order($chain) $order
}

# Keep each chain from ending on a synchronizer's first stage, then stitch it
set latches 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [keep_sync_off_end $chain_order($chain)]
  incr latches [stitch_chain $chain $order $latch_master $buffer_master]
}

# Check the balance
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$shortest == 0 || $longest > 1.1 * $shortest} {
  error "Scan: chains of $shortest to $longest flops are not balanced within 10%"
}
puts "Scan: $total flops in $chains chains of $shortest to $longest, with $latches lockup latch(es)"

# Connect the supplies of the lockup latches and scan buffers
global_connect
