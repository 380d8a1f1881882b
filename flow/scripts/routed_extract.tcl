# Extraction rewrites the wires that it reads, so it runs in a session of its own on the routed
# database, which is not written back. The ECO that follows reads only the SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
