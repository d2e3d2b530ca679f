# Clock structure ahead of the tree builder
#
# clk enters at the middle of the north edge, above the beat 1 channel. One root buffer there drives the
# trunk, which descends the beat 1 channel to a foot buffer under the band. Another, added after the tree,
# drives the spine, which runs across the staged band at the height of the SRAM clock pins to the three
# channels. The tree builder then balances one tree below the foot over every register and clock gate. The
# SRAM clock pins are taken off the net here and hung on taps from the spine after the tree is built
# (clock.tcl), so that the builder neither puts them on a macro tree of their own nor balances them
# against the registers.

source flow/pbc_top/setup.tcl
set block [ord::get_db_block]

# The platform estimates clock wires at the resistance of the lower layers. The tree is routed on M4 and
# M5 with non-default rules, so estimate it on M5.
set_wire_rc -clock -layer M5

# Drive each gated branch from a stronger clock gate. The wrapper's ICGx1 takes about 90 ps at SS into the
# root buffer of its branch, on top of the branch's own depth. The whole clock path is SLVT: the roots, the
# foot, the gates and the tree's buffers. In SLVT the registers were reached 72 ps earlier at SS (414.5
# against 487.0 ps mean, placement parasitics), for a few hundred of the design's cells.
set strong [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set gates [insts_of_master ICGx1_ASAP7_75t_L]
foreach gate $gates {
  $gate swapMaster $strong
}
puts "Clock: [llength $gates] clock gates resized to ICGx4"

# Copy each clock gate that serves more than 32 registers, so that each copy serves one local group of at
# most 32. A gate over hundreds of registers otherwise gets a branch of three or four levels of its own
# below the main tree, and the tree builder delays every other branch to match it.
set copies 0
foreach gate $gates {
  incr copies [clone_clock_gate $gate 32]
}
puts "Clock: $copies clock gate copies added"

# Take the SRAM clock pins off clk. The register files have a read and a write clock, so the 18 macros have
# 20 clock pins.
set clk_net [[$block findBTerm clk] getNet]
set ::pbc_sram_clock_pins {}
set macros [insts_of_master fake*]
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    if {[$iterm getNet] ne $clk_net} continue
    $iterm disconnect
    lappend ::pbc_sram_clock_pins $iterm
  }
}
if {[llength $macros] != 18 || [llength $::pbc_sram_clock_pins] != 20} {
  error "Clock: [llength $::pbc_sram_clock_pins] clock pins of [llength $macros] SRAMs found on clk, not 20 of 18"
}

# Root buffer under the clk pin, at the top of the beat 1 channel, driving the trunk
lassign [staged_channel 1] trunk_x band_bottom spine_y
set core_top [um [[$block getCoreArea] yMax]]
set root [add_clock_buffer BUFx24_ASAP7_75t_SL clk_trunk_root $clk_net clk_trunk_top $trunk_x [expr {$core_top - 1.0}]]
set trunk [[$root findITerm Y] getNet]

# Foot buffer at the bottom of the trunk, driving every register and clock gate of clk
set foot [add_clock_buffer BUFx24_ASAP7_75t_SL clk_trunk_foot $trunk clk_trunk $trunk_x [expr {$band_bottom - 1.0}]]

# The spine's own root buffer is added after the tree (clock.tcl): with two loads on clk here, the tree
# builder buffered clk itself and left the spine root's input unclocked.
move_loads $clk_net [[$foot findITerm Y] getNet] [list [$root findITerm A]]
puts [format "Clock: root at (%.1f, %.1f), foot at (%.1f, %.1f), %d sinks below the foot" \
  $trunk_x [expr {$core_top - 1.0}] $trunk_x [expr {$band_bottom - 1.0}] \
  [llength [[[$foot findITerm Y] getNet] getITerms]]]
