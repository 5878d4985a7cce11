# Tau slice global placement

read_db $::env(BUILD)/2_4_scan.odb
source $::env(PROJECT_DIR)/flow/setup.tcl
source $::env(PROJECT_DIR)/flow/routing.tcl
read_sdc $::env(PROJECT_DIR)/constraints/tau_slice_func.sdc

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
