# Tau slice fill

read_db $::env(BUILD)/5_3_eco.odb
source $::env(PROJECT_DIR)/flow/setup.tcl

# Fill every gap in the rows
# Plain fillers only, because decap cells placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

write_db $::env(BUILD)/6_1_fill.odb
