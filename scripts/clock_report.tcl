# Tau slice clock figures, one corner

set started [clock seconds]
set database $::env(CLOCK_REPORT_DATABASE)
set output $::env(CLOCK_REPORT_DIR)

proc progress {line} {
  puts $line
  flush stdout
}

# Keep the figures until the end, so that a failed run leaves no file
proc record {args} {
  lappend ::records [join $args \t]
}

# Pick the corner's libraries and the arrival that it counts
# SS counts the late arrival and FF the early one. TT counts the arrival midway between early and late, as the
# sign-off's port budgets do. The names live in a namespace, because the stage setup sets corner and process.
namespace eval clock_report {
  variable corner $::env(CLOCK_REPORT_CORNER)
  switch $corner {
    slow    { lassign {slow SS late} library_corner process side }
    typical { lassign {slow TT midway} library_corner process side }
    fast    { lassign {fast FF early} library_corner process side }
    default { error "unknown corner $corner, not one of slow, typical and fast" }
  }
}

# Load the design at this corner alone
# The stage setup reads the slow and fast corners into one session, where some arrivals and slews mix the corners.
# Its library reads are narrowed here to one corner, and the typical corner takes the slow corner's cell families
# with SS changed to TT. The SRAM has a single view, which every corner shares.
if {![file isfile $database]} { error "no database at $database" }
progress "Reading $database at the $clock_report::corner corner"
read_db $database
rename define_corners ::clock_report_define_corners
rename read_liberty ::clock_report_read_liberty
proc define_corners {args} {
  ::clock_report_define_corners $clock_report::corner
}
proc read_liberty {args} {
  if {[llength $args] != 3 || [lindex $args 0] ne "-corner"} {
    error "flow/setup.tcl reads a library without naming one corner: read_liberty $args"
  }
  lassign $args option library_corner file
  if {$library_corner ne $clock_report::library_corner} return
  if {$clock_report::process eq "TT"} { set file [string map {_SS_ _TT_} $file] }
  if {![file isfile $file]} { error "no $clock_report::process library at $file" }
  lappend clock_report::libraries [file tail $file]
  ::clock_report_read_liberty $file
}
source $::env(PROJECT_DIR)/flow/setup.tcl
source $::env(PROJECT_DIR)/flow/setup_slvt.tcl
rename define_corners {}
rename read_liberty {}
rename ::clock_report_define_corners define_corners
rename ::clock_report_read_liberty read_liberty
set corner $clock_report::corner
set side $clock_report::side
if {![info exists clock_report::libraries]} { error "flow/setup.tcl read no library for the $corner corner" }
progress "Read [llength $clock_report::libraries] libraries: [join $clock_report::libraries {, }]"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
record area $cell_area $core_area $macro_area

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
  read_spef $spef
  record parasitics extracted $spef
} else {
  progress "Estimating parasitics"
  estimate_parasitics -placement
  record parasitics estimated
}

# Constraints after the parasitics, as sign-off reads them
# The port budgets count from the register nearest the mean clock arrival, which at_mean_arrival picks while the
# constraints are read, from the arrivals it can time at that moment. Read before the extraction, as this report read
# them up to release 1.2, the clk ports counted from another register: on release 1.1's final database the clk
# budgets counted from charge_sum[36] in place of sign-off's gen_channel[0].gen_register[0].gen_tower[5].tower_word[1],
# and the setup slack at the map write gate enable _93143_/ENA read 22.8 ps here against 10.4 ps in sign-off at SS
# (run record Release 1.2).
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/tau_slice_func.sdc
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} { error "the libraries do not give times in ps" }
# The registers that the constraints count from must be those that at_mean_arrival picks on these parasitics
if {[array exists ::clock_arrival::chosen]} {
  set references [array get ::clock_arrival::chosen]
  foreach clock {clk reg_clk} {
    set read {}
    foreach {key pin} $references {
      if {[string match $clock,* $key]} {
        lappend read [get_full_name $pin]
      }
    }
    set read [lsort -unique $read]
    set now [lindex [at_mean_arrival $clock] end]
    if {[llength $read] != 1 || [lindex $read 0] ne [get_full_name $now]} {
      error "the constraints count $clock's port budgets from [join $read {, }], but on these parasitics the register nearest the mean is [get_full_name $now]: read the constraints after the parasitics"
    }
    progress "Port budgets of $clock count from [get_full_name $now]"
    record reference $clock [get_full_name $now]
  }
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

proc db_name {instance} {
  return [[sta::sta_to_db_inst $instance] getName]
}

# Read one clock's late, early or midway arrival at a pin
# Use the arrival procs of the sign-off's port budget file, which the constraints source, so that the figures match
# the mean that the port budgets count from.
proc arrival {vertex edge clock side} {
  if {$side eq "midway"} {
    set found [::clock_arrival::at_vertex $vertex $edge]
    if {![dict exists $found $clock $::corner]} { return "" }
    return [expr {1e12 * [dict get $found $clock $::corner]}]
  }
  set minmax [expr {$side eq "late" ? "max" : "min"}]
  set times {}
  dict for {key time} [::clock_arrival::edges $vertex $edge $minmax] {
    if {[lrange $key 0 1] eq [list $clock $::corner]} { lappend times $time }
  }
  if {![llength $times]} { return "" }
  return [expr {1e12 * [tcl::mathfunc::$minmax {*}$times]}]
}

# Read each register's arrival and clock slew, SRAMs apart
if {[info commands ::clock_arrival::edges] eq ""} { error "the constraints did not source the clock arrival procs" }
set macros [::clock_arrival::macros]
set registers [dict create]
foreach clock {clk reg_clk} {
  progress "Checking the tree of $clock"
  if {![[sta::find_clock $clock] is_propagated]} { error "$clock is not propagated" }
  record period $clock [expr {1e12 * [[sta::find_clock $clock] period]}]
  set pins {}
  set macro_pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[$pin instance] cell] name] in $macros} {
      lappend macro_pins $pin
    } else {
      lappend pins $pin
    }
  }
  if {![llength $pins]} { error "$clock reaches no register" }
  set off_tree [tcl::mathop::+ {*}[lmap pin $pins {from_port [sta::sta_to_db_pin $pin]}]]
  if {$off_tree == [llength $pins]} {
    error "no clock tree: every register of $clock is fed from its port directly or through clock gates only"
  }
  record tree $clock [llength $pins] $off_tree

  # Run the search first, because the path iterators read only arrivals already found.
  progress "Reading arrivals of $clock"
  sta::worst_slack_cmd max
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    set time [arrival $vertex $edge $clock $side]
    set middle [expr {$side eq "midway" ? $time : [arrival $vertex $edge $clock midway]}]
    if {$time eq "" || $middle eq ""} { error "no arrival of $clock at [get_full_name $pin] at the $corner corner" }
    set slew [expr {1e12 * max([$vertex slew rise max], [$vertex slew fall max])}]
    set name [db_name [$pin instance]]
    dict set registers $name 1
    record register $clock $name [format %.4f $time] [format %.4f $middle] [format %.4f $slew] [get_full_name $pin]
  }
  foreach pin $macro_pins {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    set time [arrival $vertex [expr {$edge eq "" ? "rise" : $edge}] $clock $side]
    if {$time eq ""} { error "no $side arrival of $clock at [get_full_name $pin] at the $corner corner" }
    record sram $clock [db_name [$pin instance]] [format %.4f $time]
  }
}

# Read each clock gate's arrival and the registers below it
# The walk down from a gate passes tree buffers and stops at registers and at other gates.
progress "Reading the clock gates"
set buffer_masters [dict create]
proc passes_clock {master} {
  if {![dict exists $::buffer_masters $master]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    dict set ::buffer_masters $master [expr {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}]
  }
  return [dict get $::buffer_masters $master]
}
set gate_count 0
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  set name [db_name $gate]
  set vertex [lindex [[get_pins -of_objects $gate -filter "name == CLK"] vertices] 0]
  set clocks [lsort -unique [lmap key [dict keys [::clock_arrival::edges $vertex rise max]] {lindex $key 0}]]
  if {[llength $clocks] != 1} { error "clock gate $name is reached by [llength $clocks] clocks" }
  set clock [lindex $clocks 0]
  set time [arrival $vertex rise $clock $side]
  if {$time eq ""} { error "no $side arrival of $clock at the clock gate $name at the $corner corner" }
  record gate $name $clock [format %.4f $time]
  incr gate_count

  # Walk down to the gate's own registers
  set nets [list [[[sta::sta_to_db_inst $gate] findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        record gate_below $name [$inst getName]
      } elseif {[passes_clock $master]} {
        foreach terminal [$inst getITerms] {
          if {[$terminal isOutputSignal]} { lappend nets [$terminal getNet] }
        }
      } elseif {[dict exists $registers [$inst getName]]} {
        record gate_register $name [$inst getName]
      }
    }
  }
}
if {!$gate_count} { error "the design holds no clock gate" }

# Port groups
# Inputs reach their capturing registers and clock gate enables, and outputs their launching registers, through
# combinational logic only.
set groups {
  trk_      {trk_*}                                      {}
  map_      {map_*}                                      {}
  cand_     {}                                           {cand_*}
  reg_      {reg_req reg_write reg_addr[*] reg_wdata[*]} {reg_ack reg_rdata[*]}
  rst_n     {rst_n}                                      {}
  reg_rst_n {reg_rst_n}                                  {}
}
set enable_pins {}
foreach {group inputs outputs} $groups {
  progress "Tracing the $group ports"
  set pins {}
  if {[llength $inputs]} { lappend pins {*}[get_fanout -from [get_ports $inputs] -endpoints_only -flat] }
  if {[llength $outputs]} { lappend pins {*}[get_fanin -to [get_ports $outputs] -startpoints_only -flat] }
  set found 0
  foreach pin $pins {
    if {[$pin is_top_level_port]} continue
    set name [db_name [$pin instance]]
    if {[dict exists $registers $name]} {
      record port_register $group $name
      incr found
    } elseif {[string match ICG* [[[$pin instance] cell] name]] && [get_property $pin lib_pin_name] eq "ENA"} {
      record gate_port $name $group
      lappend enable_pins $pin
    }
  }
  if {!$found} { error "the $group ports reach no register" }
}

# Time the enables that a port reaches, at the slow corner
# The clock gate's enable check is a gating check, which report_checks lists with the setup checks.
if {$corner eq "slow"} {
  set enable_pins [lsort -unique $enable_pins]
  if {![llength $enable_pins]} { error "no clock gate enable is reached from a port" }
  progress "Timing [llength $enable_pins] clock gate enables reached from ports"
  set options [list -path_delay max -to $enable_pins -group_path_count [llength $enable_pins] -endpoint_path_count 1]
  sta::redirect_string_begin
  report_checks {*}$options -format end
  set text [sta::redirect_string_end]
  set timed 0
  foreach line [split $text \n] {
    if {[regexp {^(\S+/ENA) .* (-?[0-9.]+) \((MET|VIOLATED)\)$} [string trimright $line] -> pin slack]} {
      record enable $pin $slack
      incr timed
    }
  }
  if {$timed != [llength $enable_pins]} {
    error "report_checks timed $timed of the [llength $enable_pins] clock gate enables reached from ports"
  }
  sta::redirect_file_begin $output/enable_paths.rpt
  report_checks {*}$options -format end
  report_checks -path_delay max -to $enable_pins -format full_clock_expanded
  sta::redirect_file_end
}

record complete
set figures [open $output/figures.tsv w]
puts $figures [join $records \n]
close $figures
progress "Wrote $output/figures.tsv in [expr {[clock seconds] - $started}] s"
