# Tau slice trial global route

read_db $::env(BUILD)/3_2_detail_place.odb
source $::env(PROJECT_DIR)/flow/setup.tcl
source $::env(PROJECT_DIR)/flow/routing.tcl
read_sdc $::env(PROJECT_DIR)/constraints/tau_slice_func.sdc

# Route once and keep the congestion map
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(BUILD)/5_1_congestion.rpt

# Timing on the routed estimate
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max

# Picture of the placement density
save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(BUILD)/5_1_placement.png

write_db $::env(BUILD)/5_1_global_route.odb
