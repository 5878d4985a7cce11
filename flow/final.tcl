# Tau slice final database

read_db $::env(BUILD)/6_1_fill.odb
source $::env(PROJECT_DIR)/flow/setup.tcl
source $::env(PROJECT_DIR)/flow/setup_slvt.tcl

# Connect every cell to the supplies
global_connect

# Final database, DEF and netlist
write_db $::env(BUILD)/final.odb
write_def $::env(BUILD)/final.def
write_verilog -remove_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L TAPCELL_ASAP7_75t_R} $::env(BUILD)/final.v
report_design_area

# Picture of the routed layout
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(BUILD)/final_layout.png
