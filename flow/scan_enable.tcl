# Tau slice scan enable distribution
# The scan enable reaches every scan flop and every clock gate's test enable, about 10,300 pins over the whole core.
# Left to repair_design, it became chains of BUFx24 up to 17 deep, each driving 50 to 90 pins over up to 150 um of
# wire, with the slews at their last pins estimated at 100 to 140 ps at placement and read at 290 to 302 ps after the
# route at FF, against the 320 ps limit (release 1.1's database, run record Release 1.2). Those nets are resistive:
# ASAP7's lower metals have 36 to 46 ohm/um, so a 100 um net of 70 pins has an RC term of about 200 ps, which the
# placement estimate's average wire and Steiner length put at half. A reroute that lengthens such a net by a few
# microns tips its last pins over the limit, as the release 1.2 attempt's ECO did.
#
# Here the pins are split by location into regions of at most 16 pins within 30 um (width plus height), each driven by
# a buffer placed at its pins' centre, so that each leaf net is short and its load is mostly pin capacitance. The leaf
# buffers are split again into branch regions, and the branch buffers into trunk regions, each driven by a larger
# buffer at their centre. The net from the port buffer to the trunk buffers is left to repair_design. The scan flops
# of the map channels stand in sparse columns beside the SRAMs, which is why the regions are bounded in span as well
# as in count.
# The target is a slew at every scan enable pin of at most scan_enable_target ps estimated at placement, which leaves
# the growth to the routed figure (at most 2.3 times on the long nets that this replaces) well inside the 320 ps limit.
# Shift runs at 100 MHz (the shift mode's 10 ns period), so the few extra levels of buffering cost nothing there;
# the functional mode holds the scan enable by case analysis.

# Loads, span (width plus height, um) and buffer of each level
set scan_enable_leaf {16 30 BUFx4f_ASAP7_75t_R}
set scan_enable_branch {12 60 BUFx6f_ASAP7_75t_R}
set scan_enable_trunk {6 150 BUFx12f_ASAP7_75t_R}
set scan_enable_target 100.0

# Centre of an instance in database units
proc scan_enable_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split items {iterm x y} into regions of at most limit items, each no wider plus higher than span um: each split
# cuts the longer side of the items' extent, at the count that gives the two halves whole numbers of regions where
# the count is over the limit, else in half
proc scan_enable_split {items limit span} {
  set count [llength $items]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$count <= 1 || ($count <= $limit && $width + $height <= $span * $dbu)} {
    return [list $items]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set regions [expr {max(2, ($count + $limit - 1) / $limit)}]
  set first [expr {round(double($count) * ($regions / 2) / $regions)}]
  return [concat [scan_enable_split [lrange $sorted 0 [expr {$first - 1}]] $limit $span] \
    [scan_enable_split [lrange $sorted $first end] $limit $span]]
}

# One level: the loads of net split into regions, each region's loads moved to a new buffer at their centre, whose
# input takes the net
proc scan_enable_level {net limit span cell prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "Scan enable: no master $cell"
  }
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [scan_enable_centre [$iterm getInst]] x y
      lappend items [list $iterm $x $y]
    }
  }
  set regions [scan_enable_split $items $limit $span]
  set count 0
  foreach region $regions {
    set name ${prefix}_[incr count]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block $name]
    set sum_x 0
    set sum_y 0
    foreach item $region {
      lassign $item iterm x y
      $iterm disconnect
      $iterm connect $output
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $region] - [$master getWidth] / 2}]
    set y [expr {$sum_y / [llength $region] - [$master getHeight] / 2}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $output
      }
    }
  }
  puts [format "Scan enable: %d loads of %s in %d regions of at most %d within %.0f um, each behind a %s" \
    [llength $items] [$net getName] $count $limit $span $cell]
  return $count
}

# The net behind the scan enable's port buffer
proc scan_enable_net {} {
  set port_net [[[ord::get_db_block] findBTerm scan_en] getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "Scan enable: expected the port buffer alone on scan_en, found [llength $loads] loads"
  }
  foreach iterm [[[lindex $loads 0] getInst] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "Scan enable: the port buffer has no output net"
}

# Worst slew at the scan enable's pins, in ps, with the number of pins over the target
proc scan_enable_report {stage} {
  set block [ord::get_db_block]
  set nets [list [scan_enable_net]]
  set worst 0.0
  set worst_pin ""
  set over 0
  set pins 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
        continue
      }
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL" || $pin eq ""} {
        error "Scan enable: no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
      }
      set slew [get_property $pin slew_max]
      incr pins
      if {$slew > $::scan_enable_target} {
        incr over
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  puts [format "Scan enable %s: %d pins, worst slew %.1f ps at %s, %d over the %.0f ps target" $stage $pins $worst \
    $worst_pin $over $::scan_enable_target]
  return $worst
}
