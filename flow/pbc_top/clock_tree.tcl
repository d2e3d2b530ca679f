# Clock structure ahead of the tree builder
#
# clk enters at the middle of the north edge, above the beat 1 channel. One root buffer there drives the
# trunk. Another beside it, added after the tree and fed from the trunk, drives the spine, which runs across
# the staged band at the height of the SRAM clock pins to the three channels. Every register hangs from a
# local group driver, and the tree builder balances one tree from the trunk over the group drivers. The SRAM
# clock pins are taken off the net here and hung on taps from the spine after the tree is built (clock.tcl),
# so that the builder neither puts them on a macro tree of their own nor balances them against the registers.

source flow/pbc_top/setup.tcl
set block [ord::get_db_block]

# The platform estimates clock wires at the resistance of the lower layers. The tree is routed on M4 and
# M5 with non-default rules, so estimate it on M5.
set_wire_rc -clock -layer M5

# Every register of clk hangs one level below a local group driver: a clock gate copy, or for ungated
# registers a buffer of about the gate's delay. Each group holds at most PBC_CLOCK_GROUP registers within
# PBC_CLOCK_EXTENT microns either way, and its driver sits at the group's centre and drives it directly. The tree builder then balances a tree over the
# group drivers alone (-clk_nets in CTS_ARGS). In r06 it had built two buffer levels below each gate copy,
# delayed the other branches to match, and reached the flops through 10 to 12 buffers below the foot (259 ps of
# a 398 ps mean at SS). The whole clock path is SLVT.
set group $::env(PBC_CLOCK_GROUP)
set extent $::env(PBC_CLOCK_EXTENT)
set strong [[ord::get_db] findMaster $::env(PBC_CLOCK_GATE_CELL)]
set gates [insts_of_master ICGx1_ASAP7_75t_L]
foreach gate $gates {
  $gate swapMaster $strong
}
puts "Clock: [llength $gates] clock gates resized to $::env(PBC_CLOCK_GATE_CELL)"

# Copy each clock gate that serves more than a group, so that each copy serves one local group
set copies 0
foreach gate $gates {
  incr copies [clone_clock_gate $gate $group $extent]
}
puts "Clock: $copies clock gate copies added"

# Ungated registers of clk in local groups, each behind a buffer
set clk_net [[$block findBTerm clk] getNet]
set drivers [group_flop_loads $clk_net $::env(PBC_CLOCK_GROUP_CELL) $group $extent clk_group]
puts "Clock: [llength $drivers] group buffers for the ungated registers of clk"

# Take the SRAM clock gates off clk. Each of the 20 SRAM clock pins (the register files have a read and a write
# clock) has a gate of its own in the SRAM wrapper, which the taps will drive. The gates are SLVT like the rest
# of the clock path.
set sram_gate [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set ::pbc_sram_clock_pins {}
set ::pbc_sram_gate_of {}
set macros [insts_of_master fake*]
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "GCLK"} continue
    set gate [$driver getInst]
    if {[[$gate findITerm CLK] getNet] ne $clk_net} {
      error "Clock: the gate [$gate getName] of [$macro getName] is not on clk"
    }
    $gate swapMaster $sram_gate
    [$gate findITerm CLK] disconnect
    lappend ::pbc_sram_clock_pins $iterm
    dict set ::pbc_sram_gate_of $iterm [$gate findITerm CLK]
  }
}
if {[llength $macros] != 18 || [llength $::pbc_sram_clock_pins] != 20} {
  error "Clock: [llength $::pbc_sram_clock_pins] gated clock pins of [llength $macros] SRAMs found, not 20 of 18"
}

# Root buffer under the clk pin, at the top of the beat 1 channel. It drives the trunk, which the tree builder
# takes from there to the first level of its tree near the sinks' centre. In r06 a second buffer at the foot of
# the trunk cost 29 ps at SS and balanced nothing.
lassign [staged_channel 1] trunk_x band_bottom spine_y
set core_top [um [[$block getCoreArea] yMax]]
set root [add_clock_buffer BUFx24_ASAP7_75t_SL clk_trunk_root $clk_net clk_trunk $trunk_x [expr {$core_top - 1.0}]]

# The spine's own root buffer is added after the tree (clock.tcl): with two loads on clk here, the tree
# builder buffered clk itself and left the spine root's input unclocked.
move_loads $clk_net [[$root findITerm Y] getNet] [list [$root findITerm A]]
puts [format "Clock: root at (%.1f, %.1f), %d sinks on the trunk" $trunk_x [expr {$core_top - 1.0}] \
  [llength [[[$root findITerm Y] getNet] getITerms]]]
