# Tau slice fill

read_db $::env(BUILD)/5_8_eco_recover.odb
source $::env(PROJECT_DIR)/flow/setup.tcl
source $::env(PROJECT_DIR)/flow/setup_slvt.tcl

# Fill every gap in the rows
# Plain fillers only, because decap cells placed after routing can break spacing to the wires. Each threshold flavour
# needs its own, because the filler placer matches the implant of the cells beside a gap (DPL-0050 without LVT ones).
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $::env(BUILD)/6_1_fill.odb
