# Tau slice leakage recovery

# An LVT cell leaks about seven times its RVT flavour at SS, in every cycle of every workload. The flavours share
# outline and pins, so a swap moves no wire. The stage times on the patch stage's extraction after its route, as the
# second swap pass does, since an extraction in this session would take the patches off the wires that it writes.
set input $::env(BUILD)/5_7_eco_swap.odb
set spef $::env(BUILD)/5_6_eco_patch.spef
set output $::env(BUILD)/5_8_eco_recover.odb
read_db $input
source $::env(PROJECT_DIR)/flow/setup.tcl
source $::env(PROJECT_DIR)/flow/setup_slvt.tcl
if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(BUILD)/5_6_eco_patch.odb]} {
  # A pass-through ECO (ECO_REPAIR=0) writes no extraction; the database keeps every LVT cell
  puts "Leakage recovery: no extraction of the patched database ($spef), database passed through"
  write_db $output
  exit
}
read_spef -corner slow $spef
read_spef -corner fast $spef

# Read the constraints after the parasitics
# The port budgets count from the register nearest the mean clock arrival, chosen when the constraints are read
# (flow/eco_swap.tcl).
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/tau_slice_func.sdc
source $::env(PROJECT_DIR)/flow/scan_ports.tcl

# Margins in ps
# No swap may bring a setup path below the margin. A cell is tried only where every path through it has the margin
# and the headroom to spare at SS, which covers most RVT delays on a path. Hold is checked at FF.
set margin 10.0
set headroom 15.0

proc slack_ps {side} {
  return [expr {1e12 * [sta::worst_slack_cmd $side]}]
}
proc leakage_mw {} {
  sta::redirect_string_begin
  report_power -corner slow -digits 6
  set text [sta::redirect_string_end]
  if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s+\S+} $text -> leakage]} {
    error "leakage recovery: no total line in the power report"
  }
  return [expr {1e3 * $leakage}]
}
set setup_before [slack_ps max]
set hold_before [slack_ps min]
set slews_before [sta::max_slew_violation_count]
set leakage_before [leakage_mw]
puts [format "Leakage recovery before: setup %+.2f ps, hold %+.2f ps, %d slew misses, leakage %.5f mW at SS" \
  $setup_before $hold_before $slews_before $leakage_before]

# Collect the clock network's cells from the clock ports through buffers, inverters and clock gates
# The tree's own nets are of signal type CLOCK, but the nets that the tree stage and the ECO made with insert_buffer
# are not, and a first version that went by signal type swapped their buffers and broke hold by 21 ps.
set db [ord::get_db]
set block [ord::get_db_block]
set clock_cells [dict create]
set frontier [lmap port {clk reg_clk} {[$block findBTerm $port] getNet}]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[dict exists $clock_cells [$inst getName]]} continue
    if {[regexp {^(BUF|INV|HB)} $name] || ([string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK")} {
      dict set clock_cells [$inst getName] 1
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend frontier [$pin getNet]
        }
      }
    }
  }
}
puts "Leakage recovery: [dict size $clock_cells] cells in the clock network"

# Collect the LVT logic cells with slack to spare
# Registers, clock gates and the clock network's cells stay as they are, because a swap there moves clock arrivals
# that the tree stage balanced and the swap stage tuned.
set lvt 0
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![string match *_ASAP7_75t_L $name] || [$master isBlock] || [string match FILLER* $name]} continue
  incr lvt
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $name] || [dict exists $clock_cells [$inst getName]]} continue
  set rvt [$db findMaster [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R}]]
  if {$rvt eq "NULL" || [$rvt getWidth] != [$master getWidth] || [$rvt getHeight] != [$master getHeight]} continue
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin ne ""} {
      set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
  }
  if {$worst < $margin + $headroom} continue
  lappend candidates [list $inst $master $rvt]
}
puts "Leakage recovery: $lvt LVT cells, [llength $candidates] logic cells with $headroom ps over the margin tried"

# Swap every candidate, then take back the swaps on each path that falls below a margin
# Path slacks come in the constraints' unit, ps. A setup path below the margin or a hold path below 5 ps (or below
# the worst before, where that is lower) gets back every cell swapped on it.
set swapped [dict create]
foreach entry $candidates {
  lassign $entry inst master rvt
  $inst swapMaster $rvt
  dict set swapped [$inst getName] $entry
}
sta::arrivals_invalid
proc take_back {side limit} {
  set taken 0
  foreach path [find_timing_paths -path_delay $side -slack_max $limit -group_path_count 2000 \
      -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set inst [[get_property $point pin] instance]
      if {$inst eq "NULL" || $inst eq ""} continue
      set db_inst [sta::sta_to_db_inst $inst]
      if {$db_inst eq "NULL"} continue
      set name [$db_inst getName]
      if {[dict exists $::swapped $name]} {
        lassign [dict get $::swapped $name] db_inst master
        $db_inst swapMaster $master
        dict unset ::swapped $name
        incr taken
      }
    }
  }
  sta::arrivals_invalid
  return $taken
}
for {set round 0} {$round < 20} {incr round} {
  set taken [take_back max $margin]
  set taken_hold [take_back min [expr {min(5.0, $hold_before)}]]
  puts [format "Leakage recovery round %d: %d setup and %d hold swaps taken back, setup %+.2f ps, hold %+.2f ps" \
    $round $taken $taken_hold [slack_ps max] [slack_ps min]]
  if {!$taken && !$taken_hold} break
}

# Take back the drivers of new slew misses
for {set round 0} {$round < 10 && [sta::max_slew_violation_count] > $slews_before} {incr round} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set taken 0
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set db_inst [sta::sta_to_db_inst [$driver instance]]
      if {$db_inst eq "NULL"} continue
      set name [$db_inst getName]
      if {[dict exists $swapped $name]} {
        lassign [dict get $swapped $name] db_inst master
        $db_inst swapMaster $master
        dict unset swapped $name
        incr taken
      }
    }
  }
  sta::arrivals_invalid
  puts "Leakage recovery: $taken swaps taken back for slew"
  if {!$taken} break
}

# Check the result
set setup_after [slack_ps max]
set hold_after [slack_ps min]
set slews_after [sta::max_slew_violation_count]
set leakage_after [leakage_mw]
puts [format "Leakage recovery after: %d cells to RVT, setup %+.2f ps, hold %+.2f ps, %d slew misses, leakage %.5f mW at SS (%.5f mW saved)" \
  [dict size $swapped] $setup_after $hold_after $slews_after $leakage_after [expr {$leakage_before - $leakage_after}]]
# A swap moves the worst path a little through the input capacitance of a cell beside it, which changed the worst
# hold slack of the release 1.1 database by 0.09 ps, so the check allows half a picosecond
if {$setup_after < min($margin, $setup_before) - 0.5 || $hold_after < min(5.0, $hold_before) - 0.5 ||
    $slews_after > $slews_before} {
  error "leakage recovery: the swaps left timing worse than the margins allow"
}
set remaining [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_L $name] && ![string match FILLER* $name]} {
    dict incr remaining [regsub {_ASAP7_75t_L$} $name {}]
  }
}
puts "Leakage recovery: LVT cells left by master: [lsort -stride 2 -integer -index 1 -decreasing $remaining]"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end

write_db $output
if {![file exists $output]} {
  error "leakage recovery: $output was not written"
}
