# Hold repair with the kit's hold buffers
#
# The platform keeps every cell of fractional strength (names with xp or x1p) out of use, the HB hold buffers
# among them, for the pin access of weak cells, so the flow's hold repair fixes hold with BUFx2, about 14 ps
# at FF for 0.073 um2. HB4xp67 gives about 31 ps at FF for 0.102 um2, the most delay for its area in the
# kit. Hold repair alone gets the four HB cells; setup repair, run first, keeps the platform's list, so no HB
# cell drives a setup-critical net by choice. On r15's placed database and tree, the clock stage's repair
# this way put in 3,245 hold buffers (3,100 of them HB4xp67, 327.0 um2, 2.77% of the cell area) against
# 6,378 BUFx2 (465.1 um2, 3.89%), and global routing's repair then 19 against 546.
set ::pbc_hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Run REPAIR (a flow helper that calls repair_timing with the stage's margins) for setup, then for hold with
# the hold buffers in use, and take them out of use again
proc repair_timing_hold_cells {repair args} {
  $repair -setup {*}$args
  set cells {}
  foreach name $::pbc_hold_cells {
    set found [get_lib_cells -quiet */$name]
    if {[llength $found] == 0} {
      error "hold repair: no library has $name"
    }
    lappend cells {*}$found
  }
  unset_dont_use $cells
  $repair -hold {*}$args
  set_dont_use $cells
}
