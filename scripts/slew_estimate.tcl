# Slew of every signal input pin on extracted parasitics and on two placement estimates

# Each input pin of a signal net gets its slew at the slow corner three ways on the same netlist: from the
# extracted parasitics, from the platform's signal wire estimate, and from an estimate on M2's resistance and
# capacitance. The pins whose extracted slew exceeds each threshold are summarized by the ratio of extracted to
# estimated slew. Inputs come from the environment: SLEW_ODB (a routed database), SLEW_SPEF (its extraction)
# and SLEW_OUT (a table of pin, extracted, platform estimate and M2 estimate, in ps, for every pin over 100 ps).

source [file join [file dirname [info script]] .. flow lib session.tcl]

foreach name {SLEW_ODB SLEW_SPEF SLEW_OUT} {
  if {![info exists ::env($name)]} {
    error "slew_estimate: $name is not set"
  }
}
foreach name {SLEW_ODB SLEW_SPEF} {
  if {![file isfile $::env($name)]} {
    error "slew_estimate: no file $::env($name)"
  }
}

read_slow_libraries
read_db $::env(SLEW_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
read_spef $::env(SLEW_SPEF)

# Input pins of signal nets
set pins {}
foreach net [get_nets *] {
  if {[[sta::sta_to_db_net $net] getSigType] in {POWER GROUND CLOCK}} continue
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    lappend pins $pin
  }
}
if {[llength $pins] == 0} {
  error "slew_estimate: no input pins"
}

proc slews {pins} {
  set values {}
  foreach pin $pins {
    lappend values [expr {[get_property $pin slew_max] * 1.0}]
  }
  return $values
}
set extracted [slews $pins]
estimate_parasitics -placement
set platform [slews $pins]
set_wire_rc -signal -layer M2
estimate_parasitics -placement
set m2 [slews $pins]

set out [open $::env(SLEW_OUT) w]
puts $out "pin\textracted_ps\tplatform_ps\tm2_ps"
foreach pin $pins a $extracted b $platform c $m2 {
  if {$a > 100} {
    puts $out "[get_full_name $pin]\t[format %.1f $a]\t[format %.1f $b]\t[format %.1f $c]"
  }
}
close $out

proc quantile {sorted fraction} {
  set index [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]
  return [lindex $sorted $index]
}
puts "slew_estimate: [llength $pins] input pins of signal nets"
foreach threshold {100 150 200 250} {
  set ratios_platform {}
  set ratios_m2 {}
  foreach a $extracted b $platform c $m2 {
    if {$a > $threshold} {
      if {$b <= 0 || $c <= 0} {
        error "slew_estimate: an estimated slew of zero at a pin of $a ps"
      }
      lappend ratios_platform [expr {$a / $b}]
      lappend ratios_m2 [expr {$a / $c}]
    }
  }
  set count [llength $ratios_platform]
  if {$count == 0} {
    puts "slew_estimate: over $threshold ps: no pins"
    continue
  }
  set line "slew_estimate: over $threshold ps: $count pins; extracted over estimate"
  foreach label {platform M2} ratios [list $ratios_platform $ratios_m2] {
    set sorted [lsort -real $ratios]
    append line [format ", %s median %.2f, 90th percentile %.2f, 99th %.2f, largest %.2f" $label \
      [quantile $sorted 0.5] [quantile $sorted 0.9] [quantile $sorted 0.99] [lindex $sorted end]]
  }
  puts $line
}
