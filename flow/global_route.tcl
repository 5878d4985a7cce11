# Tau slice global route

read_db $::env(BUILD)/4_1_cts.odb
source $::env(PROJECT_DIR)/flow/setup.tcl
source $::env(PROJECT_DIR)/flow/routing.tcl
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/tau_slice_func.sdc
source $::env(PROJECT_DIR)/flow/scan_ports.tcl

# Route and keep the congestion map
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $::env(BUILD)/5_1_congestion.rpt

# Timing on the routed estimate
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Repair what the routes changed, rerouting only the nets that moved
repair_design
global_route -start_incremental
detailed_placement -max_displacement {2000 400}
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -skip_last_gasp -max_utilization 70
repair_timing -hold -hold_margin 10 -max_utilization 70
global_route -start_incremental
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -congestion_report_file $::env(BUILD)/5_1_congestion_repaired.rpt

# Check antennas on the routes
# ASAP7's technology LEF states no antenna rules, so both commands are expected to find nothing here.
repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file $::env(BUILD)/5_1_antennas.rpt

# Report after repair
estimate_parasitics -global_routing
source $::env(PROJECT_DIR)/flow/scan_enable.tcl
scan_enable_report "at global route"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Picture of the placement density
save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(BUILD)/5_1_placement.png

write_db $::env(BUILD)/5_1_global_route.odb
