# Clock procedures of the ECO stage, on the routed database and its extraction: the clock pins below each
# group driver, the spread of a clock over registers and SRAM pins, and pads below early group drivers. Kept
# apart from flow/lib/clock.tcl, which the clock stage uses, so that a change here runs the ECO stage again and
# not the clock stage (Makefile, ECO_IN).

# Register clock pins below each group driver of a clock, as a dict from the driver's name to its pins (sta),
# through the driver's output net and the pads below it. Drivers that reach no register (the SRAM clock gates)
# are left out.
proc registers_by_driver {clock prefix} {
  set block [ord::get_db_block]
  set by {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    # Through the pads that pad_early_drivers put below a driver
    while {[string match clk_eco_pad_* [$inst getName]]} {
      set driver [net_driver [[$inst findITerm A] getNet]]
      set inst [$driver getInst]
    }
    if {[string match ICG* [[$inst getMaster] getName]] || [string match ${prefix}_* [$inst getName]]} {
      dict lappend by [$inst getName] $pin
    }
  }
  return $by
}

# Late rising arrivals of a clock at the SRAM clock pins behind the SRAM wrappers' gates, in ps
proc sram_clock_arrivals_ps {clock} {
  set times {}
  foreach macro [insts_of_master fake*] {
    foreach iterm [$macro getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set driver [net_driver [$iterm getNet]]
      if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "GCLK"} continue
      lappend times [clock_arrival_ps [sta::find_pin "[$macro getName]/[[$iterm getMTerm] getName]"]]
    }
  }
  return $times
}

# Earliest and latest late rising arrival of a clock over its register clock pins and the SRAM clock pins
# behind the SRAM wrappers' gates, on the parasitics in force, in ps
proc clock_spread_ps {clock} {
  lassign [register_arrivals_ps $clock] mean least most
  set sram [sram_clock_arrivals_ps $clock]
  if {$sram eq {}} {
    error "Clock: $clock reaches no SRAM clock pin"
  }
  return [list [tcl::mathfunc::min $least {*}$sram] [tcl::mathfunc::max $most {*}$sram]]
}

# Delay the registers of early group drivers, on the parasitics in force, with buffers between each such
# driver and its registers, placed at the driver. The spread over the registers and SRAM clock pins of the
# clock is brought within the given spread of the latest, as far as each driver's own latest register allows:
# no driver is delayed past the latest arrival less the given room. The buffers are inserted by the resizer, so
# that the nets they change are timed on the estimate in force until they are routed. In each round the delay
# of a buffer follows the mean measured in the round before. Returns the number of buffers inserted.
proc pad_early_drivers {clock prefix master spread room limit rounds {stage 15.0}} {
  set block [ord::get_db_block]
  set cell [lindex [get_lib_cells */$master] 0]
  if {$cell eq ""} {
    error "Clock: no cell $master"
  }
  set added 0
  set last {}
  for {set round 0} {$round < $rounds} {incr round} {
    sta::worst_slack_cmd max
    set by [registers_by_driver $clock $prefix]
    set spans {}
    set all {}
    dict for {name pins} $by {
      set times [lmap pin $pins {clock_arrival_ps $pin}]
      dict set spans $name [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
      lappend all {*}$times
    }
    set sram [sram_clock_arrivals_ps $clock]
    set latest [tcl::mathfunc::max {*}$all {*}$sram]
    set earliest [tcl::mathfunc::min {*}$all {*}$sram]
    # The delay of a buffer follows the drivers padded in the round before
    if {$last ne {}} {
      set sum 0.0
      foreach {name before count} $last {
        set sum [expr {$sum + ([lindex [dict get $spans $name] 0] - $before) / $count}]
      }
      set stage [expr {max(5.0, $sum / ([llength $last] / 3))}]
    }
    set bound [expr {$latest - $spread}]
    puts [format "Clock: %s drivers round %d, registers and SRAM pins %.1f to %.1f ps (%.1f ps), bound %.1f ps, stage %.1f ps" \
      $clock $round $earliest $latest [expr {$latest - $earliest}] $bound $stage]
    set last {}
    dict for {name span} $spans {
      lassign $span least most
      if {$least >= $bound} continue
      set count [expr {min($limit, int(ceil(($bound - $least) / $stage)))}]
      while {$count > 0 && $most + $count * $stage > $latest - $room} {
        incr count -1
      }
      if {$count == 0} continue
      set inst [$block findInst $name]
      lassign [pins_centre [list [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]]] x y
      for {set i 0} {$i < $count} {incr i} {
        set index [incr ::pbc_clock_eco_pads]
        insert_buffer -buffer_cell $cell -load_pins [dict get $by $name] -location [list $x $y] \
          -buffer_name clk_eco_pad_$index -net_name clk_eco_pad_net_$index
      }
      lappend last $name $least $count
      incr added $count
    }
    if {$last eq {}} break
  }
  return $added
}
set ::pbc_clock_eco_pads 0
