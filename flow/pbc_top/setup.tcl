# Block setup

foreach library [lsort [glob flow/lib/*.tcl]] {
  source $library
}

# Macro keep-out, the same as the flow's row halo
set ::macro_halo $::env(PBC_MACRO_HALO)

# Staged cluster geometry
set ::staged_width 33.25
set ::staged_height 46.8
set ::channel_width 20.0
set ::cluster_width [expr {2 * $::staged_width + $::channel_width}]
set ::band_height [expr {2 * $::staged_height}]
