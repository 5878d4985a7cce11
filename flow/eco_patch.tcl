# Tau slice ECO patch on the routed, swapped database
# The ECO stage routes the whole block again in detail, which moves every wire, and the threshold voltage swaps after
# it move none; both can leave a few endpoints a few picoseconds short (on the run at 18846c7: setup -1.48 ps at a map
# write gate enable behind a 50 ps wire from map_row[1], hold -8.06 ps at one map write register behind a long
# map_word net). This stage edits or repairs only the endpoints within a small margin, legalizes only the cells that it
# adds or resizes, and routes again only the nets that those cells touch, over the wires of every other net, so that
# the rest of the block keeps the wires that the swaps were timed on. It runs in two steps, each a session that
# routes, writes its database and then extracts it for the next:
# - ECO_PATCH_STEP=shortcut gives the failing paths that run through a long detour of buffers and inverters a new
#   buffer or inverter beside their loads, fed from the detour's first net (5_5_eco_shortcut.odb);
# - ECO_PATCH_STEP=repair buffers and sizes for slew and capacitance where a pin is over its limit at either corner,
#   then buffers for hold, timed on that extraction (5_6_eco_patch.odb).
# New cells are timed only after the route and the extraction: a net that the database edits make has no parasitics in
# the session that makes it, and the repair stopped on it (EST-0104, inconsistent parasitics state) when timed at once.

set step $::env(ECO_PATCH_STEP)
if {$step eq "shortcut"} {
  set input $::env(BUILD)/5_4_eco_swap.odb
  # The swaps were timed on the ECO stage's extraction of these same wires; an extraction in this session would take
  # the patches off the wires before the route below (flow/eco.tcl)
  set spef $::env(BUILD)/5_3_eco_after.spef
  set extracted $::env(BUILD)/5_3_eco.odb
  set output $::env(BUILD)/5_5_eco_shortcut
} elseif {$step eq "repair"} {
  set input $::env(BUILD)/5_5_eco_shortcut.odb
  set spef $::env(BUILD)/5_5_eco_shortcut.spef
  set extracted $input
  set output $::env(BUILD)/5_6_eco_patch
} else {
  error "ECO_PATCH_STEP is $step, expected shortcut or repair"
}
read_db $input
source $::env(PROJECT_DIR)/flow/setup.tcl
source $::env(PROJECT_DIR)/flow/routing.tcl
set block [ord::get_db_block]

# A step that changes nothing writes its input as its output, with the extraction that times it copied after it, so
# that the next step reads an extraction no older than its database
proc pass_through {reason} {
  puts "ECO patch $::step: $reason, database passed through"
  write_db $::output.odb
  # The copy takes a new date, because the next step holds an extraction older than its database for stale
  if {$::spef_fresh} {
    file copy -force $::spef $::output.spef
    file mtime $::output.spef [clock seconds]
  }
  exit
}
set spef_fresh [expr {[file exists $spef] && [file mtime $spef] >= [file mtime $extracted]}]
if {!$spef_fresh} {
  pass_through "no extraction of the database ($spef)"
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
# Slew and capacitance misses at either corner: both corners' libraries are loaded, and the fast corner's larger pin
# capacitances (1.33 fF against 1.13 fF at a scan flop's SE pin) make its slews at the far pins of a resistive net the
# worse ones
proc design_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
proc report_slacks {name} {
  puts [format "ECO patch %s %s: setup %+.2f ps, hold %+.2f ps, %d slew and %d capacitance misses" $::step $name \
    [slack_ps max] [slack_ps min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_slacks before

# Margin in ps for each side. The stage's reading differs from the sign-off command's by a few picoseconds, since the
# port budgets count from the register nearest the mean clock arrival, chosen when the constraints are read: on the
# run at 18846c7 this session read setup -4.46 ps where the swap stage had read -1.48 ps and sign-off -1.33 ps.
set setup_margin 6.0
set hold_margin 6.0
# Slew and capacitance margin in percent of the limit, for the repair step, which runs whenever a pin is over its
# limit: the ECO's full reroute took scan enable pins that its repair had left under 304 ps (a 5% margin) to up to
# 327.8 ps at FF on the release 1.2 attempt's database; this step reroutes only the nets that it touches.
set design_margin 10
if {[slack_ps max] >= $setup_margin && ($step eq "shortcut" || ([slack_ps min] >= $hold_margin && ![design_misses]))} {
  pass_through "within the margins"
}

# Record every instance, its master and its connections, to find what the step changed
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

# The global router's incremental mode opens before any edit, so that it sees every net that the edits touch
global_route -start_incremental

if {$step eq "shortcut"} {
# Shortcuts past repeater detours
# A failing path can run through a chain of buffers and inverters that serves loads elsewhere: on the run at 18846c7
# the west map write gate enables took map_row[1] from its input buffer 142 um south to a buffer and inverter beside
# other loads of the bit, then 48 um north again, 198 um of wire for 114 um between the input buffer and the gates'
# enable buffers. Timing repair sizes and buffers nets but moves no cell, and left it at -0.97 ps estimated, -6.30 ps
# routed. For each endpoint below the setup margin, worst first, this finds the detour on its path, between a cell's
# output and a later load with only buffers and inverters between, that is longest beyond the straight distance, and,
# where it exceeds shortcut_detour um, gives the load and the loads of its net within shortcut_reach um of it a new
# buffer or inverter of the chain's polarity, beside them, fed from the detour's first net. The paths are all found on
# the extraction before the first edit; the repair step sizes and buffers the new cells.
set shortcut_detour 60.0
set shortcut_reach 10.0
set shortcut_most 4
proc pin_location {pin} {
  if {[$pin is_top_level_port]} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    if {$bterm eq "NULL"} {
      error "ECO patch shortcut: no port [get_full_name $pin]"
    }
    set box [$bterm getBBox]
  } else {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc db_iterm {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
  if {$iterm eq "NULL"} {
    error "ECO patch shortcut: no database pin for [get_full_name $pin]"
  }
  return $iterm
}
proc is_repeater {pin} {
  set iterm [db_iterm $pin]
  if {$iterm eq ""} {
    return 0
  }
  set master [[$iterm getInst] getMaster]
  if {![regexp {^(BUF|INV)} [$master getName]]} {
    return 0
  }
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  return [expr {$inputs == 1}]
}
proc shortcut_path {path} {
  # Nodes of the path: its startpoint's output, then each cell's input and output, then the endpoint
  set pins {}
  foreach point [get_property $path points] {
    lappend pins [get_property $point pin]
  }
  set best ""
  set best_detour $::shortcut_detour
  # A driver is an output pin of a cell (not a port); a load is an input pin that follows it
  for {set a 0} {$a < [llength $pins]} {incr a} {
    set driver [lindex $pins $a]
    set iterm [db_iterm $driver]
    if {$iterm eq "" || ![$iterm isOutputSignal]} continue
    set length 0.0
    set inverters 0
    set previous [pin_location $driver]
    for {set b [expr {$a + 1}]} {$b < [llength $pins]} {incr b 2} {
      set load [lindex $pins $b]
      set here [pin_location $load]
      set length [expr {$length + [distance $previous $here]}]
      set previous $here
      set detour [expr {$length - [distance [pin_location $driver] $here]}]
      if {$b > $a + 1 && $detour > $best_detour && [db_iterm $load] ne ""} {
        set best [list $a $b $inverters]
        set best_detour $detour
      }
      # Go on only through a buffer or an inverter, whose output is the next node, and never past a hold repair's
      # buffer, whose delay the path needs at the fast corner
      if {![is_repeater $load] || $b + 1 >= [llength $pins]} break
      if {[string match hold* [[[db_iterm $load] getInst] getName]]} break
      if {[string match INV* [[[[db_iterm $load] getInst] getMaster] getName]]} {
        incr inverters
      }
    }
  }
  set endpoint [get_full_name [get_property $path endpoint]]
  if {$best eq ""} {
    puts [format "ECO patch shortcut: no repeater detour over %.0f um on the path to %s" $::shortcut_detour $endpoint]
    return ""
  }
  lassign $best a b inverters
  set driver_iterm [db_iterm [lindex $pins $a]]
  set load_iterm [db_iterm [lindex $pins $b]]
  set from_net [$driver_iterm getNet]
  set old_net [$load_iterm getNet]
  set at [pin_location [lindex $pins $b]]
  set moved {}
  foreach iterm [$old_net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      set box [[$iterm getInst] getBBox]
      set where [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
      if {[distance $where $at] <= $::shortcut_reach} {
        lappend moved $iterm
      }
    }
  }
  set master [expr {$inverters % 2 ? "INVx4_ASAP7_75t_L" : "BUFx4f_ASAP7_75t_L"}]
  return [list $endpoint [get_property $path slack] $from_net $moved $master $at $best_detour]
}

# Database edits, which the timer follows through its callbacks
proc shortcut_apply {plan} {
  lassign $plan endpoint slack from_net moved master at detour
  set name "eco_shortcut[incr ::shortcut_count]"
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $inst setLocation [expr {round([lindex $at 0] * 1000)}] [expr {round([lindex $at 1] * 1000)}]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $from_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  set names {}
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $net
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  puts [format "ECO patch shortcut: %s %s at (%.1f, %.1f) um from net %s, detour %.0f um, for %s (%+.2f ps); loads %s" \
    $name $master [lindex $at 0] [lindex $at 1] [$from_net getName] $detour $endpoint $slack $names]
}
# Every plan is made before the first edit, since an edit can leave the search's stored paths pointing at freed data
# (flow/eco_swap.tcl); a plan whose loads an earlier plan moves is dropped
set plans {}
set taken {}
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100 -endpoint_path_count 1] {
  if {[get_property $path slack] >= $setup_margin || [llength $plans] >= $shortcut_most} break
  set plan [shortcut_path $path]
  if {$plan eq ""} continue
  set overlap 0
  foreach iterm [lindex $plan 3] {
    if {$iterm in $taken} {
      set overlap 1
    }
  }
  if {$overlap} {
    puts "ECO patch shortcut: the loads on the path to [lindex $plan 0] have a shortcut already"
    continue
  }
  lappend taken {*}[lindex $plan 3]
  lappend plans $plan
}
set shortcut_count 0
foreach plan $plans {
  shortcut_apply $plan
}
if {!$shortcut_count} {
  pass_through "no repeater detour on a path below the setup margin"
}
global_connect
} else {
# Changed nets are timed on their global routes, every other net on the extraction (flow/eco.tcl)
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

# Run a repair, and run it again on placement estimates where a net's global route misses a pin (RSZ-0074)
# On the run at 6ffc1c8 the slew repair stopped on a net whose global route reached 18 of its 19 pins after the
# shortcut step. Changed nets are then estimated from placement, every other net still from the extraction.
proc repair {args} {
  if {[catch {{*}$args} message]} {
    if {![string match *RSZ-0074* $message]} {
      error $message
    }
    puts "ECO patch $::step: $message in [lindex $args 0], changed nets estimated from placement from here on"
    estimate_parasitics -placement
    read_spef -corner slow $::spef
    read_spef -corner fast $::spef
    {*}$args
  }
}

# Slew and capacitance first, where a pin is over its limit, then setup, then hold, each only below its margin; no
# buffer is removed, since a removal merges nets that the global router then had to update (flow/eco.tcl)
if {[design_misses]} {
  report_check_types -max_slew -max_capacitance -violators
  repair repair_design -slew_margin $design_margin -cap_margin $design_margin
  report_slacks "after slew and capacitance repair"
}
if {[slack_ps max] < $setup_margin} {
  repair repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffer_removal -max_passes 5 \
    -max_utilization 75
}
if {[slack_ps min] < $hold_margin} {
  repair repair_timing -hold -hold_margin $hold_margin -max_utilization 75
}
report_slacks "after repair"
}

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
puts "ECO patch $step: [llength $changed] new, resized or reconnected cells, $moved of them new or resized"
foreach inst $changed {
  puts [format "ECO patch %s: %s %s" $step [$inst getName] [[$inst getMaster] getName]]
}
detailed_placement -max_displacement {2000 400}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Every net on a changed cell, before and after the change, and every net that a removed cell was on
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
  if {[dict exists $connections [$inst getName]]} {
    foreach {mterm net_name} [dict get $connections [$inst getName]] {
      set net [$block findNet $net_name]
      if {$net_name ne "" && $net ne "NULL" && ![$net isSpecial]} {
        dict set nets $net_name $net
      }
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
puts "ECO patch $step: $removed cells removed, [dict size $nets] nets touched"

# Add the nets of pins that an earlier attempt's detailed route found without an access point
set access_file ${output}_access.txt
if {[file exists $access_file]} {
  set channel [open $access_file]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ECO patch $step: net $name from $access_file not found"
    }
    dict set nets $name $net
  }
  puts "ECO patch $step: [llength $names] nets added from $access_file"
}

# Route the touched nets again: their wires go, the global router updates their routes, and the detailed router
# routes the nets without wires among the wires of every other net
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file ${output}_congestion.rpt
# Exit with status 3 on a pin without an access point (DRT-1231), with its net written for the next attempt
# The router computes access points only for the pins of nets without wires, and stopped at 5eef186 on the SE pin of a
# flop beside a new buffer, whose scan enable net it had ripped up. Destroying that net's wires too lets it route.
utl::teeStringBegin
set failed [catch {
  detailed_route -output_drc ${output}_drc.rpt -drc_report_iter_step 5 -droute_end_iter 40 -verbose 1
} message]
set route_log [utl::teeStringEnd]
if {$failed} {
  set access_nets {}
  foreach {line pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] {
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "ECO patch $step: instance of $pin_name not found"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    lappend access_nets [$net getName]
  }
  if {![llength $access_nets]} {
    error $message
  }
  set channel [open $access_file a]
  puts $channel [join $access_nets "\n"]
  close $channel
  puts "ECO patch $step: DRT-1231 on nets [join $access_nets {, }], written to $access_file for the next attempt"
  exit 3
}
check_antennas -report_file ${output}_antennas.rpt
global_connect
if {[unrouted_nets] != $unrouted} {
  error "ECO patch $step: [unrouted_nets] nets without wires after the route, $unrouted before"
}

# Write the patched database, then report on its extracted parasitics, which takes the patches off its wires in this
# session only
write_db $output.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $output.spef
read_spef -corner slow $output.spef
read_spef -corner fast $output.spef
report_slacks after
report_check_types -max_slew -max_capacitance -violators
source $::env(PROJECT_DIR)/flow/scan_enable.tcl
scan_enable_report "ECO patch $step"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
