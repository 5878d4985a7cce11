# Tau slice power grid

read_db $::env(BUILD)/2_2_taps.odb
source $::env(PROJECT_DIR)/flow/setup.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid, fed from the M9 straps
define_pdn_grid -name core -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Lower straps
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Risers on M7
# Each riser is one track wide and sits midway between two reserved tracks, VSS and VDD in neighbouring gaps, so that
# the via stacks from M6 to M8 leave the sector links' tracks free. pdngen keeps more than the minimum spacing from the
# reservation, so a riser takes the gap's two free tracks.
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.160 -pitch 5.376 -offset 0.112

# Upper straps
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 16.2 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 16.128 -offset 4.0

# Connections
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# M5 straps cross each SRAM's M4 supply pins and join the core's M6 straps above. The halo keeps the core's straps
# off the SRAMs; below them it is 1.5 um, inside the rows' 2 um cut, so that the core's M5 straps reach past the
# VSS rail on the top edge of the last row under the lower SRAMs. With 2 um they stopped on that rail without a via,
# and the row under the two abutting middle SRAMs was fed only from the channels 60 um apart: the closure run's VSS
# drop peaked there at 3.02% (runs/closure.rst).
define_pdn_grid -name sram -macro -cells fakeram7_64x256 -halo {2 1.5 2 2}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(BUILD)/2_3_pdn.odb
