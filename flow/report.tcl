# Tau slice timing report

read_db $::env(BUILD)/$::env(STAGE).odb
source $::env(PROJECT_DIR)/flow/setup.tcl
source $::env(PROJECT_DIR)/flow/setup_slvt.tcl
# Propagate the clocks once the tree is built
if {![string match {[123]_*} $::env(STAGE)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(PROJECT_DIR)/constraints/tau_slice_$::env(MODE).sdc

# Parasitics of the stage
# A routed database is extracted, and the one SPEF is read for each corner. Before detailed routing the database
# keeps no global routes, so a globally routed stage is routed again.
if {[string match {5_2_*} $::env(STAGE)] || [string match {6_*} $::env(STAGE)] || $::env(STAGE) eq "final"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::env(BUILD)/$::env(STAGE).$::env(MODE).spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
} elseif {[string match {5_1_*} $::env(STAGE)]} {
  source $::env(PROJECT_DIR)/flow/routing.tcl
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Slack at the slow corner
puts "Mode $::env(MODE), stage $::env(STAGE)"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout

# Worst paths
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format summary
report_checks -path_delay max -path_group clk -group_path_count 3 -fields {fanout capacitance slew} -digits 1

# Failing endpoints by the units at their ends
proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+|gen_lane)} $name -> unit]} {
    return [string map {u_ "" gen_lane cone_lane} $unit]
  }
  if {[regexp {\(input\)|\(output\)} $name] || [llength [get_ports -quiet $name]]} {
    return port
  }
  return tau_slice
}
set failing {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set start [unit_of [get_full_name [get_property $path startpoint]]]
  set end [unit_of [get_full_name [get_property $path endpoint]]]
  set slack [get_property $path slack]
  dict update failing "$start -> $end" entry {
    if {![info exists entry]} {
      set entry [list 0 $slack]
    }
    set entry [list [expr {[lindex $entry 0] + 1}] [expr {min([lindex $entry 1], $slack)}]]
  }
}
puts "Failing endpoints by unit (start -> end: endpoints, worst slack)"
dict for {units entry} $failing {
  puts [format "  %-40s %6d %10.2f" $units {*}$entry]
}
