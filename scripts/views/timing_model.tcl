# Timing model of one corner

set corner $::env(VIEWS_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
puts "Views: timing model of $::env(VIEWS_ODB) at $corner"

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

# Read the function constraints as the flow reads them once the tree is built, from the views' copy of
# func.sdc without the input drivers: write_timing_model would count the clock port's driver into every arc,
# and a driving cell cannot be unset. Sign-off holds scan_en low, so the flow's switch that frees it must not
# reach this session.
unset -nocomplain ::env(PBC_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
report_parasitic_annotation

# Write the block's earliest and latest arrival at each output, with the constraints' derates, before the model.
# The model gives one clock-to-output arc a port, from the latest path without derates, and a top times its
# hold with that arc too: the model check compares the two.
set out [open $::env(VIEWS_ARRIVALS) w]
foreach delay {min max} {
  foreach end [find_timing_paths -path_delay $delay -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $end endpoint]]
    set clock [get_name [get_property $end endpoint_clock]]
    set arrival [sta::time_sta_ui [$end data_arrival_time]]
    puts $out "arrival\t$delay\t$name\t$clock\t$arrival"
  }
}
puts $out "done"
close $out

# Write the model. write_timing_model sets the derates aside, so its arcs carry no on-chip variation.
set lib $::env(VIEWS_LIB)
write_timing_model -library_name pbc_top_$corner -cell_name pbc_top $lib

# Declare VDD and VSS as supply pins. write_timing_model writes them as plain inputs, which a top would take
# for signals.
set file [open $lib]
set text [read $file]
close $file
if {![regexp {\n  nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "Views: $lib has no nominal voltage"
}
regsub {\n  nom_voltage[^\n]*\n} $text "&  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);\n" text
foreach {name type} {VDD primary_power VSS primary_ground} {
  set pin "\n    pg_pin(\"$name\") {\n      pg_type : $type;\n      voltage_name : \"$name\";\n    }"
  if {[regsub "\n    pin\\(\"$name\"\\) \\{\[^\}\]*\\}" $text $pin text] != 1} {
    error "Views: $lib has no single input pin $name"
  }
}
set file [open $lib w]
puts -nonewline $file $text
close $file
puts "Views: wrote $lib, with VDD at $voltage V"
