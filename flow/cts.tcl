# Tau slice clock tree

read_db $::env(BUILD)/3_2_detail_place.odb
source $::env(PROJECT_DIR)/flow/setup.tcl
read_sdc $::env(PROJECT_DIR)/constraints/tau_slice_func.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
# LVT tree buffers
# Against RVT on the same placement they took 120 ps off the mean register arrival and halved the setup misses that
# the unit clock gates' lead over their registers leaves (runs/clock_tree_lvt.rst), for about 0.07 mW of leakage.
set tree_buffer BUFx12f_ASAP7_75t_L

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

# Build both trees
# Leaf clusters of at most 30 um, because the channel registers' leaves, clustered at the default 50 um, reached them
# over long wires and broke the clock slew limit at TT (runs/first_route.rst). The tree builder takes the clock gates
# for macro sinks, which it clusters by four over up to 94 um, and which gave 212 um of wire from a leaf buffer to a
# gate: they are clustered by eight over 30 um. The builder balances the gates' subtrees with about 250 delay buffers
# on the ungated tree, which toggle every cycle. Without them (-no_insertion_delay) the registers' arrival at SS
# spread over 146 ps from the 1st to the 99th percentile against 87 ps, and the port registers' gates, late by up to
# 60 ps at the fast corner, could not be brought to the mean from the few nets of the ungated tree.
clock_tree_synthesis -buf_list $tree_buffer -root_buf $tree_buffer -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 16 -sink_clustering_max_diameter 30 -macro_clustering_size 8 \
  -macro_clustering_max_diameter 30 -apply_ndr none -dont_use_dummy_load

# Root the compute tree on the die's centre line
# The H-tree's first buffer is the root, and a chain of delay buffers beside it serves the few ungated registers.
# The die centre lies inside the SRAM block, where the middle two macros abut, so the root takes the nearest row
# below the block on the same vertical line.
set root [$block findInst clkbuf_0_clk]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set block_bottom [tcl::mathfunc::min {*}[lmap inst $srams {[$inst getBBox] yMin}]]
lassign [$root getLocation] x y
puts [format "Tree root [$root getName] placed at (%.2f, %.2f), die centre (%.2f, %.2f)" \
  [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]]
$root setLocation [expr {$centre_x - [[$root getMaster] getWidth] / 2}] [expr {$block_bottom - round(4.0 * $dbu)}]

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

# Collect the compute registers and the ungated tree
# The ungated tree runs from the root through tree buffers alone, up to the clock gates.
set ungated {}
set frontier [list [$block findBTerm clk]]
while {[llength $frontier]} {
  set driver [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [[$driver getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] getName] eq $tree_buffer} {
      lappend ungated $inst
      lappend frontier [$inst findITerm Y]
    }
  }
}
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
set flop_early [mean_arrival $compute_pins arrival_min_rise]
set flop_late [mean_arrival $compute_pins arrival_max_rise]
puts [format "Compute registers %d, mean clock arrival %.1f ps early at the fast corner, %.1f ps late at the slow corner" \
  [llength $compute_pins] $flop_early $flop_late]
puts "Ungated tree buffers [llength $ungated]"

# Join each SRAM to the tree through a buffer beside its clock pin
# Each buffer is fed from the ungated tree net that brings the SRAM about 65 ps ahead of the mean register arrival
# at the fast corner. The SRAM's 50 ps input hold is then met by the registers' own clock-to-output delay, without a
# hold buffer on each of its data pins, and the read path gets the time back. A lead of 42 to 54 ps left the address
# pins 9.7 ps short of hold at sign-off (runs/first_route.rst).
set sram_lead 65.0
set taps {}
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
  [$tap findITerm A] connect [[[lindex $ungated 0] findITerm Y] getNet]
  lappend taps [list $sram $tap $pin_x $pin_y]
}
global_connect

# Tune the SRAM clocks
# Each tap first moves to the ungated tree net that brings its SRAM at least 65 ps ahead, then delay buffers in front
# of it take off what it leads by beyond that. The ungated tree has too few nets for a move alone to hit a lead.
set sources {}
foreach candidate $ungated {
  lassign [$candidate getLocation] x y
  lappend sources [list $candidate [get_property [get_pins [$candidate getName]/Y] arrival_min_rise] $x $y]
}
set delay_cell BUFx2_ASAP7_75t_R

# Connect a clock input to the latest ungated tree net at the fast corner that is not later than the wanted arrival,
# a twentieth of a picosecond counting against each micrometre of distance, or else to the earliest one
proc move_clock_input {iterm wanted pin_x pin_y} {
  set dbu [[ord::get_db_block] getDefUnits]
  set best ""
  set best_cost 1e9
  set earliest ""
  set earliest_arrival 1e9
  foreach source $::sources {
    lassign $source candidate arrival x y
    if {$arrival < $earliest_arrival} {
      set earliest $candidate
      set earliest_arrival $arrival
    }
    if {$arrival > $wanted} continue
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set cost [expr {$wanted - $arrival + 0.05 * $distance}]
    if {$cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    puts [format "No ungated tree net reaches %s by %.1f ps, the earliest is taken" [[$iterm getInst] getName] $wanted]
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
    -net_name clock_delay
}

proc sram_lead {sram} {
  return [expr {$::flop_early - [get_property [get_pins [$sram getName]/clk] arrival_min_rise]}]
}
proc source_arrival {iterm} {
  set driver [get_pins -of_objects [get_nets [[$iterm getNet] getName]] -filter "direction == output"]
  return [get_property $driver arrival_min_rise]
}
estimate_parasitics -placement
foreach entry $taps {
  lassign $entry sram tap pin_x pin_y
  move_clock_input [$tap findITerm A] [expr {$flop_early - $sram_lead - 20.0}] $pin_x $pin_y
}
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set moved 0
  foreach entry $taps {
    lassign $entry sram tap pin_x pin_y
    set lead [sram_lead $sram]
    if {$lead < $sram_lead} {
      set input [$tap findITerm A]
      incr moved [move_clock_input $input [expr {[source_arrival $input] - ($sram_lead - $lead) - 5.0}] $pin_x $pin_y]
    }
  }
  puts "Round $round: moved $moved SRAM clocks earlier"
  if {!$moved} {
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
set port_registers [concat [get_fanout -from [get_ports {trk_* map_*}] -endpoints_only -flat] \
  [get_fanin -to [get_ports {cand_*}] -startpoints_only -flat]]
foreach pin $port_registers {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_pin [get_pins -of_objects [$pin instance] -filter "name == CLK"]
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ne $tree_buffer} break
    set net [[$driver findITerm A] getNet]
  }
  if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} continue
  set source_driver ""
  foreach iterm [[[$driver findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set source_driver [$iterm getInst]
    }
  }
  if {[lsearch -exact $ungated $source_driver] < 0} {
    puts "Pin register gate [$driver getName] hangs below another gate and stays"
    continue
  }
  if {[dict exists $gates [$driver getName]] && [lsearch -exact [dict get $gates [$driver getName]] $clock_pin] >= 0} continue
  dict lappend gates [$driver getName] $clock_pin
}
puts "Pin register gates on the ungated tree: [dict size $gates]"

# Move each gate to a net that clocks its registers at least the wanted lead ahead, then delay it into the lead
proc gate_lead {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_min_rise]}]
  }
  return [expr {$::flop_early - $total / [llength $pins]}]
}
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set moved 0
  dict for {name pins} $gates {
    set clock_input [[$block findInst $name] findITerm CLK]
    lassign [$clock_input getAvgXY] found pin_x pin_y
    set lead [gate_lead $pins]
    if {$lead < $pin_lead - $pin_tolerance} {
      incr moved [move_clock_input $clock_input [expr {[source_arrival $clock_input] + $lead - $pin_lead - 5.0}] \
        $pin_x $pin_y]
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
# The builder feeds the few ungated registers (synchronizers, the reset registers of rst_n) through a tree of their
# own behind a chain of delay buffers, which clocked them 83 ps after the mean at the slow corner, beyond the port
# skew bar for rst_n.
set register_root [$block findInst clkbuf_regs_0_clk]
if {$register_root eq "NULL"} {
  error "the tree has no root buffer clkbuf_regs_0_clk for the ungated registers"
}
set register_pins {}
set frontier [list $register_root]
while {[llength $frontier]} {
  set buffer [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} continue
    if {[[$inst getMaster] getName] eq $tree_buffer} {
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
    if {![move_clock_input $input [expr {[source_arrival $input] + $lead - $pin_lead - 5.0}] $pin_x $pin_y]} break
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
set split 0
set strengthened 0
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
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] pin_x pin_y
    set x [expr {$x + $pin_x / double($dbu) / [llength $pins]}]
    set y [expr {$y + $pin_y / double($dbu) / [llength $pins]}]
  }
  insert_buffer -buffer_cell $tree_buffer -net $net -load_pins $pins -location [list $x $y] \
    -buffer_name clock_split -net_name clock_split
  incr split
}
puts "Slow register clocks: $split leaf nets split, $strengthened clock gates strengthened"

# Remove tree buffers that the moves left without loads
set tree_names [lmap candidate $ungated {$candidate getName}]
set removed 1
set removed_total 0
while {$removed} {
  set removed 0
  foreach name $tree_names {
    set candidate [$block findInst $name]
    if {$candidate eq "NULL"} continue
    set net [[$candidate findITerm Y] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set net_name [$net getName]
      delete_instance [get_cells $name]
      delete_net [get_nets $net_name]
      incr removed
      incr removed_total
    }
  }
}
puts "Removed $removed_total tree buffers left without loads"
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
