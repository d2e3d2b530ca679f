# Clock tree follow-up

source flow/pbc_top/setup.tcl

# Read the constraints again now that the tree is built, so that the port budgets count from the
# registers' mean clock arrival. The flow's own copy of the SDC has lost that reference.
set ::clock_tree_built 1
read_sdc $::env(PBC_SDC_FILE)
estimate_parasitics -placement

# Repair setup and hold against the propagated tree
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
