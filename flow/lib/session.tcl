# Stand-alone sessions

# Read the slow corner's Liberty of both thresholds and of the macros
proc read_slow_libraries {} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set files [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_SS_nldm_2*.lib*]
  foreach macro {fakeram7_64x256 fakeram_32x46 fakeregfile_128x64} {
    lappend files $platform/lib/NLDM/$macro.lib
  }
  foreach file [lsort $files] {
    read_liberty $file
  }
}
