# Placement helpers

# Place a macro with its top just below a ceiling, and lock it. place_macro puts the pins on tracks and so
# moves the macro by up to half a track, and place_macro refuses macros that touch: aim a track low.
proc place_macro_below {inst x ceiling orient} {
  set y [expr {$ceiling - [um [[$inst getMaster] getHeight]] - 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  set top [um [[$inst getBBox] yMax]]
  if {$top >= $ceiling} {
    error "[$inst getName] was placed above $ceiling um"
  }
  return [um [[$inst getBBox] yMin]]
}

# Report a macro's box in microns
proc macro_box {inst} {
  set box [$inst getBBox]
  return [format "%-62s %-4s (%8.3f %8.3f) (%8.3f %8.3f)" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
