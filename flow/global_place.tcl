# Tau slice global placement

read_db $::env(BUILD)/2_4_scan.odb
source $::env(PROJECT_DIR)/flow/setup.tcl
source $::env(PROJECT_DIR)/flow/routing.tcl
read_sdc $::env(PROJECT_DIR)/constraints/tau_slice_func.sdc

# Find the unit clock gates, their enable registers and the reset copy
# Each gate's enable comes from its register in crossing control through the OR with the reset copy in the gate
# wrapper.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set unit_gates {}
set reset_copy ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] && [string match u_unit_gate_* [$inst getName]]} {
    lappend unit_gates $inst
  } elseif {[string match DFF* $master] && [string match u_reset_synchronizer.gate_reset* [$inst getName]]} {
    set reset_copy $inst
  }
}
if {![llength $unit_gates] || $reset_copy eq ""} {
  error "found [llength $unit_gates] unit gates and reset copy '$reset_copy'"
}
proc enable_register {gate} {
  set frontier [list [[$gate findITerm ENA] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match u_crossing_control.*unit_enable_* [$driver getName]]} {
          return $driver
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  error "no enable register u_crossing_control.*unit_enable_* drives [$gate getName]"
}

# Fix the unit gates, the enable registers and the reset copy beside the clock root
# The tree stage puts the root on the die's vertical centre line 4 um below the SRAM block. Each gate and its register
# take the free sites nearest to it, in the rows just above and below the root's, and the reset copy a site beside the
# root in its own row, so that the root's net stays short and no buffer stands between the root and a gate.
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set block_bottom [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] yMin] : [continue]}}]]
set root_y [expr {$block_bottom - round(4.0 * $dbu)}]
set occupied {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && abs([$box xMin] - $centre_x) < 40 * $dbu && abs([$box yMin] - $root_y) < 10 * $dbu} {
    lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Keep the root's own sites free
set root_width [[[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] getWidth]
lappend occupied [list [expr {$centre_x - $root_width}] [expr {$root_y - 270}] [expr {$centre_x + $root_width}] \
  [expr {$root_y + 540}]]

# Place an instance on the free site nearest to a point, in a row within 2 um of it
proc place_near {inst x y} {
  global block occupied
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_distance 1e12
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    if {abs($row_y - $y) > 2000} continue
    set site [[$row getSite] getWidth]
    set height [[$row getSite] getHeight]
    set start [expr {$row_x + $site * max(0, round(($x - $row_x) / double($site)))}]
    for {set step 0} {$step < 400} {incr step} {
      foreach left [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        set distance [expr {abs($left - $x) + abs($row_y - $y)}]
        if {$distance >= $best_distance || $left < $row_x} continue
        set free 1
        foreach box $occupied {
          lassign $box x0 y0 x1 y1
          if {$left < $x1 && $left + $width > $x0 && $row_y < $y1 && $row_y + $height > $y0} {
            set free 0
            break
          }
        }
        if {$free} {
          set best [list $left $row_y [$row getOrient]]
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "no free site near the clock root for [$inst getName]"
  }
  lassign $best left bottom orientation
  $inst setOrient $orientation
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  lappend occupied [list $left $bottom [expr {$left + $width}] [expr {$bottom + [[$inst getMaster] getHeight]}]]
  return [expr {$left + $width}]
}

# Size up the unit gates
# Each drives a trunk of up to 100 um to its unit's subtree. From the ICGx1 of the gate wrapper that trunk had 300 ps
# of transition at SS and took 165 ps, from ICGx5 89 ps and 78 ps.
foreach gate $unit_gates {
  $gate swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
}

# Place each gate with its register, by turns east and west of the root, one and two rows (0.27 um) above and below
set offset [expr {round(1.5 * $dbu)}]
set index 0
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $unit_gates] {
  set register [enable_register $gate]
  set row_y [expr {$root_y + [lindex {270 270 -270 -270 540 540 -540 -540} [expr {$index % 8}]]}]
  if {$index % 2} {
    set register_right [place_near $register [expr {$centre_x - $offset - 2 * $root_width}] $row_y]
    place_near $gate $register_right $row_y
  } else {
    set gate_right [place_near $gate [expr {$centre_x + $offset}] $row_y]
    place_near $register $gate_right $row_y
  }
  lassign [$gate getLocation] x y
  puts [format "Unit gate %-40s at (%.2f, %.2f), enable register %s" [$gate getName] [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] [$register getName]]
  incr index
}
place_near $reset_copy [expr {$centre_x + $offset}] $root_y
puts "Fixed [llength $unit_gates] unit gates, their enable registers and [$reset_copy getName] beside the clock root"

# Place without the pins
global_placement -skip_io -density 0.60

# Stitch the scan chains by location
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl
stitch_chains location

# Order the pins along their edges
source $::env(PROJECT_DIR)/flow/pins.tcl

# Channel mouths
# Hold the lowest 10 um of each SRAM channel and the 6 um below it at half density, so that the read and write buses
# keep room to turn into the channels. The blockages last for global placement only, because the detailed placer
# takes every cell under a placement blockage for one off its row.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set block_bottom [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
set lower_row [lsort -integer -index 0 [lsearch -all -inline -index 1 $boxes $block_bottom]]
set mouths {}
foreach west [lrange $lower_row 0 end-1] east [lrange $lower_row 1 end] {
  if {[lindex $east 0] - [lindex $west 2] > 0} {
    lappend mouths [create_blockage -max_density 50 -region [list \
      [expr {[lindex $west 2] / double($dbu)}] [expr {$block_bottom / double($dbu) - 6}] \
      [expr {[lindex $east 0] / double($dbu)}] [expr {$block_bottom / double($dbu) + 10}]]]
  }
}
puts "Channel mouths: [llength $mouths]"

# Place for timing and routability
global_placement -timing_driven -routability_driven -density 0.60
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

write_db $::env(BUILD)/3_1_global_place.odb
write_def $::env(BUILD)/3_1_global_place.def
