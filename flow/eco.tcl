# Tau slice ECO on the routed database

read_db $::env(BUILD)/5_2_detail_route.odb
source $::env(PROJECT_DIR)/flow/setup.tcl
source $::env(PROJECT_DIR)/flow/routing.tcl
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/tau_slice_func.sdc
source $::env(PROJECT_DIR)/flow/scan_ports.tcl
set block [ord::get_db_block]

# Rename each net that carries a port's name without being on that port
# The second scan stitch moves a scan output to a new last flop, and a functional net that kept the port's name would
# be merged with the port in the written netlist, giving it two drivers. A new name changes no wire.
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    set old_name [$net getName]
    $net rename "[string map {[ _ ] _} $old_name]_internal"
    puts "ECO: renamed net $old_name to [$net getName], since port $old_name is on [[$port getNet] getName]"
  }
}

# Rename each net that carries an instance's name
# The clock tuning's insert_buffer numbers buffers and nets from one counter, and a net that took a buffer's name made
# the written netlist declare a wire and a cell alike, which Yosys refuses.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "ECO: renamed $renamed nets that carried an instance's name"

# ECO_REPAIR=0 passes the routed database through untouched, for a first pass that goes to sign-off as routed
if {$::env(ECO_REPAIR) ni {0 1 2}} {
  error "ECO_REPAIR is $::env(ECO_REPAIR), expected 0, 1 or 2"
}
# The routed database is written before any extraction, and becomes the stage's result where no repair replaces it
# extract_parasitics takes the patches off the wires in the database it extracts: the sign-off command read 23,561
# M2 minimum area markers and 21,658 V1 enclosure markers on an ECO result that had been written after its extraction.
# The copy takes the result's name only on a pass-through, so that a stopped stage leaves no result behind.
write_db $::env(BUILD)/5_3_eco_routed.odb
proc pass_through {reason} {
  file rename -force $::env(BUILD)/5_3_eco_routed.odb $::env(BUILD)/5_3_eco.odb
  puts "ECO: $reason, database passed through"
  exit
}
if {!$::env(ECO_REPAIR)} {
  pass_through "repair turned off by ECO_REPAIR=0"
}
# ECO_REPAIR=1 keeps the routed wires, which the extraction below strips of their patches
if {$::env(ECO_REPAIR) == 1} {
  error "ECO_REPAIR=1 would write wires without their patches after the extraction; use 2 or 0"
}

# Time on extracted parasitics, one SPEF read for each corner
define_process_corner -ext_model_index 0 X
proc extract_and_report {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(BUILD)/5_3_eco_$name.spef
  read_spef -corner slow $::env(BUILD)/5_3_eco_$name.spef
  read_spef -corner fast $::env(BUILD)/5_3_eco_$name.spef
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set ::slew_misses [sta::max_slew_violation_count]
  set ::capacitance_misses [sta::max_capacitance_violation_count]
  set ::fanout_misses [sta::max_fanout_violation_count]
  puts "ECO $name: $::slew_misses slew, $::capacitance_misses capacitance and $::fanout_misses fanout misses"
  scan_enable_report "ECO $name"
}
source $::env(PROJECT_DIR)/flow/scan_enable.tcl
extract_and_report before

# Repair only what misses, so that a clean route passes through unchanged
set design_miss [expr {$slew_misses + $capacitance_misses + $fanout_misses > 0}]
set setup_miss [expr {[sta::worst_slack -max] < 0}]
set hold_miss [expr {[sta::worst_slack -min] < 0}]
if {!$design_miss && !$setup_miss && !$hold_miss} {
  pass_through "no setup, hold, slew, capacitance or fanout miss"
}

# Record every instance and its master, to find what the repair changed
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

# Swap threshold voltages on the failing setup paths
# ECO_REPAIR=1 swaps only between flavours of one cell, which share their layout, so that no cell moves and no wire
# changes. It gains nothing where a path needs buffering, and it leaves hold, slew and capacitance misses as found.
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
if {$::env(ECO_REPAIR) == 1} {
  # Open the global router's incremental mode and leave it open
  # A swapped cell marks its nets for the global router, which stops without the mode. Closing it rerouted those
  # nets and took their detailed wires away, which left two nets open in the GDS.
  global_route -start_incremental
  if {$setup_miss} {
    repair_timing -setup -setup_margin 0 -sequence vt_swap -skip_last_gasp -max_passes 10
  }
  if {[unrouted_nets] != $unrouted} {
    error "ECO: [expr {[unrouted_nets] - $unrouted}] nets lost their wires in the threshold voltage swaps"
  }
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      error "ECO: new instance $name in a threshold voltage swap"
    }
    set old [[ord::get_db] findMaster [dict get $before $name]]
    set master [$inst getMaster]
    if {$old ne $master} {
      if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
        error "ECO: $name changed from [$old getName] to [$master getName], another footprint"
      }
      incr changed
    }
  }
  puts "ECO: $changed cells swapped to another threshold voltage, none moved"
  if {$hold_miss || $design_miss} {
    puts "ECO: hold, slew, capacitance and fanout misses are left to the earlier stages, since their repair adds cells"
  }
}

# Buffer and size, then route the block again
# ECO_REPAIR=2, the default, delays port register gates that lead the mean at the slow corner and splits leaf clock
# nets with slow transitions (flow/eco_clock.tcl), then repairs slew, capacitance and fanout, then setup, then hold,
# on the extracted parasitics,
# legalizes the new and resized cells alone, routes the changed nets again globally, and routes the block again in
# detail over the global routes.
if {$::env(ECO_REPAIR) == 2} {
  # Global routes of the routed database stay as they are for every net that the edits leave alone
  # The database keeps the global route stage's guides. A fresh global route of the whole block, which this stage ran
  # before, gave the map bus other routes than those that the global route stage had repaired for, and setup read
  # -122.5 ps after the ECO against -21.6 ps before it on the second closure run's database. The incremental mode
  # opens before any edit, so that it sees every net that the edits touch.
  global_route -start_incremental

  # New and changed nets are timed on their global routes, every other net on the extraction
  # With the extraction alone, every net that an edit made or changed had no parasitics at all (EST-0027, wire-load
  # estimates without wire), so the clock steps and repairs timed new nets as if they had no wire. On the second
  # closure run's database the port gates' delay buffers, legalized among locked cells, then clocked their registers
  # later after the route than the repairs had counted, and hold read -37.7 ps after the ECO against +10.0 ps at the
  # end of hold repair. The global routes become the source that the repairs estimate changed nets from, and the
  # extraction is read again over them for the nets as routed.
  estimate_parasitics -global_routing
  read_spef -corner slow $::env(BUILD)/5_3_eco_before.spef
  read_spef -corner fast $::env(BUILD)/5_3_eco_before.spef
  report_worst_slack -max
  report_worst_slack -min
  # Clock steps first, so that the repairs see the clocks they will have
  # insert_buffer places its buffer through the legalizer, which crashed (SIGFPE in pointOffMacro) in a session that
  # had not run it: a legalization with every cell locked sets it up and moves nothing.
  source $::env(PROJECT_DIR)/flow/eco_clock.tcl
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
  # A buffer at every signal port that meets logic: sign-off wants a buffer or pad at each digital port, and 205 map
  # pins without a hold buffer went straight to the map write registers and gate enables
  eco_buffer_ports BUFx4f_ASAP7_75t_R
  # Port register gates within 20 ps of the mean at the slow corner, 30 ps inside the port skew bar of 49.9 ps for the
  # spread of each gate's registers, the new route and sign-off's extraction. The closure run, with no ECO tuning,
  # had registers 62.8 ps from the mean at sign-off. On its routed database a probe at 30 ps left the farthest gate
  # at 29.0 ps with 15 delay buffers, and one at 10 ps brought every gate within 13.6 ps with 11 moves and 55 delay
  # buffers.
  eco_tune_port_gates 20.0
  # Register clock transitions under 55 ps at the slow corner, which is about 46 ps at the typical corner where the
  # limit of 60 ps holds (the tree stage read 50.0 ps at SS against 41.7 ps at TT)
  eco_split_slow_clocks 55.0

  # Margins of 10 ps for the route that follows: on the closure run's database, hold repair to 5 ps ahead of a full
  # reroute read -37.4 ps after it, where the map bus's hold buffers drove longer wires over the SRAM block.
  # Each repair runs whatever the routed database read, since the clock steps above change setup and hold: on the
  # second closure run's database hold read +0.01 ps before them, hold repair was skipped on that reading, and the
  # delayed port register gates left scan paths into the map write registers 34.6 ps short after the ECO.
  # Setup repair removes no buffers: with the unit gates at the root, two ECO runs stopped when the global router
  # updated the nets that the removals had merged, once with GRT-0013 (a merged net missing from its structures) and
  # once with GRT-0228 (an edge usage of 65535, an underflow), each after the first repair pass had removed buffers
  # (run record Unit clock gates, first attempt routed and second attempt at the tree stage).
  repair_design -slew_margin 5 -cap_margin 5
  repair_timing -setup -setup_margin 10 -skip_last_gasp -skip_buffer_removal -max_passes 5 -max_utilization 75
  # Hold repair keeps 20 ps of setup slack where it buffers: on release 1.1's database the ECO's new worst paths ran
  # from map_ pins to map write registers through a hold buffer added on the pin net (37 ps), and with this margin
  # the ECO read -37.2 ps after its route against -44.8 ps without it (run record Release 1.2).
  repair_timing -hold -hold_margin 10 -setup_margin 20 -max_utilization 75

  # Legalize only the new and resized cells
  # A cell that only changed its connections keeps its site; its nets are routed again all the same.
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
  puts "ECO: [llength $changed] new, resized or reconnected cells, $moved of them new or resized"
  # The default reach of 500 sites and 100 rows left 5 of 70 hold buffers on the map bus without a free site, since
  # every other cell is locked; the earlier stages allow the same reach as here.
  detailed_placement -max_displacement {2000 400}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }

  # Count the nets that the changes touched: every net on a changed cell, and every net that a removed cell was on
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
  puts "ECO: $removed cells removed, [dict size $nets] nets touched"

  # Route the changed nets again globally, then every net in detail over the global routes
  # Routing only the touched nets in detail failed twice on this block: with the guides of every net in place the
  # detailed router rerouted all 60,000 nets over their own wires (2.28 million markers, then a crash), and with the
  # guides of the kept nets cleared it routed the 2,848 nets of the port buffers into 1.28 million markers by 60% of
  # its first iteration, against wires that it could not move. So every signal wire goes, and the detailed router
  # starts from the global routes as in its own stage, whose detailed route ended at 0 markers.
  # The incremental update may leave overflow for the detailed router, which routes every net again below: on the
  # unit gates' second attempt it stopped with GRT-0116 (routing finished with congestion) after 213 hold buffers,
  # twice, and no ECO database was written. The congestion report names the edges left over, and the detailed
  # router's markers and sign-off's DRC then judge the result.
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(BUILD)/5_3_eco_congestion.rpt
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "ECO: wires of $destroyed nets removed"
  set guided 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getGuides]]} {
      incr guided
    }
  }
  puts "ECO: $guided nets with global routes"
  detailed_route -output_drc $::env(BUILD)/5_3_eco_drc.rpt -drc_report_iter_step 5 -droute_end_iter 40 -verbose 1
  check_antennas -report_file $::env(BUILD)/5_3_eco_antennas.rpt
  global_connect
  if {[unrouted_nets] != $unrouted} {
    error "ECO: [unrouted_nets] nets without wires after the ECO route, $unrouted before"
  }
}

# Write the repaired database, then report on its extracted parasitics, which takes the patches off its wires in this
# session only
write_db $::env(BUILD)/5_3_eco.odb
extract_and_report after
