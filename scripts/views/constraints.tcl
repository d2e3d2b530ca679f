# Hand-off constraints of one mode and corner

set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set target $::env(VIEWS_CONSTRAINTS)
set platform $::env(FLOW_HOME)/platforms/asap7
puts "Views: $mode constraints of $::env(VIEWS_ODB) at $corner"

# Read the corner's libraries, both thresholds and the macros
source $platform/liberty_suppressions.tcl
set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_${corner}_nldm_2*.lib*]
if {[llength $files] != 10} {
  error "Views: found [llength $files] Liberty files for corner $corner, not 10"
}
foreach macro {fakeram7_64x256 fakeram_32x46 fakeregfile_128x64} {
  lappend files $platform/lib/NLDM/$macro.lib
}
foreach file [lsort $files] {
  read_liberty $file
}

# Read the database and the corner's parasitics
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
report_parasitic_annotation

# Read the flow's constraints as sign-off reads them on the routed block, so that at_mean_arrival measures the
# built tree. Sign-off leaves the flow's switch that frees scan_en unset.
unset -nocomplain ::env(PBC_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
if {[info commands mean_clock_arrival] eq ""} {
  error "Views: $::env(VIEWS_SDC) defines no mean_clock_arrival"
}

# Record the slack at each port, for the check to time the written constraints against
source [file join [file dirname [info script]] port_slacks.tcl]
set stem $::env(VIEWS_WORK)/[file rootname [file tail $target]]
set file [open $stem.slacks.tsv w]
write_port_slacks $file
puts $file "done"
close $file

# Write the constraints as the session holds them, and join each command's continued lines
set written $stem.written.sdc
write_sdc -no_timestamp $written
set file [open $written]
set commands {}
set command ""
foreach line [split [read -nonewline $file] \n] {
  append command $line
  if {[string index $line end] eq "\\"} {
    append command \n
  } else {
    lappend commands $command
    set command ""
  }
}
close $file
if {$command ne ""} {
  error "Views: $written ends inside a command"
}

# Count the bits of each bus, to write a whole bus as name[*]
set widths {}
foreach port [get_ports *] {
  if {[regexp {^(.+)\[[0-9]+\]$} [get_full_name $port] -> base]} {
    dict incr widths $base
  }
}

# Name each bus whose bits are all in the list as name[*]
proc port_list {names} {
  global widths
  set bits {}
  set plain {}
  foreach name $names {
    if {[regexp {^(.+)\[[0-9]+\]$} $name -> base]} {
      dict lappend bits $base $name
    } else {
      lappend plain $name
    }
  }
  dict for {base members} $bits {
    if {[llength [lsort -unique $members]] == [dict get $widths $base]} {
      lappend plain "$base\[*\]"
    } else {
      lappend plain {*}$members
    }
  }
  return [lsort -dictionary $plain]
}

# Wrap a long port list inside its braces
proc wrapped {prefix names} {
  set text "$prefix \[get_ports \{"
  set line $text
  set first 1
  foreach name $names {
    if {!$first && [string length "$line $name"] > 110} {
      append text "\n   "
      set line "   "
    }
    set gap [expr {$first ? "" : " "}]
    append text "$gap$name"
    append line "$gap$name"
    set first 0
  }
  return "$text\}\]"
}

# Count each port delay from the clock edge at the clock port in place of the reference register. OpenSTA
# takes the register's late arrival for a -max delay and its early one for a -min delay, and a delay without
# either stands for both. The arrival adds to an input delay and comes off an output delay, since the outside
# register that captures an output is clocked that much later too.
set references {}
set body {}
foreach line $commands {
  if {[string first "-reference_pin" $line] < 0} {
    lappend body $line
    continue
  }
  set pattern {^(set_(?:input|output)_delay) ([-0-9.]+) (-clock \[get_clocks \{([^\}]+)\}\])((?: -(?:min|max|add_delay))*) -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$}
  if {![regexp $pattern $line -> command delay clock_option clock flags pin ports]} {
    error "Views: cannot read the reference pin of '$line' in $written"
  }
  set found [get_pins -quiet $pin]
  set names {}
  foreach object [get_property $found clocks] {
    lappend names [get_name $object]
  }
  if {[llength $found] != 1 || $clock ni $names} {
    error "Views: the reference pin $pin is no pin of clock $clock"
  }
  if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
    error "Views: $clock has two reference pins, [dict get $references $clock] and $pin"
  }
  dict set references $clock $pin
  set sides [regexp -all -inline {min|max} $flags]
  if {![llength $sides]} {
    set sides {min max}
  }
  set others [string trim [regsub -all { -(min|max)} $flags ""]]
  foreach side $sides {
    set arrival [get_property $found arrival_${side}_rise]
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set total [format %.2f [expr {$delay + $sign * $arrival}]]
    lappend body "[string trimright "$command $total $clock_option -$side $others"] $ports"
  }
}

# Merge the commands that differ in their port alone, at the place of the first
set merged {}
set order {}
foreach line $body {
  if {[string first \n $line] < 0 && [regexp {^(.*\S) \[get_ports \{([^\}]+)\}\]$} $line -> prefix port]} {
    if {![dict exists $merged $prefix]} {
      lappend order [list merge $prefix]
    }
    dict lappend merged $prefix $port
  } else {
    lappend order [list line $line]
  }
}

# Write the header and the arrivals of each clock
set out [open $target w]
puts $out "# pbc_top constraints, $mode mode at $corner"
puts $out ""
puts $out "# The flow counts each port budget from a reference register whose clock arrival is nearest the mean of all"
puts $out "# the block's registers. Here every port delay counts from the clock edge at the block's clock port instead."
puts $out "# Each input delay adds the register's arrival at $corner and each output delay subtracts it, the late arrival"
puts $out "# for -max and the early one for -min. With the block's tree propagated, the ports time as they do with the"
puts $out "# flow's constraints on the routed block. Use this file at $corner only."
puts $out "#"
puts $out [format "# %-10s %8s %8s %8s  %s" Clock "Mean" "Early" "Late" "Reference register (arrivals in ps)"]
dict for {clock pin} $references {
  set found [get_pins $pin]
  puts $out [format "# %-10s %8.2f %8.2f %8.2f  %s" $clock [mean_clock_arrival $clock] \
    [get_property $found arrival_min_rise] [get_property $found arrival_max_rise] $pin]
}

# Write the constraints without write_sdc's banners and its empty last section. Declare the session's units,
# which a top with other library units must not take for its own.
set units "set_units -time [sta::unit_scale_abbreviation time][sta::unit_suffix time]"
append units " -capacitance [sta::unit_scale_abbreviation capacitance][sta::unit_suffix capacitance]"
set text ""
foreach entry $order {
  lassign $entry kind value
  if {$kind eq "merge"} {
    append text [wrapped $value [port_list [dict get $merged $value]]] "\n"
  } elseif {[regexp {^#+$} $value] || $value eq "# Created by write_sdc"} {
    continue
  } elseif {[string match "# *" $value]} {
    append text "\n$value\n"
  } elseif {$value eq "current_design pbc_top"} {
    append text "$value\n$units\n"
  } else {
    append text "$value\n"
  }
}
if {[string first "\n$units\n" $text] < 0} {
  error "Views: $written has no current_design pbc_top"
}
regsub {\n# Design Rules\n$} $text "\n" text
puts -nonewline $out $text
close $out
puts "Views: wrote $target with the arrivals of [dict keys $references]"
