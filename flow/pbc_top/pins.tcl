# Pin placement

source flow/pbc_top/setup.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_top [um [$die yMax]]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set pin_layer M5
set pin_size {0.024 0.192}

# Expand port names into bits, bit 0 first
proc port_bits {names} {
  set bits {}
  foreach name $names {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[regexp "^${name}(\\\[(\\d+)\\\])?\$" [$bterm getName] -> - index]} {
        lappend found [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
      }
    }
    if {![llength $found]} {
      error "Pins: no port $name"
    }
    foreach bit [lsort -integer -index 0 $found] {
      lappend bits [lindex $bit 1]
    }
  }
  return $bits
}

# Place a row of pins on one edge from west to east, each on the nearest track
proc place_pin_row {names left pitch y layer size} {
  set track 0.048
  set offset 0.012
  set x $left
  foreach name $names {
    set on_track [expr {$offset + round(($x - $offset) / $track) * $track}]
    place_pin -pin_name $name -layer $layer -location [list $on_track $y] -pin_size $size -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# South edge: inputs, then outputs, in the neighbours' order
set south_in [port_bits {vtx_data vtx_last vtx_valid axi_awready axi_wready axi_bresp axi_bvalid desc_ready}]
set south_out [port_bits {vtx_ready axi_awaddr axi_awlen axi_awsize axi_awburst axi_awvalid axi_wdata
  axi_wstrb axi_wlast axi_wvalid axi_bready desc_data desc_valid}]
if {[llength $south_in] != 264 || [llength $south_out] != 411} {
  error "Pins: [llength $south_in] inputs and [llength $south_out] outputs on the south edge, not 264 and 411"
}
set south [concat $south_in $south_out]
set south_left [expr {$core_left + 1.0}]
set south_pitch [expr {($core_right - 1.0 - $south_left) / ([llength $south] - 1)}]
place_pin_row $south $south_left $south_pitch 0 $pin_layer $pin_size
puts [format "Pins: %d on the south edge from %.2f um at a pitch of %.3f um" [llength $south] $south_left $south_pitch]

# North edge: clk above the beat 1 channel, with rst_n beside it
set band_left [expr {$core_left + ($core_right - $core_left - 3 * $::cluster_width) / 2}]
set channels {}
for {set beat 0} {$beat < 3} {incr beat} {
  lappend channels [expr {$band_left + $beat * $::cluster_width + $::staged_width + $::channel_width / 2}]
}
set middle [lindex $channels 1]
place_pin_row {clk} $middle 0 $die_top $pin_layer $pin_size
place_pin_row {rst_n} [expr {$middle - 4.8}] 0 $die_top $pin_layer $pin_size

# North edge: ring pins in the north-east corner, beside the ring node
set ring [port_bits {ring_clk ring_rst_n ring_in_valid ring_in_data ring_out_valid ring_out_data}]
set ring_pitch 0.48
set ring_left [expr {$core_right - 2.0 - ([llength $ring] - 1) * $ring_pitch}]
place_pin_row $ring $ring_left $ring_pitch $die_top $pin_layer $pin_size

# North edge: each chain's scan pins over the free column nearest its strip, since buffers on a scan wire
# over the macro band could not be placed. Chain 7 begins in the ring node.
set scan_pitch 0.96
set west_margin [expr {($core_left + $band_left) / 2}]
set scan_groups [list \
  [list [expr {$west_margin - 1.5 * $scan_pitch}] {scan_en scan_in[0] scan_out[0]}] \
  [list [expr {[lindex $channels 0] - 1.5 * $scan_pitch}] {scan_in[1] scan_out[1] scan_in[2] scan_out[2]}] \
  [list [expr {$middle - 9.6}] {scan_in[3] scan_out[3]}] \
  [list [expr {$middle + 4.8}] {scan_in[4] scan_out[4]}] \
  [list [expr {[lindex $channels 2] - 1.5 * $scan_pitch}] {scan_in[5] scan_out[5] scan_in[6] scan_out[6]}] \
  [list [expr {$ring_left - 3 * $scan_pitch}] {scan_in[7] scan_out[7]}]]
set scan_count 0
foreach group $scan_groups {
  lassign $group left names
  place_pin_row $names $left $scan_pitch $die_top $pin_layer $pin_size
  incr scan_count [llength $names]
}
puts "Pins: [expr {2 + $scan_count + [llength $ring]}] on the north edge"

# Check that every port is placed
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    error "Pins: [$bterm getName] is not placed"
  }
}
