# Repair constraints of the flow

# Leave scan_en out of setup repair. The flow leaves it free only so that hold repair also covers the
# shift paths, and its setup is timed in shift mode, at the shift period.
set_false_path -setup -from [get_ports scan_en]
