# Tau slice scan chains

# Find the clock root of a flop through gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Keep synchronizer first stages away from a chain's end
# A first stage at the end would also drive scan_out, and a synchronizer's first stage must feed its second stage alone.
proc first_stage {inst} {
  return [regexp {synchronizer\.first_stage} [$inst getName]]
}

# Remove the buffers and tie cell that drove a scan output before stitching
# Left in place they would drive a second net named after the port, which the written netlist merges with the port.
# A flop that ended an earlier chain stays, since it still serves its own function.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|TIE|HB)} [[$inst getMaster] getName]]} {
      return
    }
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# Link one chain from its scan input port to its scan output port
proc stitch {flops index} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  # Move a synchronizer first stage off the end
  for {set position [expr {[llength $flops] - 1}]} {$position >= 0} {incr position -1} {
    if {![first_stage [lindex $flops $position 0]]} break
  }
  set flops [concat [lreplace $flops $position $position] [list [lindex $flops $position]]]

  # Feed the first flop from scan_in
  set source [$scan_in getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $source
  }
  foreach flop $flops {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $source
    set output [$inst findITerm QN]
    set source [$output getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $source
    }
  }

  # Drive scan_out from the last flop in place of its tie
  if {[llength [$source getBTerms]] > 0} {
    error "chain $index ends on a flop that already drives a port"
  }
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $source
  remove_dead_drivers $tie_net
  puts [format "Chain %d: %d flops" $index [llength $flops]]
}

# Sort the scan flops by clock domain
proc scan_domains {} {
  set block [ord::get_db_block]
  set domains [dict create clk {} reg_clk {}]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} {
      error "scan flop [$inst getName] is clocked from '$root', neither clk nor reg_clk"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $root [list $inst $x $y]
  }
  return $domains
}

# Serpentine order of located items in bands of 5.4 um, rising and falling in x by turns
proc serpentine {items} {
  set dbu [[ord::get_db_block] getDefUnits]
  set band_width [expr {round(5.4 * $dbu)}]
  set bands [dict create]
  foreach item [lsort -integer -index 2 $items] {
    dict lappend bands [expr {[lindex $item 2] / $band_width}] $item
  }
  set ordered {}
  set upward 1
  foreach band [lsort -integer [dict keys $bands]] {
    set row [lsort -integer -index 1 [dict get $bands $band]]
    if {!$upward} {
      set row [lreverse $row]
    }
    set ordered [concat $ordered $row]
    set upward [expr {!$upward}]
  }
  return $ordered
}

# Order one chain's flops
# The unit gates' enable registers, the only fixed flops, are clocked at the root, well ahead of every other register,
# so they end the chain: a path from them to a register clocked at the common latency would be a hold risk, and the
# paths into them are not. By location, each other flop follows its neighbour. By clock, which needs the built tree,
# the flops of one leaf clock net stay together, so that a chain crosses from one clock branch to another only
# between leaf groups, where hold repair then buffers the few links whose branches are far apart in time.
proc chain_order {flops order} {
  set tail {}
  set body {}
  foreach flop $flops {
    if {[[lindex $flop 0] getPlacementStatus] eq "FIRM"} {
      lappend tail $flop
    } else {
      lappend body $flop
    }
  }
  return [concat [body_order $body $order] [lsort -integer -index 1 $tail]]
}

# Order the flops of a chain ahead of its tail
proc body_order {flops order} {
  if {$order eq "location"} {
    return [serpentine $flops]
  }
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [[[lindex $flop 0] findITerm CLK] getNet] $flop
  }
  set centres {}
  dict for {net members} $groups {
    set x 0
    set y 0
    foreach member $members {
      incr x [lindex $member 1]
      incr y [lindex $member 2]
    }
    set count [llength $members]
    lappend centres [list $net [expr {$x / $count}] [expr {$y / $count}]]
  }
  set ordered {}
  foreach centre [serpentine $centres] {
    set ordered [concat $ordered [lsort -integer -index 1 [dict get $groups [lindex $centre 0]]]]
  }
  return $ordered
}

# Remove buffers left without loads by a new stitch, as far back as they go
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  puts "Removed $removed buffers left without loads"
}

# Eight compute chains in strips west to east, and one register chain
proc stitch_chains {order} {
  set block [ord::get_db_block]
  set domains [scan_domains]

  # Free every scan output first, since a flop that ended one chain may end up inside another
  # A net that keeps a port's name while it still feeds functional loads would be merged with the port in the written
  # netlist, so it takes a new name.
  for {set index 0} {$index <= 8} {incr index} {
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set net [$scan_out getNet]
    $scan_out disconnect
    remove_dead_drivers $net
    set kept [$block findNet [$scan_out getName]]
    if {$kept ne "NULL"} {
      $kept rename "scan_out_${index}_internal"
    }
  }
  set flops [lsort -integer -index 1 [dict get $domains clk]]
  set chains 8
  set per_chain [expr {int(ceil([llength $flops] / double($chains)))}]
  for {set index 0} {$index < $chains} {incr index} {
    set strip [lrange $flops [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
    stitch [chain_order $strip $order] $index
  }
  stitch [chain_order [dict get $domains reg_clk] $order] 8
  remove_unloaded_buffers

  # Remove tie cells left without loads
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set tie_net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie_net [$iterm getNet]
      }
    }
    if {$tie_net eq "NULL" || [llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] <= 1} {
      odb::dbInst_destroy $inst
    }
  }
}
