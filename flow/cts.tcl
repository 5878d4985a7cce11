# Tau slice clock tree

read_db $::env(BUILD)/3_2_detail_place.odb
source $::env(PROJECT_DIR)/flow/setup.tcl
read_sdc $::env(PROJECT_DIR)/constraints/tau_slice_func.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
# RVT tree buffers
# LVT buffers once took 120 ps off the mean register arrival, when one level of gates led their registers by 200 to
# 330 ps (runs/clock_tree_lvt.rst). With the unit gates at the root and each subtree balanced below its gate that
# lead is gone, and an LVT BUFx12f leaks 38.7 nW at SS against 5.7 nW for the RVT one, in every cycle of every
# workload whether its branch runs or not.
set tree_buffer BUFx12f_ASAP7_75t_R
# The always-running branch's buffers with a light load are sized down to this one after the tree is built
set light_tree_buffer BUFx6f_ASAP7_75t_R
# The buffers below the clock gates whose enables come from the pins take these LVT flavours
set fast_tree_buffers [dict create $tree_buffer BUFx12f_ASAP7_75t_L $light_tree_buffer BUFx6f_ASAP7_75t_L]
# Repair also uses BUFx6f on signal nets, so a BUFx6f counts as a tree buffer only on a clock net
proc is_tree_buffer {inst} {
  set master [[$inst getMaster] getName]
  if {$master eq $::tree_buffer || $master eq [dict get $::fast_tree_buffers $::tree_buffer]} {
    return 1
  }
  if {$master ne $::light_tree_buffer && $master ne [dict get $::fast_tree_buffers $::light_tree_buffer]} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  return [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
}

# Take the SRAM clock pins off the compute clock
# The tree builder would put the SRAMs on a macro tree of their own, clocked well away from the registers that feed
# them. They are joined to the register tree after it is built.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set clock_pin [$inst findITerm clk]
    set sram_clock_net [$clock_pin getNet]
    $clock_pin disconnect
    lappend srams $inst
  }
}
puts "Disconnected the clock pins of [llength $srams] SRAMs from [$sram_clock_net getName]"

# Find the unit gates and their enable registers
# The placement stage fixed them and the reset copy beside the root's site, and those registers are the only fixed
# flops. The reset copy is set from rst_n, so it is a port register of rst_n and must be clocked near the mean: it
# stays on the always-running branch. Clocked at the root, it stood 300 ps ahead of the mean at SS (run record Unit
# clock gates at the root, judged at the tree stage).
set unit_gates {}
set root_registers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] && [string match u_unit_gate_* [$inst getName]]} {
    lappend unit_gates $inst
  } elseif {[regexp {^(SDFH|DFF)} $master] && [$inst getPlacementStatus] eq "FIRM"
      && ![string match u_reset_synchronizer.gate_reset* [$inst getName]]} {
    lappend root_registers $inst
  }
}
puts "Unit gates [llength $unit_gates], registers on the root net [llength $root_registers]"

# Size up the group gates of more than 32 registers
# The deepest group gates set the latency that the builder pads every other gate of a subtree to. On the
# always-running branch the product register's gate of 122 registers took 89 ps from its clock pin to its registers at
# the fast corner, from ICGx1, against about 10 ps below the gates of one register.
set sized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R" || [lsearch -exact $unit_gates $inst] >= 0} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 33} {
    $inst swapMaster [$db findMaster ICGx5_ASAP7_75t_R]
    incr sized
  }
}
puts "Group gates sized up: $sized"

# Hang the always-running branch from a buffer of its own
# The tree builder takes the buffer for a sink of the root's tree and builds the branch below it as a tree of its own,
# as it does below each unit gate.
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set block_bottom [tcl::mathfunc::min {*}[lmap inst $srams {[$inst getBBox] yMin}]]
set root_y [expr {$block_bottom - round(4.0 * $dbu)}]
set clock_net [[$block findBTerm clk] getNet]
set root_pins [concat [lmap gate $unit_gates {$gate findITerm CLK}] [lmap flop $root_registers {$flop findITerm CLK}]]
set always [odb::dbInst_create $block [$db findMaster $tree_buffer] clock_always]
$always setLocation $centre_x [expr {$root_y - 270}]
$always setPlacementStatus PLACED
set always_net [odb::dbNet_create $block clock_always_net]
$always_net setSigType CLOCK
[$always findITerm Y] connect $always_net
set always_loads 0
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [lsearch -exact $root_pins $iterm] < 0} {
    $iterm disconnect
    $iterm connect $always_net
    incr always_loads
  }
}
[$always findITerm A] connect $clock_net
puts "Always-running branch: $always_loads clock pins"

# Build both trees
# Leaf clusters of at most 30 um, because the channel registers' leaves, clustered at the default 50 um, reached them
# over long wires and broke the clock slew limit at TT (runs/first_route.rst). The tree builder takes the clock gates
# for macro sinks, which it clusters by four over up to 94 um, and which gave 212 um of wire from a leaf buffer to a
# gate: they are clustered by eight over 30 um. The builder balances each gate's subtree with delay buffers on the
# net above the gate. Below a unit gate that is the unit's own net, which stops with the unit. Above a unit gate it
# is the root's net, which never stops, so those buffers are taken out once the tree is built.
clock_tree_synthesis -buf_list $tree_buffer -root_buf $tree_buffer -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 16 -sink_clustering_max_diameter 30 -macro_clustering_size 8 \
  -macro_clustering_max_diameter 30 -apply_ndr none -dont_use_dummy_load

# Root the compute tree on the die's centre line
# The root tree's first buffer is the root. The die centre lies inside the SRAM block, where the middle two macros
# abut, so the root takes the nearest row below the block on the same vertical line.
set root [$block findInst clkbuf_0_clk]
lassign [$root getLocation] x y
puts [format "Tree root [$root getName] placed at (%.2f, %.2f), die centre (%.2f, %.2f)" \
  [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]]
$root setLocation [expr {$centre_x - [[$root getMaster] getWidth] / 2}] $root_y

# Hang the unit gates, the enable registers and the always-running branch straight from the root
# The tree builder balanced the shallower subtrees with delay buffers between the root and their first cell. Those
# buffers go, together with the root tree's own buffers, and each subtree is brought to the common latency below its
# gate further on.
set root_net [[$root findITerm Y] getNet]
foreach iterm [concat $root_pins [list [$always findITerm A]]] {
  if {[$iterm getNet] ne $root_net} {
    $iterm disconnect
    $iterm connect $root_net
  }
}

# Remove clock buffers left without loads, as far back as they go
proc remove_unloaded_clock_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![is_tree_buffer $inst] && ![string match clock_delay* [$inst getName]]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  return $removed
}
set removed [remove_unloaded_clock_buffers]
puts "Root net [$root_net getName]: [llength [$root_net getITerms]] pins; removed $removed buffers above the subtrees"

# Drive the port registers of the always-running branch straight from their gates
# The builder hung two levels of tree buffers below each gate of 32 map write registers, so that the gate stood about
# 90 ps ahead of its registers at the slow corner. The port register tuning then clocked such a gate up to 138 ps
# ahead of the mean, and its enable, decoded from map_valid and map_row within the 500 ps that the ports' input
# delay leaves, missed setup by 59.5 ps at the tree stage. A gate of the branch with at most 32 map port registers
# below it, and only tree buffers between them, now drives its registers itself, as an ICGx5 where it has more than
# 12. Its registers then come one or two buffer delays earlier, which the port register tuning further on takes up,
# and the enables met setup by 9.7 ps. The gates of the track port registers keep their buffers: collapsed as well,
# a crossing start register came out 80.0 ps from the mean at the slow corner, over the port skew bar.
# Walk a clock net down through tree buffers, and through clock gates if asked. Returns the register clock pins, the
# tree buffers above any gate, those below one, the gates and the other loads.
proc walk_clock {net through_gates} {
  set registers {}
  set upper {}
  set lower {}
  set gates {}
  set other {}
  set frontier [list [list $net 0]]
  while {[llength $frontier]} {
    lassign [lindex $frontier 0] net gated
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDFH|DFF)} $master]} {
        lappend registers $iterm
      } elseif {[string match ICG* $master]} {
        lappend gates $inst
        if {$through_gates} {
          lappend frontier [list [[$inst findITerm GCLK] getNet] 1]
        }
      } elseif {[is_tree_buffer $inst]} {
        if {$gated} {
          lappend lower $inst
        } else {
          lappend upper $inst
        }
        lappend frontier [list [[$inst findITerm Y] getNet] $gated]
      } else {
        lappend other $inst
      }
    }
  }
  return [list $registers $upper $lower $gates $other]
}
# The first cell above a clock input that is no tree buffer, or "" where a port or nothing drives it
proc driver_above_buffers {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![is_tree_buffer $driver]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
proc collapse_gate {gate} {
  set output_net [[$gate findITerm GCLK] getNet]
  lassign [walk_clock $output_net 0] registers buffers lower gates other
  if {[llength $gates] || [llength $other]} {
    return 0
  }
  if {[llength $registers] > 32 || ![llength $buffers]} {
    return 0
  }
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $output_net
  }
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  if {[llength $registers] > 12} {
    $gate swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
  }
  return 1
}
set branch_gate_names [lmap gate [lindex [walk_clock [[$always findITerm Y] getNet] 0] 3] {$gate getName}]
set port_gates [dict create]
foreach pin [get_fanout -from [get_ports {map_*}] -endpoints_only -flat] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst eq "NULL" || ![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
  set driver [driver_above_buffers [$inst findITerm CLK]]
  if {$driver ne "" && [lsearch -exact $branch_gate_names [$driver getName]] >= 0} {
    dict set port_gates [$driver getName] $driver
  }
}
set collapsed 0
dict for {name gate} $port_gates {
  incr collapsed [collapse_gate $gate]
}
puts "Port register gates on the always-running branch: [dict size $port_gates], $collapsed now drive their registers themselves"

# Legalize, letting a gated tree's root leave the SRAM block
detailed_placement -max_displacement {2000 400}
lassign [$root getLocation] x y
puts [format "Tree root legalized at (%.2f, %.2f)" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
report_cts

# Stitch the scan chains again, now by leaf clock net
# Stitched by location before the tree, the chains crossed from one gated branch to another at almost every link, and
# hold repair could not close the shift paths (runs/clock_tree.rst).
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl
stitch_chains clock

# Time with the built tree
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/tau_slice_func.sdc
source $::env(PROJECT_DIR)/flow/scan_ports.tcl
estimate_parasitics -placement

# Collect the compute registers
set compute_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[regexp {^(SDFH|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend compute_pins $pin
  }
}
proc mean_arrival {pins property} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin $property]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Collect the registers below each unit gate and below the always-running branch
proc registers_below {output} {
  set pins {}
  set frontier [list [$output getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDFH|DFF)} $master]} {
        lappend pins [get_pins [$inst getName]/CLK]
      } elseif {[string match ICG* $master]} {
        lappend frontier [[$inst findITerm GCLK] getNet]
      } elseif {[string match BUF* $master]} {
        lappend frontier [[$inst findITerm Y] getNet]
      }
    }
  }
  return $pins
}
set tops [dict create]
foreach gate $unit_gates {
  dict set tops [$gate getName] [$gate findITerm GCLK]
}
dict set tops clock_always [$always findITerm Y]
set top_pins [dict create]
dict for {name output} $tops {
  dict set top_pins $name [registers_below $output]
}

# Take the builder's surplus delay out of each subtree
# The builder balances the group gates of a subtree with chains of delay buffers, which came out too long: on the
# always-running branch a gate's registers were about 4 ps later at the fast corner for each delay buffer above it
# than those of the gates without one, up to 75 ps for 12 buffers. A gate whose registers are more than 10 ps later
# than the registers of the gates without delay buffers moves up its own chain, to a net within 40 um that is that
# many picoseconds earlier, give or take 10 ps.
proc chain_gates {output} {
  set gates {}
  set frontier [list [list [$output getNet] 0]]
  while {[llength $frontier]} {
    lassign [lindex $frontier 0] net delayed
    set frontier [lrange $frontier 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend gates [list $inst $delayed [registers_below [$inst findITerm GCLK]]]
      } elseif {[string match BUF* $master]} {
        set delayed_below [expr {$delayed || [string match delaybuf* [$inst getName]]}]
        lappend frontier [list [[$inst findITerm Y] getNet] $delayed_below]
      }
    }
  }
  return $gates
}
proc move_up_chain {gate late} {
  set dbu [[ord::get_db_block] getDefUnits]
  set input [$gate findITerm CLK]
  lassign [$gate getLocation] gate_x gate_y
  set now [get_property [get_pins [$gate getName]/CLK] arrival_min_rise]
  set best ""
  set net [$input getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    lassign [$driver getLocation] x y
    set arrival [get_property [get_pins [$driver getName]/Y] arrival_min_rise]
    if {$arrival < $now - $late - 10.0} break
    if {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu) <= 40.0 && $arrival <= $now - $late + 5.0} {
      set best $driver
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$best eq ""} {
    return 0
  }
  $input disconnect
  $input connect [[$best findITerm Y] getNet]
  return 1
}
dict for {name output} $tops {
  set gates [chain_gates $output]
  set reference {}
  foreach entry $gates {
    lassign $entry gate delayed pins
    if {!$delayed} {
      set reference [concat $reference $pins]
    }
  }
  if {![llength $reference]} continue
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set reference_mean [mean_arrival $reference arrival_min_rise]
    set moved 0
    foreach entry $gates {
      lassign $entry gate delayed pins
      if {!$delayed || ![llength $pins]} continue
      set late [expr {[mean_arrival $pins arrival_min_rise] - $reference_mean}]
      if {$late > 10.0} {
        incr moved [move_up_chain $gate $late]
      }
    }
    puts [format "Subtree %s: %d gates moved up their chains toward %.1f ps at the fast corner" $name $moved \
      $reference_mean]
    if {!$moved} {
      break
    }
  }
}
puts "Removed [remove_unloaded_clock_buffers] delay buffers left without loads"

# Size down the always-running branch and take out its delay chains that feed one gate alone
# The always-running branch is the only part of the compute tree that runs in an empty crossing. In the first tree
# with unit gates it drew 1.13 mW of the empty crossing's 1.87 mW (run record Unit clock gates at the root, judged at
# the tree stage): 62 delay buffers drew 0.37 mW of it, 13 of them in one chain above the gate of a single register,
# and every tree buffer was a BUFx12f, which draws about 4.6 uW at 1 GHz in itself. Half of the branch's 491 tree
# buffers drove less than about 5 fF, such as the buffer below a gate of seven registers. A BUFx6f has half the
# internal power and half the input capacitance of a BUFx12f. The branch's buffers below its group gates, and its
# delay buffers, are tried as BUFx6f and keep it where their loads' transition stays within 40 ps at the slow
# corner. On the RVT tree the branch's delay buffers drew 0.291 mW of the empty crossing's 0.847 mW of clock power,
# most of it in those that drive several group gates, which kept BUFx12f before. The branch's other buffers above
# the group gates keep BUFx12f, because the SRAM taps and the port registers' gates later move onto them: with those
# sized down too, the added loads made the whole branch 27 ps later at the fast corner.
# The units' subtrees keep BUFx12f. They stop with their unit gates in an empty crossing, where an RVT buffer only
# leaks. Sized down the same way at the tree stage they drew 0.62 mW less at full load and 0.04 mW less in an empty
# crossing, which raised the empty crossing's share of full load from 14.21% to 14.72% (run record Release 1.2).
proc load_count {inst} {
  set loads 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}
set light_transition 40.0
proc load_transition {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# A gate fed by delay buffers that feed nothing else moves to a net of the branch above the group gates, within 40 um,
# whose arrival at the fast corner lies within 4 ps of its own, and its chain goes. A net below another group gate
# would put the gate behind that gate's enable; the gate-level simulation of the workload failed when the moves were
# allowed there.
proc exclusive_chain {gate} {
  set chain {}
  set net [[$gate findITerm CLK] getNet]
  while {1} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq "" || $loads != 1 || ![string match delaybuf* [$driver getName]]} break
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}
lassign [walk_clock [[$always findITerm Y] getNet] 1] branch_registers branch_upper branch_lower branch_gates
set chains [dict create]
set chained [dict create]
foreach gate $branch_gates {
  set chain [exclusive_chain $gate]
  if {[llength $chain]} {
    dict set chains [$gate getName] $chain
    foreach buffer $chain {
      dict set chained [$buffer getName] 1
    }
  }
}
set chain_moves 0
foreach gate $branch_gates {
  if {![dict exists $chains [$gate getName]]} continue
  set input [$gate findITerm CLK]
  set wanted [get_property [get_pins [$gate getName]/CLK] arrival_min_rise]
  lassign [$gate getLocation] gate_x gate_y
  set best ""
  set best_distance 40.0
  foreach candidate $branch_upper {
    if {[dict exists $chained [$candidate getName]]} continue
    lassign [$candidate getLocation] x y
    set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
    if {$distance > $best_distance} continue
    set arrival [get_property [get_pins [$candidate getName]/Y] arrival_min_rise]
    if {abs($arrival - $wanted) <= 4.0} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} continue
  $input disconnect
  $input connect [[$best findITerm Y] getNet]
  incr chain_moves
}
set removed_chain [remove_unloaded_clock_buffers]
puts "Always-running branch: $chain_moves gates moved off delay chains of their own, $removed_chain delay buffers removed"

set light [dict create]
set tree_buffers [dict create]
foreach name {clock_always} {
  lassign [walk_clock [[dict get $tops $name] getNet] 1] subtree_registers subtree_upper subtree_lower
  dict set tree_buffers $name [expr {[llength $subtree_upper] + [llength $subtree_lower]}]
  foreach inst [concat $subtree_lower $subtree_upper] {
    if {[lsearch -exact $subtree_lower $inst] >= 0 || [string match delaybuf* [$inst getName]]} {
      dict lappend light $name $inst
      $inst swapMaster [$db findMaster $light_tree_buffer]
    }
  }
}
estimate_parasitics -placement
dict for {name buffers} $light {
  set restored 0
  foreach inst $buffers {
    if {[load_transition $inst] > $light_transition} {
      $inst swapMaster [$db findMaster $tree_buffer]
      incr restored
    }
  }
  puts [format "Subtree %s: %d of %d tree buffers sized down to %s, %d tried and kept %s" $name \
    [expr {[llength $buffers] - $restored}] [dict get $tree_buffers $name] $light_tree_buffer $restored $tree_buffer]
}
estimate_parasitics -placement

# Speed up the subtrees below the clock gates whose enables come from the pins
# An enable from trk_ or map_ arrives 500 ps after the mean register arrival, and must reach its gate, which leads
# its own registers by the delay of the buffers below it. With RVT buffers the gates of 67 track port registers led
# by 136 ps at SS, and 13 of the 55 enables from the pins missed setup at the tree stage, by up to 14.3 ps. Their
# buffers go LVT, as the whole tree was in release 1.1, and the balancing below takes up the difference.
set pin_enable_gates [dict create]
foreach pin [get_fanout -from [get_ports {trk_* map_*}] -endpoints_only -flat] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst ne "NULL" && [string match ICG* [[$inst getMaster] getName]] && [string match */ENA [get_full_name $pin]]} {
    dict set pin_enable_gates [$inst getName] $inst
  }
}
set fast 0
dict for {name gate} $pin_enable_gates {
  lassign [walk_clock [[$gate findITerm GCLK] getNet] 0] gate_registers gate_buffers
  foreach inst $gate_buffers {
    set master [[$inst getMaster] getName]
    if {[dict exists $fast_tree_buffers $master]} {
      $inst swapMaster [$db findMaster [dict get $fast_tree_buffers $master]]
      incr fast
    }
  }
}
puts "Gates with enables from the pins: [dict size $pin_enable_gates], $fast tree buffers below them made LVT"

# Bring the unit subtrees and the always-running branch to one latency
# The target is the mean register arrival of the latest subtree at the fast corner. Every other subtree gets tree
# buffers at its top, between its gate and its first buffer, until its mean is within 10 ps of the target. They stand
# beside the first buffer, at the far end of the trunk from the root, so that the root's rows carry only the root,
# the unit gates and the enable registers.
proc delay_subtree {output count} {
  set dbu [[ord::get_db_block] getDefUnits]
  set location ""
  for {set index 0} {$index < $count} {incr index} {
    set net [$output getNet]
    set pins {}
    set x 0.0
    set y 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x / double($dbu)}]
        set y [expr {$y + $pin_y / double($dbu)}]
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {$location eq ""} {
      set location [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
    }
    insert_buffer -buffer_cell $::tree_buffer -net [get_nets [$net getName]] -load_pins $pins -location $location \
      -buffer_name clock_latency -net_name clock_latency_net
  }
}
set latency_tolerance 10.0
estimate_parasitics -placement
set means [dict create]
dict for {name pins} $top_pins {
  dict set means $name [mean_arrival $pins arrival_min_rise]
}
set target [tcl::mathfunc::max {*}[dict values $means]]
set added [dict create]
set gains [dict create]
for {set round 0} {$round < 10} {incr round} {
  set delayed 0
  set before $means
  dict for {name mean} $means {
    set lag [expr {$target - $mean}]
    if {$lag <= $latency_tolerance} continue
    set count 1
    if {[dict exists $gains $name]} {
      set count [expr {max(1, int($lag / [dict get $gains $name]))}]
    }
    delay_subtree [dict get $tops $name] $count
    dict incr added $name $count
    dict set gains $name [list pending $count]
    incr delayed
  }
  puts [format "Round %d: %d subtrees delayed toward %.1f ps at the fast corner" $round $delayed $target]
  if {!$delayed} {
    break
  }
  estimate_parasitics -placement
  dict for {name pins} $top_pins {
    dict set means $name [mean_arrival $pins arrival_min_rise]
  }

  # Take each subtree's gain for one buffer from the last round, clamped
  dict for {name entry} $gains {
    if {[lindex $entry 0] eq "pending"} {
      set gain [expr {([dict get $means $name] - [dict get $before $name]) / [lindex $entry 1]}]
      dict set gains $name [expr {min(30.0, max(8.0, $gain))}]
    }
  }
}

# Report the register arrivals of each subtree
proc report_subtrees {} {
  dict for {name pins} $::top_pins {
    set early [lsort -real [lmap pin $pins {get_property $pin arrival_min_rise}]]
    set count [llength $early]
    puts [format "Subtree %-34s %5d registers, FF mean %6.1f, 1%% to 99%% %6.1f to %6.1f, SS mean %6.1f, %d at top" \
      $name $count [mean_arrival $pins arrival_min_rise] [lindex $early [expr {$count / 100}]] \
      [lindex $early [expr {$count * 99 / 100}]] [mean_arrival $pins arrival_max_rise] \
      [expr {[dict exists $::added $name] ? [dict get $::added $name] : 0}]]
  }
}
report_subtrees

set flop_early [mean_arrival $compute_pins arrival_min_rise]
set flop_late [mean_arrival $compute_pins arrival_max_rise]
puts [format "Compute registers %d, mean clock arrival %.1f ps early at the fast corner, %.1f ps late at the slow corner" \
  [llength $compute_pins] $flop_early $flop_late]

# Collect the tree buffers of each subtree above its group gates
# The SRAM taps and the port registers' gates move only among the nets of their own subtree.
set subtree_buffers [dict create]
set top_of [dict create]
dict for {name output} $tops {
  set buffers {}
  if {$name eq "clock_always"} {
    lappend buffers $always
  }
  set frontier [list [$output getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_tree_buffer $inst]} {
        lappend buffers $inst
        lappend frontier [[$inst findITerm Y] getNet]
      }
    }
  }
  dict set subtree_buffers $name $buffers
  foreach inst $buffers {
    dict set top_of [$inst getName] $name
  }
  puts "Subtree $name: [llength $buffers] tree buffers above its group gates"
}

# Join each SRAM to the tree through a buffer beside its clock pin
# Each buffer is fed from the ungated tree net that brings the SRAM about 65 ps ahead of the mean register arrival
# at the fast corner. The SRAM's 50 ps input hold is then met by the registers' own clock-to-output delay, without a
# hold buffer on each of its data pins, and the read path gets the time back. A lead of 42 to 54 ps left the address
# pins 9.7 ps short of hold at sign-off (runs/first_route.rst).
set sram_lead 65.0
set taps {}

# Feed the SRAM taps from a buffer of their own at the mouth of each SRAM channel
# Moved onto the always-running branch's nets, the taps loaded them with eight long branches: where no branch net was
# early enough they hung on the branch's first net, which made the whole branch 33 ps later at the fast corner than
# the units. Banks 0, 1, 4 and 5 face the west channel and banks 2, 3, 6 and 7 the east one. Each channel's feed
# stands beside the root and is driven from the root's net; standing at the channel's mouth, 45 um away, it slowed
# the root net's transition so that its registers needed a buffer of their own. Fed from the branch's first net, the
# upper SRAMs led by only 60.5 to 61.4 ps at the fast corner. The taps are brought to their leads by delay buffers
# alone.
set feeds [dict create]
foreach {side banks} {west {0 1 4 5} east {2 3 6 7}} {
  set feed [odb::dbInst_create $block [$db findMaster $tree_buffer] sram_clock_feed_$side]
  lassign [$root getLocation] root_x
  set offset [expr {($side eq "west" ? -1 : 1) * round(3.0 * $dbu)}]
  $feed setLocation [expr {$root_x + $offset}] $root_y
  $feed setPlacementStatus PLACED
  set feed_net [odb::dbNet_create $block sram_clock_feed_net_$side]
  $feed_net setSigType CLOCK
  [$feed findITerm Y] connect $feed_net
  [$feed findITerm A] connect $root_net
  foreach bank $banks {
    dict set feeds $bank $feed
  }
}
foreach sram $srams {
  regexp {gen_bank\\?\[(\d)\\?\]} [$sram getName] -> bank
  lassign [[$sram findITerm clk] getAvgXY] found pin_x pin_y
  set side [expr {[$sram getOrient] eq "MY" ? 2.5 : -2.5}]
  set tap [odb::dbInst_create $block [$db findMaster $tree_buffer] sram_clock_tap_$bank]
  $tap setLocation [expr {$pin_x + round($side * $dbu) - ($side < 0 ? [[$tap getMaster] getWidth] : 0)}] \
    [expr {$pin_y - [[$tap getMaster] getHeight] / 2}]
  $tap setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block sram_clock_$bank]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  [$sram findITerm clk] connect $tap_net
  [$tap findITerm A] connect [[[dict get $feeds $bank] findITerm Y] getNet]
  lappend taps [list $sram $tap $pin_x $pin_y [dict get $feeds $bank]]
}
global_connect

# Measure the nets that a clock input may move to
proc collect_sources {} {
  set ::sources [dict create]
  dict for {name buffers} $::subtree_buffers {
    foreach candidate $buffers {
      lassign [$candidate getLocation] x y
      set arrival [get_property [get_pins [$candidate getName]/Y] arrival_min_rise]
      dict lappend ::sources $name [list $candidate $arrival $x $y]
    }
  }
}
collect_sources
set delay_cell BUFx2_ASAP7_75t_R

# Connect a clock input to the latest net of a subtree at the fast corner that is not later than the wanted arrival,
# a quarter of a picosecond counting against each micrometre of distance, or else to the earliest one
# At a twentieth, the port registers' gates moved up to 100 um onto the first nets of the always-running branch, whose
# added wire and load made the whole branch 25 ps later at the fast corner.
proc move_clock_input {iterm wanted pin_x pin_y top} {
  set dbu [[ord::get_db_block] getDefUnits]
  set best ""
  set best_cost 1e9
  set earliest ""
  set earliest_arrival 1e9
  foreach source [dict get $::sources $top] {
    lassign $source candidate arrival x y
    if {$arrival < $earliest_arrival} {
      set earliest $candidate
      set earliest_arrival $arrival
    }
    if {$arrival > $wanted} continue
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set cost [expr {$wanted - $arrival + 0.25 * $distance}]
    if {$cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    puts [format "No net of %s reaches %s by %.1f ps, the earliest is taken" $top [[$iterm getInst] getName] $wanted]
    set best $earliest
  }
  set net [[$best findITerm Y] getNet]
  if {[$iterm getNet] eq $net} {
    return 0
  }
  $iterm disconnect
  $iterm connect $net
  return 1
}

# Put a delay buffer in front of a clock input
proc delay_clock_input {iterm} {
  set dbu [[ord::get_db_block] getDefUnits]
  lassign [$iterm getAvgXY] found x y
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  insert_buffer -buffer_cell $::delay_cell -net [get_nets [[$iterm getNet] getName]] -load_pins [list $pin] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clock_delay \
    -net_name clock_delay_net
}

proc sram_lead {sram} {
  return [expr {$::flop_early - [get_property [get_pins [$sram getName]/clk] arrival_min_rise]}]
}
proc source_arrival {iterm} {
  set driver [get_pins -of_objects [get_nets [[$iterm getNet] getName]] -filter "direction == output"]
  return [get_property $driver arrival_min_rise]
}
# Clock the port registers' gates a little ahead of the mean
# A pin of trk_ or map_ may change at the mean register arrival (0 ps minimum input delay), so a register that
# captures it must be clocked ahead of that mean at the fast corner by its own hold time and the margins, and every
# port register must stay within the port skew bar of the mean at each corner. The tree builder clocked the gates of
# these registers 30 to 100 ps late, and hold repair then filled the pins' paths with up to ten buffers each, which
# broke setup at the slow corner (runs/clock_tree_port_registers.rst). A lead of 40 ps at the fast corner grew to
# 131 ps at the slow corner (runs/first_route.rst), and the balanced tree clocks most of them within 20 ps of the mean
# at the fast corner, so only a gate outside that moves to an earlier tree net or gets delay buffers in front of its
# clock input.
set pin_lead 0.0
set pin_tolerance 20.0
set gates [dict create]
set gate_top [dict create]
set port_registers [concat [get_fanout -from [get_ports {trk_* map_*}] -endpoints_only -flat] \
  [get_fanin -to [get_ports {cand_*}] -startpoints_only -flat]]
foreach pin $port_registers {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_pin [get_pins -of_objects [$pin instance] -filter "name == CLK"]
  set driver [driver_above_buffers [$inst findITerm CLK]]
  if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} continue
  set source_driver ""
  foreach iterm [[[$driver findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set source_driver [$iterm getInst]
    }
  }
  if {$source_driver eq "" || ![dict exists $top_of [$source_driver getName]]} {
    puts "Pin register gate [$driver getName] hangs from no tree buffer of a subtree and stays"
    continue
  }
  if {[dict exists $gates [$driver getName]] && [lsearch -exact [dict get $gates [$driver getName]] $clock_pin] >= 0} continue
  dict lappend gates [$driver getName] $clock_pin
  dict set gate_top [$driver getName] [dict get $top_of [$source_driver getName]]
}
puts "Pin register gates: [dict size $gates]"

# Group clock pins into clusters of at most 30 um from their first pin, in order of x
# One buffer at the centre of a gate's slow registers, one of them at an output port 100 um from the others, left its
# 7 loads at 98 ps of clock transition at SS.
proc pin_clusters {pins} {
  set dbu [[ord::get_db_block] getDefUnits]
  set located {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    lappend located [list $pin [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  set clusters {}
  foreach entry [lsort -real -index 1 $located] {
    lassign $entry pin x y
    set placed 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      lassign [lindex $clusters $index] first_x first_y members
      if {abs($x - $first_x) + abs($y - $first_y) <= 30.0} {
        lset clusters $index [list $first_x $first_y [concat $members [list $pin]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend clusters [list $x $y [list $pin]]
    }
  }
  return [lmap cluster $clusters {lindex $cluster 2}]
}

# Put a tree buffer at the centre of some loads of a clock net
proc split_clock_net {net pins} {
  set dbu [[ord::get_db_block] getDefUnits]
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] pin_x pin_y
    set x [expr {$x + $pin_x / double($dbu) / [llength $pins]}]
    set y [expr {$y + $pin_y / double($dbu) / [llength $pins]}]
  }
  insert_buffer -buffer_cell $::tree_buffer -net $net -load_pins $pins -location [list $x $y] \
    -buffer_name clock_split -net_name clock_split_net
}

# Give the port registers' gates sharp clock transitions before they are tuned
# A gate's setup time at its enable grows with the transition at its clock pin. On a tree with the map write gates'
# own enable cells, 13 of the west channel's map write gates hung at the far end of one delay buffer's net with 100
# to 116 ps at SS, and their enables needed 73.5 ps of setup against 52.9 ps at 20 ps (run record "Unit clock gates,
# third attempt"). Gates over 50 ps at SS get a buffer beside them, and the tuning below then sees the buffer's delay.
# Done after the tuning, the buffers clocked a track port register 50.5 ps from the mean at SS, over the port skew bar.
estimate_parasitics -placement
set slow_gate_nets [dict create]
set slow_gate_net_objects [dict create]
dict for {name pins} $gates {
  set clock_pin [get_pins $name/CLK]
  if {[get_property $clock_pin slew_max] > 50.0} {
    set net [get_nets -of_objects $clock_pin]
    dict lappend slow_gate_nets [get_full_name $net] $clock_pin
    dict set slow_gate_net_objects [get_full_name $net] $net
  }
}
set slow_gates 0
dict for {name pins} $slow_gate_nets {
  foreach cluster [pin_clusters $pins] {
    split_clock_net [dict get $slow_gate_net_objects $name] $cluster
  }
  incr slow_gates [llength $pins]
}
puts "Pin register gates over 50 ps of clock transition at SS: $slow_gates, on [dict size $slow_gate_nets] nets split"

# Move each gate to a net that clocks its registers at least the wanted lead ahead, then delay it into the lead
proc gate_lead {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_min_rise]}]
  }
  return [expr {$::flop_early - $total / [llength $pins]}]
}
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set moved 0
  dict for {name pins} $gates {
    set clock_input [[$block findInst $name] findITerm CLK]
    lassign [$clock_input getAvgXY] found pin_x pin_y
    set lead [gate_lead $pins]
    if {$lead < $pin_lead - $pin_tolerance} {
      incr moved [move_clock_input $clock_input [expr {[source_arrival $clock_input] + $lead - $pin_lead - 5.0}] \
        $pin_x $pin_y [dict get $gate_top $name]]
    }
  }
  puts "Round $round: moved $moved pin register gates earlier"
  if {!$moved} {
    break
  }
}
for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  set delayed 0
  dict for {name pins} $gates {
    if {[gate_lead $pins] > $pin_lead + $pin_tolerance} {
      delay_clock_input [[$block findInst $name] findITerm CLK]
      incr delayed
    }
  }
  puts "Round $round: delayed $delayed pin register gates"
  if {!$delayed} {
    break
  }
}

# Bring the ungated registers' own tree to the mean
# The builder feeds the few ungated registers of the always-running branch (synchronizers, the reset registers of
# rst_n) through a tree of their own, named after the branch's net, behind a chain of delay buffers, which clocked them
# 83 ps after the mean at the slow corner, beyond the port skew bar for rst_n.
set register_net [$block findNet [$always_net getName]_regs]
if {$register_net eq "NULL"} {
  error "the tree has no net [$always_net getName]_regs for the ungated registers"
}
set register_root ""
foreach iterm [$register_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set register_root [$iterm getInst]
  }
}
set register_pins {}
set frontier [list $register_root]
while {[llength $frontier]} {
  set buffer [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} continue
    if {[is_tree_buffer $inst]} {
      lappend frontier $inst
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend register_pins [get_pins [$inst getName]/CLK]
    }
  }
}
puts "Ungated registers on their own tree: [llength $register_pins]"
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set input [$register_root findITerm A]
  set lead [gate_lead $register_pins]
  lassign [$input getAvgXY] found pin_x pin_y
  if {$lead < $pin_lead - $pin_tolerance} {
    if {![move_clock_input $input [expr {[source_arrival $input] + $lead - $pin_lead - 5.0}] $pin_x $pin_y \
      clock_always]} break
  } elseif {$lead > $pin_lead + $pin_tolerance} {
    delay_clock_input $input
  } else {
    break
  }
}
puts [format "Ungated registers %.1f ps ahead of the mean at the fast corner" [gate_lead $register_pins]]

# Speed up slow register clock transitions
# A leaf buffer that reached two of its registers across an SRAM channel gave them 77 ps of clock transition at TT
# against the limit of 60 ps. Registers above 50 ps at the slow corner get a buffer of their own beside them, or
# a stronger clock gate where a gate drives them.
estimate_parasitics -placement
set slow_nets [dict create]
set slow_net_objects [dict create]
foreach pin $compute_pins {
  if {[get_property $pin slew_max] > 50.0} {
    set net [get_nets -of_objects $pin]
    dict lappend slow_nets [get_full_name $net] $pin
    dict set slow_net_objects [get_full_name $net] $net
  }
}
# The gates are strengthened first and the parasitics estimated again before any buffer goes in, because the
# resizer's insert_buffer stops (EST-0104) on parasitics that a change of master has left stale.
set split 0
set strengthened 0
set to_split [dict create]
dict for {name pins} $slow_nets {
  set net [dict get $slow_net_objects $name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set driver_inst [sta::sta_to_db_inst [$driver instance]]
  set master [[$driver_inst getMaster] getName]
  if {[string match ICGx1_* $master] || [string match ICGx2_* $master]} {
    $driver_inst swapMaster [$db findMaster [string map {ICGx1_ ICGx3_ ICGx2_ ICGx3_} $master]]
    incr strengthened
    continue
  }
  dict set to_split $name $pins
}
estimate_parasitics -placement
dict for {name pins} $to_split {
  foreach cluster [pin_clusters $pins] {
    split_clock_net [dict get $slow_net_objects $name] $cluster
    incr split
  }
}
puts "Slow register clocks: $split clusters split off their leaf nets, $strengthened clock gates strengthened"

# Tune the SRAM clocks last
# Delay buffers first go in front of a channel's feed while all four of its SRAMs lead by more than 15 ps beyond the
# 65 ps, and then in front of each tap that leads by more than 10 ps beyond it. One delay buffer takes 10 to 13 ps at
# the fast corner: at a bound of 10 ps on the feeds the lower SRAMs ended 62.1 to 63.9 ps ahead. The taps' bound was
# 15 ps too until the unit gates' second attempt, whose SRAMs led by 70 to 79 ps at the fast corner and by 176 to 188 ps
# at the slow one, where the feeds' long wires scale less than the registers' tree; write data into banks 6 and 7
# then missed setup by up to 19.3 ps after detailed routing. The port registers' gates and the ungated registers
# move onto the branch before, so the mean is measured again first.
estimate_parasitics -placement
set flop_early [mean_arrival $compute_pins arrival_min_rise]
set flop_late [mean_arrival $compute_pins arrival_max_rise]
for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  set delayed 0
  foreach feed [lsort -unique [dict values $feeds]] {
    set least 1e9
    foreach entry $taps {
      lassign $entry sram tap pin_x pin_y tap_feed
      if {$tap_feed eq $feed} {
        set least [expr {min($least, [sram_lead $sram])}]
      }
    }
    if {$least > $sram_lead + 15.0} {
      delay_clock_input [$feed findITerm A]
      incr delayed
    }
  }
  puts "Round $round: delayed $delayed SRAM clock feeds"
  if {!$delayed} {
    break
  }
}
for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  set delayed 0
  foreach entry $taps {
    lassign $entry sram tap
    if {[sram_lead $sram] > $sram_lead + 10.0} {
      delay_clock_input [$tap findITerm A]
      incr delayed
    }
  }
  puts "Round $round: delayed $delayed SRAM clocks"
  if {!$delayed} {
    break
  }
}

# Remove tree buffers that the moves left without loads
puts "Removed [remove_unloaded_clock_buffers] tree buffers left without loads"

# Count the delay buffers of each subtree
# The builder's delay buffers balance the group gates within a subtree, and the latency buffers stand at its top.
set buffer_counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![is_tree_buffer $inst] && ![string match clock_delay* [$inst getName]]} continue
  set net [[$inst findITerm A] getNet]
  set top root
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    if {[dict exists $tops [$driver getName]]} {
      set top [$driver getName]
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set net [$input getNet]
  }
  set kind tree
  regexp {^(delaybuf|clock_latency|clock_delay|clock_split|sram_clock_tap|sram_clock_feed)} [$inst getName] -> kind
  dict incr buffer_counts "$top $kind"
}
dict for {key count} [lsort -stride 2 $buffer_counts] {
  puts [format "Clock buffers %-55s %5d" $key $count]
}
set root_loads [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
lassign [$root getLocation] root_x root_y
set farthest 0.0
foreach iterm $root_loads {
  lassign [[$iterm getInst] getLocation] x y
  set farthest [expr {max($farthest, (abs($x - $root_x) + abs($y - $root_y)) / double($dbu))}]
}
puts [format "Root net: %d loads, the farthest %.1f um from the root" [llength $root_loads] $farthest]
dict for {name pins} $gates {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_min_rise]}]
  }
  puts [format "Pin register gate %-40s %4d registers, %6.1f ps ahead of the mean at the fast corner" $name \
    [llength $pins] [expr {$flop_early - $total / [llength $pins]}]]
}

detailed_placement
estimate_parasitics -placement
report_subtrees

# Measure the SRAMs' lead on the registers
foreach entry $taps {
  lassign $entry sram tap
  set pin [get_pins [$sram getName]/clk]
  puts [format "SRAM clock offset %-55s %6.1f ps ahead at the fast corner, %6.1f ps at the slow corner, from %s" \
    [$sram getName] [expr {$flop_early - [get_property $pin arrival_min_rise]}] \
    [expr {$flop_late - [get_property $pin arrival_max_rise]}] [[[$tap findITerm A] getNet] getName]]
}
report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

write_db $::env(BUILD)/4_1_tree.odb
