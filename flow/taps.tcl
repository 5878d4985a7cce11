# Tau slice taps

read_db $::env(BUILD)/2_1_floorplan.odb
source $::env(PROJECT_DIR)/flow/setup.tcl

# Cut rows 2 um clear of the SRAMs and drop any row shorter than 14 um, so that every row left has room for its taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2 \
  -row_min_width 14

write_db $::env(BUILD)/2_2_taps.odb
