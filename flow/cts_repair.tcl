# Tau slice repair after the clock tree

# Repair in a session of its own
# In the session that built the tree and moved the SRAM and pin register clocks, repair_design stopped with ORD-2018
# (a pin that is no instance or port pin), while a fresh session on the same database repaired it.
read_db $::env(BUILD)/4_1_tree.odb
source $::env(PROJECT_DIR)/flow/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/tau_slice_func.sdc
source $::env(PROJECT_DIR)/flow/scan_ports.tcl
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Repair setup, then hold with a margin, at both corners
# Hold repair stops at 8% more instances, near the specification's bound on hold buffer area, so that a clock tree
# problem shows as remaining hold misses instead of thousands of buffers.
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 10 -max_utilization 70 -max_buffer_percent 8

# Write the repaired database before legalization
# Detailed placement and mirroring in this session, after the repairs, gave one of two layouts from identical input
# (run records Fourth closure run and Fifth closure run), while the database written here was the same in every run.
# flow/cts_legalize.tcl legalizes it in a fresh session.
write_db $::env(BUILD)/4_1_repair.odb
