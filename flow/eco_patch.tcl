# Tau slice ECO patch on the routed, swapped database
# The ECO stage routes the whole block again in detail, which moves every wire, and the threshold voltage swaps after
# it move none; both can leave a few endpoints a few picoseconds short (on the run at 18846c7: setup -1.48 ps at a map
# write gate enable behind a 50 ps wire from map_row[1], hold -8.06 ps at one map write register behind a long
# map_word net). This stage repairs only the endpoints within a small margin, legalizes only the cells that it adds or
# resizes, and routes again only the nets that those cells touch, over the wires of every other net, so that the rest
# of the block keeps the wires that the swaps were timed on.

read_db $::env(BUILD)/5_4_eco_swap.odb
source $::env(PROJECT_DIR)/flow/setup.tcl
source $::env(PROJECT_DIR)/flow/routing.tcl
set block [ord::get_db_block]

# The swaps were timed on the ECO stage's extraction of these same wires; an extraction in this session would take
# the patches off the wires before the route below (flow/eco.tcl)
set spef $::env(BUILD)/5_3_eco_after.spef
proc pass_through {reason} {
  puts "ECO patch: $reason, database passed through"
  write_db $::env(BUILD)/5_5_eco_patch.odb
  exit
}
if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(BUILD)/5_3_eco.odb]} {
  pass_through "no extraction of the repaired database ($spef)"
}
read_spef -corner slow $spef
read_spef -corner fast $spef
# Constraints after the parasitics, as in the swap stage
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/tau_slice_func.sdc
source $::env(PROJECT_DIR)/flow/scan_ports.tcl

proc slack_ps {side} {
  return [expr {1e12 * [sta::worst_slack_cmd $side]}]
}
proc report_slacks {name} {
  puts [format "ECO patch %s: setup %+.2f ps, hold %+.2f ps, %d slew misses" $name [slack_ps max] [slack_ps min] \
    [sta::max_slew_violation_count]]
}
report_slacks before

# Margin in ps for each side. The stage's reading differs from the sign-off command's by a few picoseconds, since the
# port budgets count from the register nearest the mean clock arrival, chosen when the constraints are read: on the
# run at 18846c7 this session read setup -4.46 ps where the swap stage had read -1.48 ps and sign-off -1.33 ps.
set setup_margin 6.0
set hold_margin 6.0
if {[slack_ps max] >= $setup_margin && [slack_ps min] >= $hold_margin} {
  pass_through "setup and hold within their margins"
}

# Record every instance, its master and its connections, to find what the repair changed
set before [dict create]
set connections [dict create]
proc instance_connections {inst} {
  set pairs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pairs [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pairs
}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  dict set connections [$inst getName] [instance_connections $inst]
}
proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}
set unrouted [unrouted_nets]

# Changed nets are timed on their global routes, every other net on the extraction (flow/eco.tcl)
global_route -start_incremental
estimate_parasitics -global_routing
read_spef -corner slow $spef
read_spef -corner fast $spef
# A legalization with every cell locked sets the legalizer up for the buffers that the repairs place (flow/eco.tcl)
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
report_slacks "after the global routes"

# Setup first, then hold, each only below its margin; no buffer is removed, since a removal merges nets that the
# global router then had to update (flow/eco.tcl)
if {[slack_ps max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffer_removal -max_passes 5 \
    -max_utilization 75
}
if {[slack_ps min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -max_utilization 75
}
report_slacks "after repair"

# Legalize only the new and resized cells
set changed {}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set kept_master [expr {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]}]
  if {$kept_master && [dict get $connections $name] eq [instance_connections $inst]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
    if {$kept_master && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    } else {
      incr moved
    }
  }
}
puts "ECO patch: [llength $changed] new, resized or reconnected cells, $moved of them new or resized"
foreach inst $changed {
  puts [format "ECO patch: %s %s" [$inst getName] [[$inst getMaster] getName]]
}
detailed_placement -max_displacement {2000 400}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Every net on a changed cell, and every net that a removed cell was on
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
set removed 0
dict for {name pairs} $connections {
  if {[$block findInst $name] ne "NULL"} continue
  incr removed
  foreach {mterm net_name} $pairs {
    set net [$block findNet $net_name]
    if {$net_name ne "" && $net ne "NULL" && ![$net isSpecial]} {
      dict set nets $net_name $net
    }
  }
}
puts "ECO patch: $removed cells removed, [dict size $nets] nets touched"

# Route the touched nets again: their wires go, the global router updates their routes, and the detailed router
# routes the nets without wires among the wires of every other net
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(BUILD)/5_5_eco_patch_congestion.rpt
detailed_route -output_drc $::env(BUILD)/5_5_eco_patch_drc.rpt -drc_report_iter_step 5 -droute_end_iter 40 -verbose 1
check_antennas -report_file $::env(BUILD)/5_5_eco_patch_antennas.rpt
global_connect
if {[unrouted_nets] != $unrouted} {
  error "ECO patch: [unrouted_nets] nets without wires after the route, $unrouted before"
}

# Write the patched database, then report on its extracted parasitics, which takes the patches off its wires in this
# session only
write_db $::env(BUILD)/5_5_eco_patch.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD)/5_5_eco_patch.spef
read_spef -corner slow $::env(BUILD)/5_5_eco_patch.spef
read_spef -corner fast $::env(BUILD)/5_5_eco_patch.spef
report_slacks after
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
