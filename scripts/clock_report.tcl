# Tau slice clock report

set started [clock seconds]
set database $::env(CLOCK_REPORT_DATABASE)
set output $::env(CLOCK_REPORT_DIR)

proc progress {line} {
  puts $line
  flush stdout
}

# Keep the report's lines until the end, so that a failed run leaves no report
proc report {line} {
  lappend ::report_lines $line
  progress $line
}

# Load the design with the clocks propagated
if {![file isfile $database]} { error "no database at $database" }
progress "Reading $database"
read_db $database
source $::env(PROJECT_DIR)/flow/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/tau_slice_func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
report "Clock report of $database"

# Sum the cell areas, physical-only cells and SRAMs apart
progress "Summing cell areas"
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$cell_area <= 0 || $core_area <= $macro_area} { error "no standard cells, or no core left beside the SRAMs" }
report [format "Standard-cell area %.1f um2, core %.1f um2, SRAMs %.1f um2" $cell_area $core_area $macro_area]
report [format "Utilization %.2f%% of the core less the SRAMs, %.2f%% of the whole core" \
  [expr {100 * $cell_area / ($core_area - $macro_area)}] [expr {100 * $cell_area / $core_area}]]

# Extract a routed database, estimate an unrouted one from placement
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  progress "Extracting parasitics"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $output/tau_slice.spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  report "Parasitics extracted from the routing, $spef"
} else {
  progress "Estimating parasitics"
  estimate_parasitics -placement
  report "Parasitics estimated from placement, the database has no signal routing"
}

# Trace a clock pin up through clock gates
# A register that reaches its clock port this way has no tree buffer in front of it.
proc from_port {iterm} {
  set net [$iterm getNet]
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} { return 0 }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return 1
}

# Read each register's late arrival at the slow corner and early arrival at the fast corner
# Use the arrival procs of the sign-off's port budget file, which the constraints source, so that the figures match
# the mean that the port budgets count from. SRAMs are left out, as there.
if {[info commands ::clock_arrival::edges] eq ""} { error "the constraints did not source the clock arrival procs" }
set macros [::clock_arrival::macros]
set arrivals {}
foreach clock {clk reg_clk} {
  progress "Checking the tree of $clock"
  if {![[sta::find_clock $clock] is_propagated]} { error "$clock is not propagated" }
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[$pin instance] cell] name] ni $macros} { lappend pins $pin }
  }
  if {![llength $pins]} { error "$clock reaches no register" }
  set off_tree [tcl::mathop::+ {*}[lmap pin $pins {from_port [sta::sta_to_db_pin $pin]}]]
  if {$off_tree == [llength $pins]} {
    error "no clock tree: every register of $clock is fed from its port directly or through clock gates only"
  }

  # Run the search first, because the path iterators read only arrivals already found.
  progress "Reading arrivals of $clock"
  sta::worst_slack_cmd max
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    foreach {corner side} {slow max fast min} {
      set times {}
      dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
        if {[lrange $key 0 1] eq [list $clock $corner]} { lappend times $time }
      }
      if {![llength $times]} { error "no $side arrival of $clock at [get_full_name $pin] at the $corner corner" }
      dict set arrivals $clock [get_full_name [$pin instance]] $corner [expr {1e12 * [tcl::mathfunc::$side {*}$times]}]
    }
  }
  report "$clock: [llength $pins] registers, $off_tree of them fed from the port without a tree buffer"
}

# Count, min, mean, max and skew of the arrivals at one corner
proc figures {registers corner} {
  set times [lmap {name corners} $registers {dict get $corners $corner}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [list [llength $times] $low [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}]]
}

set sides {slow "slow late" fast "fast early"}
set columns "%-18s %-10s %7s %8s %8s %8s %8s"
set values "%-18s %-10s %7d %8.1f %8.1f %8.1f %8.1f"
report ""
report "Insertion delay at the register clock pins (ps, derated as the constraints set)"
report [format $columns clock corner count min mean max skew]
foreach clock {clk reg_clk} {
  foreach corner {slow fast} {
    set clock_figures($clock,$corner) [figures [dict get $arrivals $clock] $corner]
    report [format $values $clock [dict get $sides $corner] {*}$clock_figures($clock,$corner)]
  }
}

# Port groups
# Inputs reach their capturing registers, and outputs their launching registers, through combinational logic only.
set groups {
  trk_      {trk_*}                                      {}
  map_      {map_*}                                      {}
  cand_     {}                                           {cand_*}
  reg_      {reg_req reg_write reg_addr[*] reg_wdata[*]} {reg_ack reg_rdata[*]}
  rst_n     {rst_n}                                      {}
  reg_rst_n {reg_rst_n}                                  {}
}
report ""
report "Port registers (ps), offset of the group mean from the mean of all registers of the clock"
report [format "$columns %8s" "group, clock" corner count min mean max skew offset]
foreach {group inputs outputs} $groups {
  progress "Tracing the $group ports"
  set pins {}
  if {[llength $inputs]} { lappend pins {*}[get_fanout -from [get_ports $inputs] -endpoints_only -flat] }
  if {[llength $outputs]} { lappend pins {*}[get_fanin -to [get_ports $outputs] -startpoints_only -flat] }
  set names [lsort -unique [lmap pin $pins {get_full_name [$pin instance]}]]
  set found 0
  foreach clock {clk reg_clk} {
    set registers {}
    foreach name $names {
      if {[dict exists $arrivals $clock $name]} { dict set registers $name [dict get $arrivals $clock $name] }
    }
    if {![dict size $registers]} continue
    incr found [dict size $registers]
    foreach corner {slow fast} {
      set group_figures [figures $registers $corner]
      set offset [expr {[lindex $group_figures 2] - [lindex $clock_figures($clock,$corner) 2]}]
      report [format "$values %8.1f" "$group, $clock" [dict get $sides $corner] {*}$group_figures $offset]
    }
  }
  if {!$found} { error "the $group ports reach no register" }
}

set report_file [open $output/clock_report.txt w]
puts $report_file [join $report_lines \n]
close $report_file
progress "Wrote $output/clock_report.txt in [expr {[clock seconds] - $started}] s"
