# Worst slack at each port

proc write_port_slacks {channel} {
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        set slack none
      } else {
        set slack [format %.3f $slack]
      }
      puts $channel "slack\t[get_full_name $port]\t$side\t$slack"
    }
  }
}
