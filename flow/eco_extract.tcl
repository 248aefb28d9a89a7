# Parasitics of the routed database, for the timing ECO
#
# Extraction rewrites the database's wires into its own segments, which the detailed router
# then refuses, so it runs in a session of its own and flow/eco.tcl reads the SPEF.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_in.spef
