# Layout picture of one stage

read_db $::env(PBC_ODB)

# Hide the power grid, which would cover the cells
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PBC_IMAGE)

# Show the clock nets alone, over the macros
if {[info exists ::env(PBC_CLOCK_IMAGE)]} {
  gui::clear_highlights -1
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      gui::highlight_net [$net getName] 0
    }
  }
  save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/StdCells false} $::env(PBC_CLOCK_IMAGE)
}
