# Clock tree follow-up: SRAM taps, constraints against the tree, timing repair

source flow/pbc_top/setup.tcl
set block [ord::get_db_block]

# Read the constraints again now that the tree is built, so that the port budgets count from the
# registers' mean clock arrival and the derates apply. The flow's own copy of the SDC has lost that
# reference.
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(PBC_SDC_FILE)
  read_sdc flow/pbc_top/repair.sdc
  estimate_parasitics -placement
}

# Put the trunk's root back under the clk pin. The tree builder moves the driver of the net that it builds on
# to the sinks' centre, which left 85 um of wire on the port's own driver (66 ps at SS).
lassign [staged_channel 1] trunk_x band_bottom spine_y
set core_top [um [[$block getCoreArea] yMax]]
place_near [$block findInst clk_trunk_root] $trunk_x [expr {$core_top - 1.0}]

# Upsize the tree's buffers to BUFx16f. The tree builder sizes for its own delay model, and its heavier
# branches came late: on the first r07 tree the latest flop came 19 ps earlier, and the earliest stayed.
foreach inst [$block getInsts] {
  if {[string match clkbuf_*clk_trunk* [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
  }
}
read_constraints

# Move the long-wire buffers that the tree builder's net repair added towards their loads. In r12 the latest
# registers hung from a leaf 93 um north of such a buffer, which stood at the south-east corner of its loads
# (the r13 record). Placed 80% of the way to its loads' centre, the latest group driver below its input net
# came 24 ps earlier on this stage's estimate (run r14), and the latest register 23 ps earlier.
puts "Clock: [place_long_wire_buffers {max_length* wire*} clk_trunk clk_group 5] long-wire buffers moved towards their loads"

# Pad the early branches of the tree, first at its leaf buffers and then at single group drivers, up to the
# third quartile of the group drivers' arrivals. The tree builder left them 60 to 80 ps apart at SS with
# placement parasitics (the record of run r07).
set drivers [group_drivers clk clk_group]
puts "Clock: [split_mixed_leaves $drivers clkbuf_split] tree buffers split from the deeper branches they feed"
set pads [balance_units [leaf_units $drivers] "clk leaves" BUFx4f_ASAP7_75t_SL 75 0.5 3]
set units [lmap driver $drivers {list [lindex $driver 0] [lindex $driver 1] [list [lindex $driver 2]]}]
incr pads [balance_units $units "clk drivers" BUFx4f_ASAP7_75t_SL 75 1.0 2]
puts "Clock: $pads pad buffers below the tree of clk"

# The registers' arrivals below the tree, at the worst loaded corner. The tap rounds below measure every
# 16th register only: measuring all 12,693 in every round took over 25 minutes. The sample's mean is
# offset to the whole mean measured here.
set stride 16
lassign [register_arrivals_ps clk] mean least most
puts [format "Clock: clk registers arrive at %.1f ps mean, %.1f to %.1f ps" $mean $least $most]
set sample_offset [expr {$mean - [lindex [register_arrivals_ps clk $stride] 0]}]
puts [format "Clock: every %dth register, offset %.1f ps from the whole mean" $stride $sample_offset]

# Each SRAM group hangs from the spine through a tap: a chain of buffers from the spine, down its channel, to
# a driver at the group's SRAM clock gates. The taps gain on the tree towards FF, and the gates more than the
# buffers: the SRAM pins' arrival shrinks from SS to FF by a factor of about 0.64, the registers' by about
# 0.73 to 0.76. In r14 the taps aimed 8 ps ahead of the registers' mean at SS on this stage's estimate; extracted,
# the SRAM pins came 16.0, 28.3 and 37.8 ps ahead of the flops' mean at SS, TT and FF, and the earliest SRAM
# pin 10.7 ps below the 80 ps window under the latest flop at FF (skew 90.6 ps) and 1.9 ps below it at TT,
# with 6.1 ps to spare at SS. The SRAM inputs pay for a later SRAM clock in hold: on r14's routed database
# the hold slack at FF that the repair's 15 ps margin would need at the 3,552 timed SRAM input pins grows
# from 101 ps in all to 5,040 ps for 14.7 ps later at FF, and to 8,072 ps for 17.9 ps, which in a trial of
# this stage aiming 20 ps behind cost 1,575 more hold buffers than r14's (6,419, 3.91% of the cell area
# before routing, over the 4% target once routing adds its own). The taps therefore aim 15 ps behind the
# registers' mean at SS: 23 ps later, about 15 ps later at FF, which on r14's figures puts the earliest SRAM
# pin about 4 ps inside the window at FF, more once the ECO splits the latest clock gates. Their setup is not
# at stake (least slack 113 ps into the SRAMs at SS). Chains are lengthened or shortened a stage at a time
# until every tap arrives within 5 ps of that target.
set early -15.0
set tolerance 5.0
set target [expr {$mean - $early}]

# A second root buffer beside the trunk's root, fed from the trunk, drives the spine across the channels to the
# tap heads. On the trunk's own net the wire to all three channels gave the trunk a 167 ps slew at SS in an
# earlier run, and fed from the clk port beside the trunk's root it slowed the port's driver, and every
# register with it, by 21 to 24 ps.
set trunk_net [[[$block findInst clk_trunk_root] findITerm Y] getNet]
set spine_root [add_clock_buffer BUFx24_ASAP7_75t_SL clk_spine_root $trunk_net clk_spine $trunk_x [expr {$core_top - 1.0}]]
set spine [[$spine_root findITerm Y] getNet]

set groups {}
set channel_of {}
foreach iterm $::pbc_sram_clock_pins {
  set macro [$iterm getInst]
  switch [[$macro getMaster] getName] {
    fakeram7_64x256 { set group "stage[name_index $macro g_beat]"; set beat [name_index $macro g_beat] }
    fakeram_32x46 { set group dedupe; set beat 0 }
    fakeregfile_128x64 { set group index; set beat 2 }
  }
  dict lappend groups $group $iterm
  dict set channel_of $group $beat
}

# Place a chain evenly from its head in the channel, at the spine's height, to the group's pins
proc place_chain {stages head pins} {
  lassign $head x0 y0
  lassign [pins_centre $pins] x1 y1
  set count [llength $stages]
  for {set i 0} {$i < $count} {incr i} {
    set f [expr {$count == 1 ? 1.0 : double($i) / ($count - 1)}]
    place_near [lindex $stages $i] [expr {$x0 + $f * ($x1 - $x0)}] [expr {$y0 + $f * ($y1 - $y0)}]
  }
}

set chains {}
set heads {}
dict for {group pins} $groups {
  lassign [staged_channel [dict get $channel_of $group]] x band_bottom spine_y
  set driver [add_clock_buffer BUFx8_ASAP7_75t_SL clk_tap_${group}_driver $spine clk_tap_$group 0 0]
  set net [[$driver findITerm Y] getNet]
  foreach iterm $pins {
    [dict get $::pbc_sram_gate_of $iterm] connect $net
  }
  dict set chains $group [list $driver]
  dict set heads $group [list $x $spine_y]
  place_chain [list $driver] [list $x $spine_y] $pins
}

# Lengthen or shorten each chain at its head. The stage delay estimate starts at 20 ps and follows each
# chain's own measurements.
set last {}
set stage_of {}
for {set round 0} {$round < 30} {incr round} {
  estimate_parasitics -placement
  set done 1

  # The chains load the spine, which moves the registers too, so the target follows them
  set mean [expr {[lindex [register_arrivals_ps clk $stride] 0] + $sample_offset}]
  set target [expr {$mean - $early}]
  dict for {group pins} $groups {
    set arrival [iterm_arrival_ps $pins]
    set stages [dict get $chains $group]
    if {[dict exists $last $group]} {
      lassign [dict get $last $group] last_arrival last_count
      if {[llength $stages] != $last_count} {
        dict set stage_of $group [expr {max(5.0, ($arrival - $last_arrival) / ([llength $stages] - $last_count))}]
      }
    }
    dict set last $group [list $arrival [llength $stages]]
    set step [expr {[dict exists $stage_of $group] ? [dict get $stage_of $group] : 20.0}]
    set change [expr {int(round(($target - $arrival) / $step))}]
    if {abs($target - $arrival) <= $tolerance || $change == 0} continue
    set done 0
    if {$change > 0} {
      for {set i 0} {$i < $change} {incr i} {
        set head [lindex $stages 0]
        set n [llength $stages]
        set stage [add_clock_buffer BUFx4f_ASAP7_75t_SL clk_tap_${group}_stage$n $spine clk_tap_${group}_$n 0 0]
        [$head findITerm A] disconnect
        [$head findITerm A] connect [[$stage findITerm Y] getNet]
        set stages [linsert $stages 0 $stage]
      }
    } else {
      for {set i 0} {$i < -$change && [llength $stages] > 1} {incr i} {
        set head [lindex $stages 0]
        set next [lindex $stages 1]
        set net [[$head findITerm Y] getNet]
        [$next findITerm A] disconnect
        [$next findITerm A] connect $spine
        odb::dbInst_destroy $head
        odb::dbNet_destroy $net
        set stages [lrange $stages 1 end]
      }
    }
    dict set chains $group $stages
    place_chain $stages [dict get $heads $group] $pins
  }
  if {$done} break
}
if {!$done} {
  puts "Clock: WARNING the SRAM taps did not settle within 30 rounds"
}
set_dont_touch [get_nets clk_tap_*]
dict for {group pins} $groups {
  puts [format "Clock: tap %-7s %2d stages, %d SRAM clock pins at %.1f ps (target %.1f)" $group \
    [llength [dict get $chains $group]] [llength $pins] [iterm_arrival_ps $pins] $target]
}

# Legalize the taps, and connect their supplies
detailed_placement
global_connect

# Read the constraints once more, against the legalized taps
read_constraints
lassign [register_arrivals_ps clk] mean least most
puts [format "Clock: after the taps, clk registers arrive at %.1f ps mean, %.1f to %.1f ps" $mean $least $most]

# Stitch the scan chains again in clock-group order
source flow/pbc_top/scan_order.tcl
read_constraints

# Repair setup and hold against the propagated tree, hold with the kit's hold buffers (flow/lib/hold.tcl)
repair_timing_hold_cells repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
