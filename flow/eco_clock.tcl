# Tau slice ECO clock steps, sourced by the ECO stage and by nothing else
# Both steps work on the timing of the session that sources them, extracted or estimated, and add buffers only; the
# ECO stage then legalizes the new cells and routes their nets again.

set eco_tree_buffer BUFx12f_ASAP7_75t_R
# The tree stage sizes the always-running branch's lightly loaded buffers down to this one
set eco_light_tree_buffer BUFx6f_ASAP7_75t_R
set eco_delay_cell BUFx2_ASAP7_75t_R
# The tree stage makes the buffers below the gates whose enables come from the pins LVT
set eco_tree_buffers [list $eco_tree_buffer $eco_light_tree_buffer BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L]

# Clock pins of the port registers, gathered by the clock gate that drives them
# A port register captures from trk_ or map_ or launches to cand_. Its gate is found through the tree buffers
# between them.
proc eco_port_gates {} {
  set block [ord::get_db_block]
  set gates [dict create]
  set port_registers [concat [get_fanout -from [get_ports {trk_* map_*}] -endpoints_only -flat] \
    [get_fanin -to [get_ports {cand_*}] -startpoints_only -flat]]
  foreach pin $port_registers {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [lsearch -exact $::eco_tree_buffers [[$driver getMaster] getName]] < 0} break
      set net [[$driver findITerm A] getNet]
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} continue
    set clock_pin "[get_full_name [$pin instance]]/CLK"
    if {[dict exists $gates [$driver getName]] && $clock_pin in [dict get $gates [$driver getName]]} continue
    dict lappend gates [$driver getName] $clock_pin
  }
  return $gates
}

# Offset in ps of each gate's registers from the mean register arrival, at the slow and the fast corner
# Arrivals are midway between early and late at each corner, over the registers of clk, as the port budgets count
# them (the sign-off SDC procedures that the constraints source).
proc eco_gate_offsets {gates} {
  lassign [::clock_arrival::measure clk] name pins means
  if {![dict size $means]} {
    error "ECO: no mean arrival of clk, the clock is not propagated"
  }
  set by_name [dict create]
  dict for {pin corners} $pins {
    dict set by_name [get_full_name $pin] $corners
  }
  set offsets [dict create]
  dict for {gate clock_pins} $gates {
    foreach corner {slow fast} {
      set total 0.0
      foreach clock_pin $clock_pins {
        if {![dict exists $by_name $clock_pin]} {
          error "ECO: port register clock pin $clock_pin has no arrival of clk"
        }
        set total [expr {$total + [dict get $by_name $clock_pin $corner]}]
      }
      set offset [expr {($total / [llength $clock_pins] - [dict get $means $corner]) * 1e12}]
      dict set offsets $gate $corner $offset
    }
  }
  return $offsets
}

# Tree buffers of the ungated tree, from the clock port through tree buffers alone, with their output's late arrival
# at the slow corner in ps and their location
proc eco_ungated_sources {} {
  set block [ord::get_db_block]
  set sources {}
  set frontier [list [$block findBTerm clk]]
  while {[llength $frontier]} {
    set driver [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [[$driver getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [lsearch -exact $::eco_tree_buffers [[$inst getMaster] getName]] >= 0} {
        lappend frontier [$inst findITerm Y]
        # An SRAM's clock tap and its channel's feed are tuned to their SRAMs alone
        if {[string match sram_clock_* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend sources [list $inst [expr {[get_property [get_pins [$inst getName]/Y] arrival_max_rise]}] $x $y]
      }
    }
  }
  return $sources
}

# Move a lagging gate's clock input to the ungated tree net that comes earliest by the lag, or near it
# Among the nets within reach that arrive at least the lag earlier than the gate's own, the latest wins, a twentieth
# of a picosecond counting against each micrometre of distance. A tree buffer or delay buffer left without loads goes.
# The reach is 25 um from the gate's clock pin, Manhattan: on the second closure run's database a gate moved to a
# tree net whose driver stood 115 um away, and its registers were clocked 97 ps later after the route than the move
# had counted, which left scan paths into them 37.7 ps short of hold.
set eco_move_reach 25.0
proc eco_move_gate_earlier {gate lag sources {least ""} {most 1e9}} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set iterm [[$block findInst $gate] findITerm CLK]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set old_net [$iterm getNet]
  set old_driver [get_pins -of_objects [get_nets [$old_net getName]] -filter "direction == output"]
  set old_arrival [get_property $old_driver arrival_max_rise]
  set wanted [expr {$old_arrival - $lag}]
  if {$least eq ""} {
    set least [expr {$lag - 5.0}]
  }
  set best ""
  set best_cost 1e9
  foreach source $sources {
    lassign $source candidate arrival x y
    set step [expr {$old_arrival - $arrival}]
    if {$step < $least || $step > $most} continue
    if {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu) > $::eco_move_reach} continue
    set cost [expr {abs($wanted - $arrival) + 0.05 * (abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    return 0
  }
  set net [[$best findITerm Y] getNet]
  if {$net eq $old_net} {
    return 0
  }
  $iterm disconnect
  $iterm connect $net
  # Take away the buffers that the move left without loads
  while {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    if {![regexp {^BUF} [[$driver getMaster] getName]]} break
    set input_net [[$driver findITerm A] getNet]
    set old_name [$old_net getName]
    delete_instance [get_cells [$driver getName]]
    delete_net [get_nets $old_name]
    set old_net $input_net
  }
  return 1
}

# Bring each port register gate within the tolerance of the mean at the slow corner
# The tree stage tunes these gates at the fast corner to within 20 ps, which at the slow corner left a map write
# register 53.1 ps from the mean, beyond the port skew bar of 49.9 ps; in the next build it left east channel gates
# 40 ps late at the fast corner. A gate that lags moves to an earlier net of the ungated tree, and a gate that leads
# gets delay buffers in front of its clock input.
# Speed up the gates that lag
# A map write gate drives its registers through the tree stage's split buffers, and on the run at 9721eaa two such
# gates in the east channel clocked their registers 61 ps after the mean at SS with no ungated net within reach early
# enough. The gate and the buffers below it go LVT, which keeps the gate's own clock pin, and so its enable's setup,
# where it was. On that run's routed database this took those gates from +61.3 to +33.0 ps at SS.
proc eco_make_lvt {cells} {
  set swapped 0
  foreach cell $cells {
    set name [[$cell getMaster] getName]
    if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} fast]} {
      set master [[ord::get_db] findMaster $fast]
      if {$master ne "NULL"} {
        $cell swapMaster $master
        incr swapped
      }
    }
  }
  sta::arrivals_invalid
  return $swapped
}

proc eco_speed_up_late_gates {gates tolerance} {
  set block [ord::get_db_block]
  set cells {}
  dict for {gate corners} [eco_gate_offsets $gates] {
    if {[dict get $corners slow] <= $tolerance} continue
    set inst [$block findInst $gate]
    lappend cells $inst
    set frontier [list [[$inst findITerm GCLK] getNet]]
    while {[llength $frontier]} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^BUF} [[$load getMaster] getName]]} {
          lappend cells $load
          lappend frontier [[$load findITerm Y] getNet]
        }
      }
    }
  }
  return [eco_make_lvt $cells]
}

# Setup slack in ps that a gate's move earlier would spend: its enable's, and the worst at its registers' data pins
proc eco_gate_room {gate clock_pins} {
  set room [get_property [get_pins $gate/ENA] slack_max]
  foreach clock_pin $clock_pins {
    set data_pin [get_pins -quiet [regsub {/CLK$} $clock_pin /D]]
    if {[llength $data_pin]} {
      set room [expr {min($room, [get_property $data_pin slack_max])}]
    }
  }
  return $room
}

# Make the gates whose enables come from the pins LVT
# The ICG's enable setup at SS is 60 ps in RVT and 46 ps in LVT, and on the run at e8b4171 the enables of the map
# write gates from map_valid and map_row read -2 to -6 ps on the detailed route, before any gate moved. The flavours
# share their layout, so no cell or wire moves.
proc eco_speed_up_pin_enable_gates {gates} {
  set block [ord::get_db_block]
  set cells {}
  dict for {gate clock_pins} $gates {
    foreach start [get_fanin -to [get_pins $gate/ENA] -startpoints_only -flat] {
      set name [get_full_name $start]
      if {[string match map_* $name] || [string match trk_* $name]} {
        lappend cells [$block findInst $gate]
        break
      }
    }
  }
  return [eco_make_lvt $cells]
}

# Setup in ps that the ECO's route can take from a map write path
# At 52e9aad a map write gate enable that the ECO's estimate left with setup to spare, so that the gate was neither
# moved nor delayed, read -20.40 ps after the route and the first swaps.
set eco_route_margin 15.0

proc eco_tune_port_gates {tolerance} {
  set block [ord::get_db_block]
  set gates [eco_port_gates]

  # Speed up the lagging gates before moving any
  # A move clocks the gate itself earlier, and so the setup of its enable, which comes from the map_ pins for the map
  # write gates, and the setup of its registers' data from the map_word pins. At e8b4171 the ECO moved 32 gates and
  # the worst map write gate enable went from -9.5 ps at the detailed route to -42.0 ps after the swaps (run record
  # Release 1.3). The LVT steps keep each gate's clock pin where it was.
  set sped [eco_speed_up_late_gates $gates $tolerance]
  puts "ECO: $sped cells of the gates that lag made LVT"
  set pin_sped [eco_speed_up_pin_enable_gates $gates]
  puts "ECO: $pin_sped gates with enables from the pins made LVT"

  # Move a gate that still lags no further than the setup slack of its enable and its registers allows, less the
  # route margin, unless the port skew bar needs it: no gate stays more than 30 ps behind the mean at either
  # corner. On the run at e8b4171 the ECO left the farthest gate 31.0 ps from the mean at SS, and sign-off read 36.1 ps
  # of port skew at SS and 43.2 ps at FF. A move at SS comes to about two thirds of it at FF.
  set moved 0
  for {set round 0} {$round < 4} {incr round} {
    set offsets [eco_gate_offsets $gates]
    set sources [eco_ungated_sources]
    set moved_now 0
    set held 0
    dict for {gate corners} $offsets {
      set lag [dict get $corners slow]
      set needed [expr {max($lag - 30.0, 1.5 * ([dict get $corners fast] - 30.0))}]
      if {$lag > $tolerance || $needed > 0.0} {
        set room [expr {[eco_gate_room $gate [dict get $gates $gate]] - $::eco_route_margin}]
        set step [expr {max($needed, min($lag, $room))}]
        if {$step > 5.0} {
          # A gate that the bar needs to move takes the nearest net that is early enough, however much earlier
          set most [expr {$needed > 0.0 ? 1e9 : $step}]
          incr moved_now [eco_move_gate_earlier $gate $step $sources [expr {max(5.0, $needed)}] $most]
        } else {
          incr held
        }
      }
    }
    puts "ECO round $round: moved $moved_now port register gates earlier, held $held by the setup of their enables or registers"
    incr moved $moved_now
    if {!$moved_now} break
  }
  # Delay the gates that lead, and those near or ahead of the mean whose enable or registers lack setup
  # The ungated nets within reach come in steps of a tree level, so a gate that the bar moves often lands far ahead of
  # the mean: at e8b4171 the map write gate that failed sign-off was clocked 70 ps earlier after the ECO, and at
  # 6ffc1c8 a gate with one register moved from 66 ps behind the mean to 13 ps ahead, with its enable at -53.7 ps. A
  # delay buffer (about 25 ps at both corners on the gates of the east channel) gives the enable and the registers back
  # part of the move, and buffers are added while the gate stays within 30 ps of the mean.
  set inserted 0
  for {set round 0} {$round < 8} {incr round} {
    set offsets [eco_gate_offsets $gates]
    set delayed 0
    dict for {gate corners} $offsets {
      set slow [dict get $corners slow]
      set fast [dict get $corners fast]
      set leads [expr {$slow < -$tolerance && $fast < 0.0}]
      set short [expr {[eco_gate_room $gate [dict get $gates $gate]] < $::eco_route_margin}]
      if {$leads || ($slow < 5.0 && $fast < 5.0 && $short)} {
        set iterm [[$block findInst $gate] findITerm CLK]
        lassign [$iterm getAvgXY] found x y
        set dbu [$block getDefUnits]
        insert_buffer -buffer_cell $::eco_delay_cell -net [get_nets [[$iterm getNet] getName]] \
          -load_pins [list [get_pins $gate/CLK]] \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name eco_clock_delay -net_name eco_clock_delay_net
        incr delayed
      }
    }
    puts "ECO round $round: delayed $delayed port register gates"
    incr inserted $delayed
    if {!$delayed} break
  }
  set offsets [eco_gate_offsets $gates]
  set worst 0.0
  dict for {gate corners} $offsets {
    set slow [dict get $corners slow]
    if {abs($slow) > abs($worst)} {
      set worst $slow
    }
    if {abs($slow) > $tolerance} {
      puts [format "ECO: port register gate %s %+.1f ps from the mean at the slow corner, %+.1f at the fast corner" \
        $gate $slow [dict get $corners fast]]
    }
  }
  puts [format "ECO: %d port register gates, %d moved, %d delay buffers, %d cells made LVT, farthest %+.1f ps from the mean at the slow corner" \
    [dict size $gates] $moved $inserted [expr {$sped + $pin_sped}] $worst]
  return $inserted
}

# Split leaf clock nets whose registers see a slow clock transition
# A register moved away from its leaf buffer by a later legalization saw 115.6 ps of clock transition at TT against
# the limit of 60 ps. Registers over the threshold at the slow corner get a tree buffer of their own beside them.
proc eco_split_slow_clocks {threshold} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set slow_nets [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
    if {[get_property $pin slew_max] > $threshold} {
      dict lappend slow_nets [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  foreach pin [all_registers -clock reg_clk -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
    if {[get_property $pin slew_max] > $threshold} {
      dict lappend slow_nets [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  dict for {name pins} $slow_nets {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] pin_x pin_y
      set x [expr {$x + $pin_x / double($dbu) / [llength $pins]}]
      set y [expr {$y + $pin_y / double($dbu) / [llength $pins]}]
    }
    puts [format "ECO: %d registers on %s over %.0f ps of clock transition" [llength $pins] $name $threshold]
    insert_buffer -buffer_cell $::eco_tree_buffer -net [get_nets $name] -load_pins $pins -location [list $x $y] \
      -buffer_name eco_clock_split -net_name eco_clock_split_net
  }
  puts "ECO: [dict size $slow_nets] leaf clock nets split"
  return [dict size $slow_nets]
}

# Put a buffer between each signal port and the logic that it meets
# A port counts as buffered when every cell on its net is a buffer (the hold buffers are BUFx2). The map pins that
# the global route stage left without hold buffers went straight to the map write registers and gate enables. Each
# new buffer stands at its port and drives every load of the port's net; the legalization then takes it to the
# nearest free site.
proc eco_buffer_ports {cell} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set buffered 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || $name in {clk reg_clk}} continue
    set logic 0
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set logic 1
      }
    }
    if {!$logic} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -location [list $x $y] \
      -buffer_name eco_port_buffer -net_name eco_port_net
    incr buffered
  }
  puts "ECO: $buffered ports buffered"
  return $buffered
}
