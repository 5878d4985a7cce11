# Tau slice legalization after the repair that follows the clock tree

# A session of its own
# Run in the repair's session, detailed placement and mirroring gave one of two layouts from the same repaired
# database. Run in a fresh session on the database that the repair writes, they gave one layout in every run.
read_db $::env(BUILD)/4_1_repair.odb
source $::env(PROJECT_DIR)/flow/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/tau_slice_func.sdc
source $::env(PROJECT_DIR)/flow/scan_ports.tcl

# Legalize, letting hold buffers that repair put beside the SRAM pins leave the block
detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose

# Report after repair
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

write_db $::env(BUILD)/4_1_cts.odb
