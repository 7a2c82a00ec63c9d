# PARASITICS OF THE ROUTED DATABASE
# OpenRCX re-encodes every wire that it extracts as a path and drops the
# router's patches (the small M2 shapes that give vias their enclosure).
# The extraction therefore runs in a session of its own that writes only
# the SPEF, and the ECO stage reads that SPEF with an untouched database.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_SOURCE)/5_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
