# Tau slice timing model

read_db $::env(VIEWS_DATABASE)

# Load the one corner of this session, RVT, LVT and SLVT, SRAM by its typical view
# Each corner has a session of its own, because with both loaded the fast model takes the slow clock-to-output delays.
set corner $::env(VIEWS_CORNER)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] eq "NULL"} {
  read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
foreach vt {RVT LVT SLVT} {
  read_liberty $library_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $library_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $library_dir/fakeram7_64x256.lib

# Read the extracted parasitics and the constraints, clocks propagated
# The constraints are the mode's own without set_driving_cell, because the model would count the clock port's
# driver into every arc.
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# Write the model
write_timing_model -library_name tau_slice_$::env(VIEWS_MODE)_$corner -cell_name tau_slice $::env(VIEWS_LIBERTY)
puts "Wrote $::env(VIEWS_LIBERTY)"

# Time the sample ports flat, as the model counts them
# Setup and hold are the margins that the model's checks hold, counted from the clock port, and an output's figures
# are its late and early arrivals after the clock port's edge, at the net's load.
proc port_figures {derate} {
  set figures {}
  foreach port $::env(VIEWS_SAMPLE_INPUTS) {
    set count [llength $figures]
    foreach transition {rise fall} {
      foreach {side arc} {max setup min hold} {
        set path [lindex [find_timing_paths -${transition}_from [get_ports $port] -path_delay $side] 0]
        if {$path eq "" || [$path is_unconstrained]} continue
        set start [get_property [lindex [get_property $path points] 0] arrival]
        set data [expr {1e12 * [$path data_arrival_time] - $start}]
        set clock [expr {1e12 * [$path target_clk_delay]}]
        set margin [expr {1e12 * [$path margin]}]
        set value [expr {$side eq "max" ? $data - $clock + $margin : $clock - $data + $margin}]
        set clock_name [get_name [get_property $path endpoint_clock]]
        lappend figures [list $port $arc $transition $clock_name $derate [format %.3f $value] 0]
      }
    }
    if {[llength $figures] == $count} { error "no constrained path from $port" }
  }
  foreach port $::env(VIEWS_SAMPLE_OUTPUTS) {
    set count [llength $figures]
    sta::with_output_to_variable report [list report_net -digits 4 $port]
    if {![regexp {Total capacitance: ([0-9.]+)} $report -> load]} { error "no load found for $port" }
    foreach transition {rise fall} {
      foreach {side arc} {max clock_to_output min clock_to_output_early} {
        set path [lindex [find_timing_paths -${transition}_to [get_ports $port] -path_delay $side] 0]
        if {$path eq "" || [$path is_unconstrained]} continue
        set clock_name [get_name [get_property $path startpoint_clock]]
        set value [expr {1e12 * [$path data_arrival_time]}]
        lappend figures [list $port $arc $transition $clock_name $derate [format %.3f $value] $load]
      }
    }
    if {[llength $figures] == $count} { error "no constrained path to $port" }
  }
  return $figures
}

puts "Timing the sample ports with the constraints' derates"
set figures [port_figures ocv]

# Time them again without derates
# write_timing_model ignores set_timing_derate. Its setup and hold checks equal flat timing without derates, while
# its clock-to-output arcs come out near flat timing with derates, though not from them. The checks are therefore
# compared without derates and the outputs with them.
unset_timing_derate
puts "Timing the sample ports without derates"
lappend figures {*}[port_figures none]

set table [open $::env(VIEWS_FLAT) w]
puts $table [join {port arc transition clock derate value_ps load_ff} \t]
foreach row $figures {
  puts $table [join $row \t]
}
close $table
puts "Wrote $::env(VIEWS_FLAT), [llength $figures] figures"
