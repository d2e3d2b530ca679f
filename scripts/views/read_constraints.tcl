# Hand-off constraints in a plain OpenSTA session

set corner $::env(VIEWS_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set out [open $::env(VIEWS_RESULT) w]

# Read the corner's libraries, both thresholds and the macros
set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_${corner}_nldm_2*.lib*]
if {[llength $files] != 10} {
  error "Check: found [llength $files] Liberty files for corner $corner, not 10"
}
foreach macro {fakeram7_64x256 fakeram_32x46 fakeregfile_128x64} {
  lappend files $platform/lib/NLDM/$macro.lib
}
foreach file [lsort $files] {
  read_liberty $file
}

# Link the block's netlist, with the corner's parasitics when the check times the ports
read_verilog $::env(VIEWS_NETLIST)
link_design pbc_top
if {$::env(VIEWS_SPEF) ne ""} {
  read_spef $::env(VIEWS_SPEF)
}
source [file join [file dirname [info script]] port_slacks.tcl]

# Refuse any file that the constraints would pull in. A top has none of the block's files, and a file that
# happens to exist here would hide the fault.
rename ::source ::views_source
proc ::source {args} {
  error "sources [lindex $args end]"
}
rename ::read_sdc ::views_read_sdc
proc ::read_sdc {args} {
  error "sources [lindex $args end]"
}

# Read the constraints between two marks, so that the check can find their warnings
puts "Check: reading $::env(VIEWS_SDC)"
flush stdout
set stopped [catch {views_read_sdc $::env(VIEWS_SDC)} message]
if {$stopped} {
  puts $out "error\t[string map {\n { }} $message]"
}
flush stdout
puts "Check: read $::env(VIEWS_SDC)"
flush stdout

# List the clocks, and the slack at each port
foreach clock [all_clocks] {
  puts $out "clock\t[get_name $clock]"
}
if {$::env(VIEWS_SPEF) ne "" && !$stopped} {
  write_port_slacks $out
}
puts $out "done"
close $out
