# Timing ECO on the routed database
#
# Run by 'make eco' through the flow's run target, after detailed routing and filler placement, in two rounds,
# each in a session of its own. A round reads a routed database and its extracted parasitics for each corner,
# repairs what is left of slew, capacitance, setup and hold, places only the new and resized cells, destroys
# the wires of every net whose pins changed, routes those nets again, globally and in detail, and extracts the
# result. The second round reads the first round's result and its extraction, and repairs only if that
# extraction still breaks a limit (slew, capacitance, or a setup or hold miss); otherwise it writes the
# database unchanged. In r12 the one round repaired a scan-enable net on its estimate to 255 ps, and the
# routed net came out at 358.6 ps against the 320 ps limit, which nothing looked at again before sign-off.
#
# Environment: PBC_ECO_ROUND (1 or 2), PBC_ECO_IN (the routed database, in the results folder), PBC_ECO_SPEF
# (its parasitics, extracted in a session of their own by extract.tcl or by the round before), PBC_ECO_OUT
# (the database written) and PBC_ECO_SPEF_OUT (the name of the extraction of the result, without .spef).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PBC_ECO_IN) 5_route.sdc
source flow/pbc_top/setup.tcl
set block [ord::get_db_block]
# The flow's cell list, which each of the platform's stage scripts sets for itself and load_design does not. In
# r09 the ECO stage ran without it, and its repair put 13 HB1xp67 and 21 HB4xp67 cells, which the list bars,
# into the block: a HB1xp67 slew buffer took 102 ps on the one path that then missed setup.
set_dont_use $::env(DONT_USE_CELLS)

# Wire estimate for the nets that the repair changes. The platform's signal estimate is kind on long nets: on
# r12's routed database before its ECO, at the 2,417 input pins whose extracted slew at SS exceeded 200 ps,
# extraction read 1.35 times the estimate's slew at the median and 1.74 times at the 90th percentile (1.18 and
# 1.54 with M2's resistance and capacitance, the most resistive routing layer), and the scan-enable net that
# r12's ECO left at 358.6 ps read 227 ps on the platform's estimate and 328 ps on M2's against 342 ps extracted
# (scripts/slew_estimate.tcl). So a changed net is estimated on M2 here, which also makes its setup estimate
# the more careful one. Nets that are not changed keep their extracted parasitics.
set_wire_rc -signal -layer M2
# The clock pads that round 1 adds change clock nets, which are estimated on M5 as in the clock stage
set_wire_rc -clock -layer M5

# Constraints against the built tree, as in the clock stage
set ::clock_tree_built 1
read_sdc $::env(PBC_SDC_FILE)
read_sdc flow/pbc_top/repair.sdc
set_propagated_clock [all_clocks]

# Extracted parasitics, read for each corner in turn. Read once, the fast corner kept the slow corner's.
proc read_extracted {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Extract in this session only once the database is written. Extraction drops the router's patches from the
# wires, the likely cause of the 1.34 million markers that the router saw when it ran after an extraction on
# the r06 database.
proc extract_written {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  read_extracted $spef
}

proc report_corners {label} {
  foreach corner $::env(CORNERS) {
    puts "ECO: $label, corner $corner"
    report_checks -path_delay max -scenes $corner -group_path_count 3 -format end -digits 1
    report_checks -path_delay min -scenes $corner -group_path_count 3 -format end -digits 1
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -max -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout
}

# The repair times the nets that it changes with the wire estimate of the parasitics source in force, and with
# wire-load models where none is set (EST-0027): in r09 a net that the repair had buffered or resized lost its
# extracted parasitics, was timed with no wire, and one setup path that it read as met at +2.4 ps came out at
# -8.2 ps once routed. So the placement estimate is made first, to be the source for changed nets, and the
# extraction is read over it. Since the estimate replaces every net's parasitics, the worst slacks read after
# it must equal those read from the extraction alone, or the stage stops.
proc worst_slacks {} {
  return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
}
read_extracted $::env(PBC_ECO_SPEF)
set extracted [worst_slacks]
estimate_parasitics -placement
set estimated [worst_slacks]
read_extracted $::env(PBC_ECO_SPEF)
set overlaid [worst_slacks]
puts [format "ECO: worst slack max / min (ps): extracted %.1f / %.1f, estimated %.1f / %.1f, extracted over the estimate %.1f / %.1f" \
  {*}[lmap value [concat $extracted $estimated $overlaid] {expr {$value * 1e12}}]]
foreach a $extracted b $overlaid {
  if {abs($a - $b) > 1e-14} {
    error "ECO: the extracted parasitics read over the placement estimate do not give the extracted slacks"
  }
}
report_corners before

# The clock's spread over registers and SRAM pins on the extraction read here. In round 2 this is round 1's
# clock pads measured on their routed nets; round 1 itself only sees its pads on the estimate.
lassign [clock_spread_ps clk] earliest latest
puts [format "ECO round %d: clk registers and SRAM pins %.1f to %.1f ps extracted (%.1f ps)" \
  $::env(PBC_ECO_ROUND) $earliest $latest [expr {$latest - $earliest}]]

# Each net's pins and the placement of their cells, to find the nets that the repair changes
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# What the parasitics in force still break: slew and capacitance limits, and setup or hold slack under zero
proc limit_breaches {} {
  set breaches {}
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  if {$slew > 0} {
    lappend breaches "$slew slew limits"
  }
  if {$capacitance > 0} {
    lappend breaches "$capacitance capacitance limits"
  }
  if {$setup < 0} {
    lappend breaches [format "setup slack %.1f ps" $setup]
  }
  if {$hold < 0} {
    lappend breaches [format "hold slack %.1f ps" $hold]
  }
  return $breaches
}

set round $::env(PBC_ECO_ROUND)
set breaches [limit_breaches]
if {$round == 1} {
  set repair 1
} elseif {[llength $breaches] == 0} {
  puts "ECO round $round: the extracted database breaks no limit, and is written unchanged"
  set repair 0
} else {
  puts "ECO round $round: the extracted database breaks [join $breaches {, }]"
  set repair 1
}

if {$repair} {
  remove_fillers
  # Estimate and read the extraction again once the fillers are gone. In r14's second round, whose database the
  # first round had written, the first repair stopped at once on EST-0104 (inconsistent parasitics state): edits
  # made since the last estimate had left nets marked for estimation outside the resizer. The first round of
  # r13 had read its database from detailed routing and repaired without this.
  estimate_parasitics -placement
  read_extracted $::env(PBC_ECO_SPEF)
  set before [net_signatures]
  # The placed cells by name, with their masters, to hold in place below those that the repair keeps as they are
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend fixed [$inst getName] [[$inst getMaster] getName]
    }
  }

  global_route -start_incremental

  # Clock skew on the extraction. The clock stage balances the tree on its placement estimate, which on r13's
  # routed database read the branches east of the trunk 14 to 38 ps later than extraction, leaf by leaf
  # (scripts/clock_leaves.tcl), so that those registers came out the earliest and the skew over flops and SRAM
  # pins reached 88.4 ps at SS against the 80 ps limit. Round 1 delays the registers of each group driver whose
  # earliest register lies more than 70 ps below the latest register or SRAM pin, with up to two buffers at the
  # driver, as long as its own latest register stays 3 ps below the latest; the new nets are estimated until
  # they are routed below. Tried on r13's routed database and extraction, this took the spread at SS from 88.7
  # to 70.0 ps with 203 buffers. The pads are decided in one pass: a second pass would judge them on the
  # estimate of the nets they change, on which a padded gate copy, relieved of its registers, reads earlier
  # (r14); round 2 reads them extracted above.
  if {$round == 1} {
    # Late clock gates are not split here. In r15 the kept half of a split gate came out later once routed than
    # the whole gate had been (346.4 against 343.2 ps at SS), so the split did not buy the skew it aimed at. The
    # procedures stay in flow/pbc_top/clock_split.tcl, which the flow does not source.
    puts "ECO: [pad_early_drivers clk clk_group BUFx4f_ASAP7_75t_SL 70 3 2 1] clock pads below early group drivers"
  }

  repair_design_helper
  # The hold margin here is smaller than the earlier stages' (backend.mk), since the wires are extracted. Setup
  # gets a margin of its own here: a changed net is timed on its placement estimate until it is routed again,
  # and in r10 and r11 that estimate was 9.6 ps kinder than the routed net on the worst repaired path. 15 ps
  # leaves 5 ps over that error.
  set ::env(HOLD_SLACK_MARGIN) 5
  set ::env(SETUP_SLACK_MARGIN) 15
  # Setup repair here only resizes cells and swaps thresholds. In r16 a gate clone and then a buffer, each on
  # the path to u_vtx_ingest.beat_data[89], stopped the repair at once on GRT-0703 (no routing segment reaches a
  # pin position): a move that splits a routed net under incremental global routing needs a route that ends
  # at each of its pins. Hold repair still inserts buffers, as in r15's ECO.
  set ::env(SETUP_MOVE_SEQUENCE) "vt_swap,sizeup"
  set ::env(SKIP_LAST_GASP) 1
  repair_timing_hold_cells repair_timing_helper
  puts "ECO: after repair, changed nets on their placement estimate"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout
  # Only new and resized cells move. A resized cell may have grown into its neighbours, so it is legalized with
  # the new ones: in r15's first round, 11 cells sized up and held in place overlapped two flops, which only
  # the check after the fillers found. A cell that the repair removed is skipped.
  set locked {}
  foreach {name master} $fixed {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts [format "ECO: %d placed cells held, %d resized or removed" [llength $locked] \
    [expr {[llength $fixed] / 2 - [llength $locked]}]]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Destroy the wires of every changed net, and route them again
  set after [net_signatures]
  set changed 0
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
  puts "ECO: $changed nets changed"
  global_route -end_incremental
  if {$changed > 0} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_${round}_drc.rpt \
      -output_maze $::env(RESULTS_DIR)/5_4_eco_${round}_maze.log \
      -droute_end_iter 64 -verbose 1
  }
  if {![design_is_routed]} {
    error "ECO: the design has unrouted nets"
  }

  # Filler cells and supplies
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

orfs_write_db $::env(RESULTS_DIR)/$::env(PBC_ECO_OUT)
if {$repair} {
  extract_written $::env(PBC_ECO_SPEF_OUT)
  report_corners after
} else {
  file copy -force $::env(PBC_ECO_SPEF) $::env(RESULTS_DIR)/$::env(PBC_ECO_SPEF_OUT).spef
}
set breaches [limit_breaches]
if {[llength $breaches] > 0} {
  puts "ECO round $round: the result still breaks [join $breaches {, }]"
} else {
  puts "ECO round $round: the result breaks no limit"
}
