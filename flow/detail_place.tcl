# Tau slice detailed placement

read_db $::env(BUILD)/3_1_global_place.odb
source $::env(PROJECT_DIR)/flow/setup.tcl
read_sdc $::env(PROJECT_DIR)/constraints/tau_slice_func.sdc

# Free the scan ports, which the functional mode holds by case analysis, so that repair buffers the scan enable
# tree and sees the shift paths
source $::env(PROJECT_DIR)/flow/scan_ports.tcl
estimate_parasitics -placement

# A buffer between each input port and its logic
# Sign-off wants a buffer or pad at every digital port that switches. Without one, 205 map pins drove the map write
# registers and gate enables straight (runs/closure.rst), and buffering them on the routed database rerouted 2,848
# nets. Clock ports are left to the tree, and the scan ports are free here, so that they are buffered too.
buffer_ports -inputs -buffer_cell BUFx4f_ASAP7_75t_R

# Scan enable distribution by region (flow/scan_enable.tcl)
source $::env(PROJECT_DIR)/flow/scan_enable.tcl
set scan_enable [scan_enable_net]
foreach level {leaf branch trunk} {
  scan_enable_level $scan_enable {*}[set scan_enable_$level] scan_enable_$level
}
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design

# Legalize
# The reach of the later stages: at the default 100 rows, eight input buffers of map pins above the SRAM block found
# no free site.
detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose

# Report before timing repair
estimate_parasitics -placement
scan_enable_report "at placement"
report_worst_slack -max
report_tns -max

# Repair setup by sizing, Vt swap and buffering
repair_timing -setup -skip_last_gasp -max_utilization 70
detailed_placement -max_displacement {2000 400}
check_placement -verbose

write_db $::env(BUILD)/3_2_detail_place.odb
write_def $::env(BUILD)/3_2_detail_place.def
