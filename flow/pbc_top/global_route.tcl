# Global routing capacity by layer
#
# In r06 the first detailed-routing pass left 35,316 violations, 19,223 of them on M2 (end-of-line keep-out,
# rechecks and shorts at the cells' pins), with 41% of M2's capacity in demand at global routing against 3% on
# M7. Taking half of M2 and a third of M3 out of the global router's capacity moves through-routes up to M4 to
# M7, and leaves M2 to the pins. Set here, before global routing only, so that placement's routability model
# keeps the platform's uniform adjustment.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.15

# Hold at the scan chains' heads
#
# In r07 hold repair left five chain heads short: the path from a scan_in port through its one hold buffer to
# the first flop's SI pin stayed 29 to 50 ps short at FF, with over 500 ps of setup slack, through the whole
# of repair's pass over the endpoints (see the residue below). Each head's SI pin gets a chain of buffers of its own here, one at a time, until its hold slack
# at every corner clears the flow's hold margin by $extra ps, since placement parasitics read about 15 ps worse
# than global routing's there in r07; then the new cells are legalized. The new buffers sit at their flop, so
# the wires are estimated once a round, not after each buffer, which took 45 s each.
proc pad_scan_heads {cell_name extra limit} {
  # Estimate the tree on M5, as the clock stage did when it repaired hold; the platform's clock wire model
  # makes every clock late, and with it 5,678 endpoints read under the margin in a trial here
  set_wire_rc -clock -layer M5
  set margin [expr {$::env(HOLD_SLACK_MARGIN) + $extra}]
  set cell [lindex [get_lib_cells */$cell_name] 0]
  if {$cell eq ""} {
    error "no cell $cell_name"
  }
  estimate_parasitics -placement
  # The chain's first flop: the endpoint of the shortest path from each port
  set heads {}
  foreach port [get_ports scan_in*] {
    set path [lindex [find_timing_paths -from $port -path_delay min] 0]
    if {$path eq ""} {
      error "no timed path from [get_full_name $port]"
    }
    dict set heads [get_full_name $port] [get_full_name [get_property $path endpoint]]
  }
  set added 0
  for {set round 1} {$round <= 3} {incr round} {
    set inserted 0
    dict for {name pin_name} $heads {
      set pin [get_pins $pin_name]
      set location [[[sta::sta_to_db_pin $pin] getInst] getLocation]
      set x [ord::dbu_to_microns [lindex $location 0]]
      set y [ord::dbu_to_microns [lindex $location 1]]
      set count 0
      while {[set slack [expr {[get_property $pin slack_min] * 1.0}]] < $margin} {
        if {$count >= $limit} {
          error "scan head $pin_name still has $slack ps of hold slack after $count buffers"
        }
        set index [incr ::scan_head_index]
        insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list $x $y] \
          -buffer_name scan_head_$index -net_name scan_head_net_$index
        incr count
      }
      puts "Scan head $name -> $pin_name, round $round: $count buffers, hold slack [format %.1f $slack] ps"
      incr inserted $count
    }
    incr added $inserted
    if {$inserted == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
  if {$inserted > 0} {
    error "scan heads: buffers still added in the last round"
  }
  puts "Scan heads: $added buffers added"
}
set ::scan_head_index 0
pad_scan_heads BUFx2_ASAP7_75t_L 10 24

# Hold repair at global routing
#
# The clock stage repairs hold to the full margin on placement parasitics. Repair at global routing then
# reroutes each new buffer's nets incrementally, about 2.3 s an endpoint in r08, and found 3,527 endpoints
# under the 20 ps margin there: over two hours. So it works to 10 ps, enough to mend the gross differences
# between the two estimates; the ECO stage repairs on extracted parasitics.
#
# Endpoints that hold repair leaves
#
# Hold repair at global routing does not put a second buffer ahead of an endpoint whose net is driven by a
# hold buffer that drives nothing else: in r07 and in the first r08 attempts the worst endpoint stayed
# unchanged (-34.6 and -18.6 ps) through the whole pass over the endpoints. After the flow's repair, every
# endpoint still short of the hold margin gets buffers ahead of its own pin, at the pin, one at a time, while
# its setup slack stays above 100 ps. The new cells are legalized and their nets routed at once, in an
# incremental round of global routing of their own.
proc pad_hold_residue {cell_name limit} {
  set margin $::env(HOLD_SLACK_MARGIN)
  set cell [lindex [get_lib_cells */$cell_name] 0]
  if {$cell eq ""} {
    error "no cell $cell_name"
  }
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  set endpoints [lsort -unique $endpoints]
  puts "Hold residue: [llength $endpoints] endpoints under the $margin ps margin"
  global_route -start_incremental
  set added 0
  set short 0
  foreach pin_name $endpoints {
    set pin [get_pins $pin_name]
    set location [[[sta::sta_to_db_pin $pin] getInst] getLocation]
    set x [ord::dbu_to_microns [lindex $location 0]]
    set y [ord::dbu_to_microns [lindex $location 1]]
    set start [expr {[get_property $pin slack_min] * 1.0}]
    set count 0
    while {[set slack [expr {[get_property $pin slack_min] * 1.0}]] < $margin} {
      set setup [expr {[get_property $pin slack_max] * 1.0}]
      if {$count >= $limit || $setup < 100} {
        incr short
        break
      }
      set index [incr ::hold_residue_index]
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list $x $y] \
        -buffer_name hold_residue_$index -net_name hold_residue_net_$index
      incr count
    }
    puts "Hold residue $pin_name: [format %.1f $start] -> [format %.1f $slack] ps with $count buffers,\
      setup slack [format %.1f [expr {[get_property $pin slack_max] * 1.0}]] ps"
    incr added $count
  }
  puts "Hold residue: $added buffers added, $short endpoints left under the margin"
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

if {[info commands ::pbc_flow_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::pbc_flow_repair_timing_helper
}
source flow/lib/hold.tcl
proc ::repair_timing_helper {args} {
  set ::env(HOLD_SLACK_MARGIN) 10
  repair_timing_hold_cells ::pbc_flow_repair_timing_helper {*}$args
  set ::hold_residue_index 0
  pad_hold_residue BUFx2_ASAP7_75t_L 12
}
