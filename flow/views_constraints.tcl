# Tau slice constraints view

read_db $::env(VIEWS_DATABASE)
source $::env(PROJECT_DIR)/flow/setup.tcl
source $::env(PROJECT_DIR)/flow/setup_slvt.tcl

# Read the extracted parasitics at both corners and the mode's constraints, clocks propagated
read_spef -corner slow $::env(VIEWS_SPEF)
read_spef -corner fast $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/tau_slice_$::env(VIEWS_MODE).sdc

# Write them with the mean-arrival references resolved
# Each port budget is written against the register clock pin that the constraints chose as nearest the mean
# arrival, so the file reads without the sign-off's procedures.
write_sdc -no_timestamp $::env(VIEWS_WORK)/tau_slice_$::env(VIEWS_MODE).sdc
puts "Wrote $::env(VIEWS_WORK)/tau_slice_$::env(VIEWS_MODE).sdc"
