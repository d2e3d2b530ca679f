# Stand-alone sessions

# Read one corner's Liberty of both thresholds and of the macros. The macros have a typical view only.
proc read_corner_libraries {corner} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set files [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_${corner}_nldm_2*.lib*]
  foreach macro {fakeram7_64x256 fakeram_32x46 fakeregfile_128x64} {
    lappend files $platform/lib/NLDM/$macro.lib
  }
  foreach file [lsort $files] {
    read_liberty $file
  }
}

# Read the slow corner's Liberty
proc read_slow_libraries {} {
  read_corner_libraries SS
}
