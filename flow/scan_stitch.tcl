# Tau slice scan chains

set block [ord::get_db_block]
set dbu [$block getDefUnits]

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

# Sort the scan flops by clock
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

# Keep synchronizer first stages away from a chain's end
# A first stage at the end would also drive scan_out, and a synchronizer's first stage must feed its second stage alone.
proc first_stage {inst} {
  return [regexp {synchronizer\.first_stage} [$inst getName]]
}

# Remove the buffers and tie cell that drove a scan output before stitching
# Left in place they would drive a second net named after the port, which the written netlist merges with the port.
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

# Eight compute chains in strips west to east, each in serpentine order
set flops [lsort -integer -index 1 [dict get $domains clk]]
set chains 8
set per_chain [expr {int(ceil([llength $flops] / double($chains)))}]
for {set index 0} {$index < $chains} {incr index} {
  set strip [lrange $flops [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
  set ordered {}
  set band_width [expr {round(5.4 * $dbu)}]
  foreach flop [lsort -integer -index 2 $strip] {
    dict lappend bands [expr {[lindex $flop 2] / $band_width}] $flop
  }
  set upward 1
  foreach band [lsort -integer [dict keys $bands]] {
    set row [lsort -integer -index 1 [dict get $bands $band]]
    if {!$upward} {
      set row [lreverse $row]
    }
    set ordered [concat $ordered $row]
    set upward [expr {!$upward}]
  }
  unset bands
  stitch $ordered $index
}

# One register chain
stitch [lsort -integer -index 2 [lsort -integer -index 1 [dict get $domains reg_clk]]] 8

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
