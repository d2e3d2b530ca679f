# Parasitics of a routed database

# Extraction drops the router's patches from the wires in the session, so it runs in a session of its own
# and only writes the SPEF; the ECO stage reads that file and routes on the untouched wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PBC_EXTRACT_IN) 5_route.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(PBC_EXTRACT_SPEF)
