# Floorplan

source flow/pbc_top/setup.tcl
set block [ord::get_db_block]

# Swap flops for scan twins
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
set plain [insts_of_master DFFHQNx*]
foreach flop $plain {
  replace_with_scan_twin $flop $scan_enable
}
puts "Floorplan: [llength $plain] flops swapped for scan twins"

# Size the outline for the target utilization, as a 2:1 die with its long side south
set cells {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set cell_area [master_area $cells]
set macro_area [master_area $macros]
set row_height 0.27
set margin [expr {4 * $row_height}]
if {[info exists ::env(PBC_DIE_WIDTH)]} {
  set die_height [expr {$::env(PBC_DIE_WIDTH) / 2.0}]
} else {
  set core_area [expr {($cell_area + $macro_area) / ($::env(PBC_UTILIZATION) / 100.0)}]
  set die_height [expr {(6 * $margin + sqrt(4 * $margin * $margin + 8 * $core_area)) / 4}]
}
set rows [expr {round(($die_height - 2 * $margin) / $row_height)}]
set die_height [expr {2 * $margin + $rows * $row_height}]
set die_width [expr {2 * $die_height}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(MAKE_TRACKS)

# Unplace the standard cells. Tie cells placed by the flow's earlier steps belong to the first outline.
foreach cell $cells {
  $cell setPlacementStatus NONE
}

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Place the staged clusters flush with the north edge, beat 0 west. In each cluster the west column is
# mirrored so that both columns face the shared channel, and the top row is mirrored in y so that the
# four clock pins meet at the channel's middle.
set band_left [expr {$core_left + ($core_width - 3 * $::cluster_width) / 2}]
if {$band_left < $core_left + 14 + $::macro_halo} {
  error "Floorplan: the staged band leaves less than a tap row beside it"
}
set row_top $core_top
foreach bank {1 0} {
  set row_bottom $row_top
  foreach macro [insts_of_master fakeram7_64x256] {
    if {[name_index $macro g_bank] != $bank} continue
    set half [name_index $macro g_half]
    set beat [name_index $macro g_beat]
    set x [expr {$band_left + $beat * $::cluster_width + $half * ($::staged_width + $::channel_width)}]
    set orient [lindex {{MY R0} {R180 MX}} $bank $half]
    set bottom [place_macro_below $macro $x $row_top $orient]
    set row_bottom [expr {min($row_bottom, $bottom)}]
  }
  set row_top $row_bottom
}
set band_bottom $row_top

# Hang the dedupe ways from the band under the beat 0 cluster's west column, near the vertex input pins.
# They stand in back-to-back pairs so that every pin faces the logic and no short row is left between them.
set dedupe_width 6.08
set dedupe_left [expr {$band_left + ($::staged_width - 2 * $dedupe_width) / 2}]
set pair_bottom $band_bottom
foreach pair {0 1} {
  set ceiling $pair_bottom
  foreach macro [insts_of_master fakeram_32x46] {
    set way [name_index $macro g_way]
    if {$way / 2 != $pair} continue
    set x [expr {$dedupe_left + ($way % 2) * $dedupe_width}]
    set bottom [place_macro_below $macro $x $ceiling [lindex {R0 MY} [expr {$way % 2}]]]
    set pair_bottom [expr {min($pair_bottom, $bottom)}]
  }
}

# Hang the index register files back to back from the band under the beat 2 cluster's east column,
# above the packer and the writer
set index_width 8.36
set index_left [expr {$band_left + 2 * $::cluster_width + $::staged_width + $::channel_width \
  + ($::staged_width - 2 * $index_width) / 2}]
foreach macro [insts_of_master fakeregfile_128x64] {
  set half [name_index $macro g_half]
  set x [expr {$index_left + $half * $index_width}]
  place_macro_below $macro $x $band_bottom [lindex {R0 MY} $half]
}

# Give every macro a keep-out halo
set keep [dbu $::macro_halo]
foreach macro $macros {
  odb::dbBox_create $macro $keep $keep $keep $keep
}

# Report the macros
foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  puts "Floorplan: [macro_box $macro]"
}

# Check that each macro lies in the core and the staged band is flush with the north edge
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "Floorplan: [$macro getName] leaves the core"
  }
}
foreach macro [insts_of_master fakeram7_64x256] {
  if {[name_index $macro g_bank] == 1 && [$core yMax] - [[$macro getBBox] yMax] > [dbu 0.05]} {
    error "Floorplan: [$macro getName] is not flush with the north edge"
  }
}

# Keep the channels half free for the read muxes, read registers, hold cells and the clock trunk. The
# blockages are soft, since the detailed placer takes a hard one as full whatever its density.
for {set beat 0} {$beat < 3} {incr beat} {
  set left [expr {$band_left + $beat * $::cluster_width + $::staged_width}]
  set blockage [odb::dbBlockage_create $block [dbu $left] [dbu $band_bottom] [dbu [expr {$left + $::channel_width}]] \
    [dbu $core_top]]
  $blockage setMaxDensity 50
  $blockage setSoft
}

# Cut the rows around the macros. A row too short for a tap is removed rather than left without one.
cut_rows -halo_width_x $::macro_halo -halo_width_y $::macro_halo -row_min_width 14
