# Tau slice ECO by threshold voltage swaps on the repaired database
# The ECO stage's reroute leaves a few endpoints within a picosecond or so of setup or hold. Swapping a cell between
# its RVT and LVT flavours changes neither its outline nor its pins, so no wire moves and the routed database stays
# as routed. The stage times on the parasitics that the ECO stage extracted from this same database after its route,
# since an extraction in this session would take the patches off the wires that it writes.

# The stage runs twice: ECO_SWAP_PASS=1 on the ECO stage's database, timed on its extraction after its route, and
# ECO_SWAP_PASS=2 on the patch stage's database (flow/eco_patch.tcl), timed on the patch's extraction after its route
set pass [expr {[info exists ::env(ECO_SWAP_PASS)] ? $::env(ECO_SWAP_PASS) : 1}]
if {$pass == 1} {
  set input $::env(BUILD)/5_3_eco.odb
  set spef $::env(BUILD)/5_3_eco_after.spef
  set output $::env(BUILD)/5_4_eco_swap.odb
} elseif {$pass == 2} {
  set input $::env(BUILD)/5_6_eco_patch.odb
  set spef $::env(BUILD)/5_6_eco_patch.spef
  set output $::env(BUILD)/5_7_eco_swap.odb
} else {
  error "ECO_SWAP_PASS is $pass, expected 1 or 2"
}
read_db $input
source $::env(PROJECT_DIR)/flow/setup.tcl
if {$pass == 2} {
  source $::env(PROJECT_DIR)/flow/setup_slvt.tcl
}
if {![file exists $spef] || [file mtime $spef] < [file mtime $input]} {
  # A pass-through ECO or patch wrote no extraction after a route; its database is its input, unchanged
  puts "ECO swaps: no extraction of the repaired database ($spef), database passed through"
  write_db $output
  exit
}
read_spef -corner slow $spef
read_spef -corner fast $spef

# Constraints after the parasitics
# The port budgets count from the register nearest the mean clock arrival, chosen when the constraints are read.
# Read before the parasitics, on the ECO stage's repaired database, that choice gave setup -10.63 ps where the
# sign-off command read -0.39 ps; read after them, -0.39 ps.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/tau_slice_func.sdc
source $::env(PROJECT_DIR)/flow/scan_ports.tcl

# Margin in ps that each swap aims for, and the most swaps the stage makes
# The second pass aims higher: its reading differs from the sign-off command's by a few picoseconds, since the port
# budgets count from the register nearest the mean clock arrival, chosen when the constraints are read (flow/eco_patch.tcl)
set margin [expr {$pass == 1 ? 2.0 : 3.0}]
set most_swaps [expr {$pass == 1 ? 40 : 80}]

# A change of master leaves the search's stored paths pointing at freed tags, and expanding a path found after it
# crashed (the second closure run's ECO result, a path into an SRAM write data pin): every master change is
# followed by a full new search of arrivals
proc swap_to {inst master} {
  $inst swapMaster $master
  sta::arrivals_invalid
}
proc slack_ps {side} {
  return [expr {1e12 * [sta::worst_slack_cmd $side]}]
}
proc report_slacks {name} {
  puts [format "ECO swaps %s: setup %+.2f ps, hold %+.2f ps" $name [slack_ps max] [slack_ps min]]
}
report_slacks before

# The other flavour of a cell, or "" where the library has none; S names SLVT, from RVT or LVT
proc other_flavour {master_name to} {
  if {$to eq "L" && [regsub {_ASAP7_75t_R$} $master_name {_ASAP7_75t_L} name]} {
  } elseif {$to eq "R" && [regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_R} name]} {
  } elseif {$to eq "S" && [regsub {_ASAP7_75t_[RL]$} $master_name {_ASAP7_75t_SL} name]} {
  } else {
    return ""
  }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    return ""
  }
  set old [[ord::get_db] findMaster $master_name]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "ECO swaps: $master_name and $name differ in outline"
  }
  return $master
}

# Cells on a path, from its points, with the dbInst of each
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq ""} continue
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst eq "NULL" || [[$db_inst getMaster] isBlock]} continue
    if {$db_inst ni $cells} {
      lappend cells $db_inst
    }
  }
  return $cells
}

# Cells on the clock path of a register that a swap to LVT clocks earlier (or to RVT later): the cell that drives its
# clock pin (a tree buffer or a clock gate), and, within the given number of levels, the ECO's delay buffers in front
# of its gate, found by walking the clock pin's drivers back through tree buffers and the gate
proc clock_cells {inst {levels 12}} {
  set found {}
  set iterm [$inst findITerm CLK]
  for {set level 0} {$iterm ne "NULL" && $level < $levels} {incr level} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} break
    set name [[$driver getMaster] getName]
    if {$level == 0 || [string match eco_clock_delay* [$driver getName]]} {
      lappend found $driver
    }
    if {[string match ICG* $name]} {
      set iterm [$driver findITerm CLK]
    } elseif {[string match BUF* $name]} {
      set iterm [$driver findITerm A]
    } else {
      break
    }
  }
  return $found
}

# Try each candidate swap on the worst path of a side; keep the first that improves that path's endpoint, leaves the
# side's worst slack no worse, and takes the other side's worst slack neither below zero nor below its value before
# where it was already below
proc try_swaps {side to} {
  set other [expr {$side eq "max" ? "min" : "max"}]
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} {
    return 0
  }
  set endpoint [get_full_name [get_property $path endpoint]]
  # Path slacks come in the constraints' unit, ps
  set start_slack [get_property $path slack]
  set other_before [slack_ps $other]
  set cells [path_cells $path]
  set flavours {}
  if {$side eq "min"} {
    # A hold path is slowed in its data path, every cell but the capturing register, to RVT; or its capturing
    # register is clocked earlier, by the cell that drives its clock pin or by the ECO's delay buffers in front of
    # its gate, to LVT; or the capturing register takes its other flavour, whose hold time differs
    # An endpoint on a port or an SRAM pin has no capturing register among the cells
    set capture [lindex $cells end]
    set endpoint_inst [[get_property $path endpoint] instance]
    if {$endpoint_inst eq "NULL" || $endpoint_inst eq "" || [sta::sta_to_db_inst $endpoint_inst] ne $capture} {
      set capture ""
    } else {
      set cells [lrange $cells 0 end-1]
    }
    foreach inst $cells {
      lappend flavours $to
    }
    if {$capture ne ""} {
      foreach inst [clock_cells $capture] {
        lappend cells $inst
        lappend flavours L
      }
      lappend cells $capture
      lappend flavours [expr {[string match *_ASAP7_75t_L [[$capture getMaster] getName]] ? "R" : "L"}]
    }
    # Last, the launching register is clocked later by the cell that drives its clock pin, to RVT
    set start_inst [[get_property $path startpoint] instance]
    if {$start_inst ne "NULL" && $start_inst ne ""} {
      set launch [sta::sta_to_db_inst $start_inst]
      if {$launch ne "NULL" && ![[$launch getMaster] isBlock]} {
        foreach inst [clock_cells $launch 1] {
          lappend cells $inst
          lappend flavours R
        }
      }
    }
  } else {
    foreach inst $cells {
      lappend flavours $to
    }
  }
  foreach inst $cells flavour $flavours {
    set old [$inst getMaster]
    set new [other_flavour [$old getName] $flavour]
    if {$new eq ""} continue
    swap_to $inst $new
    set now [slack_ps $side]
    set other_now [slack_ps $other]
    set endpoint_path [lindex [find_timing_paths -path_delay $side -to [get_pins $endpoint] -group_path_count 1] 0]
    set endpoint_slack [get_property $endpoint_path slack]
    if {$endpoint_slack > $start_slack && $now >= $start_slack && $other_now >= min(0.0, $other_before)} {
      puts [format "ECO swaps: %s %s to %s, %s endpoint %s %+.2f to %+.2f ps, worst %s %+.2f ps, %s %+.2f ps" \
        [$inst getName] [$old getName] [$new getName] $side $endpoint $start_slack $endpoint_slack \
        $side $now $other $other_now]
      return 1
    }
    swap_to $inst $old
  }
  puts [format "ECO swaps: no swap improves %s endpoint %s at %+.2f ps" $side $endpoint $start_slack]
  return 0
}

# Pins over the slew limit, read from the timer's report, each once
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> name] && $name ni $pins} {
      lappend pins $name
    }
  }
  if {![llength $pins] && [sta::max_slew_violation_count]} {
    error "ECO swaps: [sta::max_slew_violation_count] slew misses, and no pin could be read from the report"
  }
  return $pins
}

# The cell that drives the net of a pin, or "" for a port or an SRAM
proc pin_driver {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return ""
  }
  set inst [$pin instance]
  if {$inst eq "NULL" || $inst eq ""} {
    return ""
  }
  set iterm [[sta::sta_to_db_inst $inst] findITerm [lindex [split $name /] end]]
  if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Slew misses left by the ECO stage: the driver of each pin over the limit to LVT, kept if it lowers the number of
# pins over the limit and takes neither side's worst slack below zero or below its value before where it was below
proc fix_slews {} {
  set swaps 0
  while {[set count [sta::max_slew_violation_count]] && $swaps < $::most_swaps} {
    set setup_before [slack_ps max]
    set hold_before [slack_ps min]
    set kept 0
    foreach name [slew_violators] {
      set driver [pin_driver $name]
      if {$driver eq ""} continue
      set old [$driver getMaster]
      set new [other_flavour [$old getName] L]
      if {$new eq ""} continue
      swap_to $driver $new
      set count_now [sta::max_slew_violation_count]
      set setup_now [slack_ps max]
      set hold_now [slack_ps min]
      if {$count_now < $count && $setup_now >= min(0.0, $setup_before) && $hold_now >= min(0.0, $hold_before)} {
        puts [format "ECO swaps: %s %s to %s for slew at %s, %d to %d pins over the limit, setup %+.2f ps, hold %+.2f ps" \
          [$driver getName] [$old getName] [$new getName] $name $count $count_now $setup_now $hold_now]
        incr swaps
        set kept 1
        break
      }
      swap_to $driver $old
    }
    if {!$kept} {
      puts "ECO swaps: no driver swap lowers the $count slew misses"
      break
    }
  }
  return $swaps
}

# Slew first, then setup, to LVT on the worst setup path, then hold: the worst hold path's data cells to RVT, its
# capturing register's clock cells to LVT, the register itself to its other flavour, the launching register's clock
# driver to RVT
puts "ECO swaps: [sta::max_slew_violation_count] slew misses before"
set swaps [fix_slews]
# The second pass goes on to SLVT on a path where no LVT swap helps
# SLVT is the last resort, because at SS an SLVT cell leaks about six times its LVT flavour, and the empty crossing
# power bar counts every leaking cell. The run records name the paths that the pass gives SLVT cells.
while {[slack_ps max] < $margin && $swaps < $most_swaps} {
  if {![try_swaps max L]} {
    if {$pass == 1} break
    set dont_use [get_lib_cells */*_ASAP7_75t_SL]
    unset_dont_use $dont_use
    set kept [try_swaps max S]
    set_dont_use $dont_use
    if {!$kept} break
  }
  incr swaps
}
while {[slack_ps min] < $margin && $swaps < $most_swaps} {
  if {![try_swaps min R]} break
  incr swaps
}
puts "ECO swaps: $swaps cells swapped, [sta::max_slew_violation_count] slew misses after"
report_slacks after
report_check_types -max_slew -violators
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end

write_db $output
