# Tau slice detailed route

read_db $::env(BUILD)/5_1_global_route.odb
source $::env(PROJECT_DIR)/flow/setup.tcl
source $::env(PROJECT_DIR)/flow/routing.tcl

# Route over the global routes, M2 to M7 with pin access on M1
# The M7 obstructions of the reserved tracks stay in the database, so the router leaves those tracks free.
# Stop after 40 iterations, because the first routed run spent iterations 18 to 64 taking its last 15 markers to 4
detailed_route \
  -output_drc $::env(BUILD)/5_2_route_drc.rpt \
  -output_maze $::env(BUILD)/5_2_maze.log \
  -drc_report_iter_step 5 -droute_end_iter 40 -verbose 1

# Check antennas on the wires
# ASAP7's technology LEF states no antenna rules, so both commands are expected to find nothing here.
if {[repair_antennas]} {
  detailed_route -output_drc $::env(BUILD)/5_2_route_drc.rpt -verbose 1
}
check_antennas -report_file $::env(BUILD)/5_2_antennas.rpt

write_db $::env(BUILD)/5_2_detail_route.odb
