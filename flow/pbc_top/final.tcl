# Final report set-up

# The platform gives M8 and M9 no resistance, which stops the flow's own drop analysis (PSM-0021). Use the
# values of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Give a new name to every net that shares its name with an instance. Verilog keeps nets and instances in
# one name space, and the sign-off netlist readers refuse a clash. Up to r08 the clock stage's group buffers
# drove nets of their own names (clk_group_N); the clock stage now names such nets apart and refuses a
# clash, so this is a guard for any other stage's names.
set block [ord::get_db_block]
set instance_names [dict create]
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $instance_names $name]} continue
  if {[llength [$net getBTerms]] > 0} {
    error "port net $name has the name of an instance"
  }
  set new ${name}_net
  if {[$block findNet $new] ne "NULL" || [dict exists $instance_names $new]} {
    error "cannot rename net $name: $new is taken"
  }
  $net rename $new
  incr renamed
}
puts "Final: renamed $renamed nets that had an instance's name"
