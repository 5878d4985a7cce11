# Tau slice parasitics view

read_db $::env(VIEWS_DATABASE)
source $::env(PROJECT_DIR)/flow/setup.tcl
source $::env(PROJECT_DIR)/flow/setup_slvt.tcl

# Extract with the platform's rules
# The rules hold one process corner, so the slow and fast views are the same extraction, as in sign-off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEWS_WORK)/tau_slice.spef
