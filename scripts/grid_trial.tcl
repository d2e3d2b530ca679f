# Static drop of a trial power grid

# The drop here is an estimate for comparing grids on a placed or routed database before routing; the
# sign-off drop is the ir check's. Inputs come from the environment: TRIAL_ODB, TRIAL_PDN (a grid script to
# build in place of the database's grid, optional), TRIAL_POWER (instance and total watts, tab-separated, such
# as a sign-off run's power/instances.tsv), TRIAL_CONFIG and TRIAL_LIMITS (the feed points and the macro power
# estimates), TRIAL_OHMS (layer and ohms a square or a cut), TRIAL_SCALE (factors on some layers, optional),
# TRIAL_NETS and TRIAL_OUT.

proc env_or {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# Feed points of a net from the [power] table of a sign-off configuration: {layer x y} in microns
proc feed_points {config net} {
  set text [read [open $config]]
  if {![regexp "\nsources\\.$net = (\\\[\\\[\[^\n\]*\\\]\\\])\n" $text -> list]} {
    error "no sources.$net in $config"
  }
  set points [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $list]
  if {[llength $points] == 0} {
    error "sources.$net in $config has no point"
  }
  set result {}
  foreach {all layer x y} $points {
    lappend result [list $layer $x $y]
  }
  return $result
}

proc trial {} {
  set out [env_or TRIAL_OUT build/trial/grid]
  file mkdir $out
  read_db $::env(TRIAL_ODB)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

  # Replace the grid
  if {[env_or TRIAL_PDN ""] ne ""} {
    foreach name {VDD VSS} {
      set net [$block findNet $name]
      foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
      }
    }
    source $::env(TRIAL_PDN)
    pdngen
  }

  # Resistances
  set scale [env_or TRIAL_SCALE {}]
  foreach {layer ohms} $::env(TRIAL_OHMS) {
    if {[dict exists $scale $layer]} {
      set ohms [expr {$ohms * [dict get $scale $layer]}]
    }
    [$tech findLayer $layer] setResistance $ohms
  }

  # Instance power
  set table [open $::env(TRIAL_POWER)]
  gets $table header
  if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
    error "power table $::env(TRIAL_POWER) has no instance and total_w columns"
  }
  set watts {}
  while {[gets $table line] >= 0} {
    set fields [split $line \t]
    dict set watts [string map {\\ {}} [lindex $fields 0]] [lindex $fields end]
  }
  close $table
  set added {}
  foreach {all master mw} [regexp -all -inline -line {^macro_mw\.(\w+) = ([0-9.]+)} [read [open $::env(TRIAL_LIMITS)]]] {
    dict set added $master $mw
  }
  if {[dict size $added] == 0} {
    error "no macro_mw entry in $::env(TRIAL_LIMITS)"
  }
  set macros {}
  set given 0
  set total 0.0
  set scene [sta::cmd_scene]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $watts $name]} continue
    set master [[$inst getMaster] getName]
    if {[dict exists $added $master]} {
      dict set watts $name [expr {[dict get $watts $name] + [dict get $added $master] * 1e-3}]
      dict incr macros $master
    }
    psm::set_inst_power $inst $scene [dict get $watts $name]
    incr given
    set total [expr {$total + [dict get $watts $name]}]
  }
  puts [format "Trial: power given to %d instances, %.1f mW, with macro power added to %s" $given \
    [expr {$total * 1e3}] $macros]
  if {$given == 0} {
    error "no instance of the power table is in the database"
  }

  foreach name [env_or TRIAL_NETS {VDD VSS}] {
    set net [$block findNet $name]
    set_pdnsim_net_voltage -net VDD -voltage 0.7
    set_pdnsim_net_voltage -net VSS -voltage 0.0
    # Feed the net at its feed points only: the block pins become plain straps
    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
      }
    }
    set port [lindex [$net getBTerms] 0]
    set pin [odb::dbBPin_create $port]
    foreach point [feed_points $::env(TRIAL_CONFIG) $name] {
      lassign $point layer x y
      set x [expr {round($x * 1000)}]
      set y [expr {round($y * 1000)}]
      odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - 800}] [expr {$y - 800}] [expr {$x + 800}] \
        [expr {$y + 800}]
    }
    $pin setPlacementStatus FIRM
    analyze_power_grid -net $name -voltage_file $out/$name.voltage.csv -enable_em -em_outfile $out/$name.current.csv
  }
}

if {[catch trial message]} {
  puts "TRIAL ERROR: $message"
  exit 1
}
