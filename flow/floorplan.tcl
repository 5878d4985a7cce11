# Tau slice floorplan

read_db $::env(BUILD)/synth/1_synth.odb
source $::env(PROJECT_DIR)/flow/setup.tcl
read_sdc $::env(PROJECT_DIR)/constraints/tau_slice_func.sdc
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Measure the synthesized area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Standard cells %.1f um2, macros %.1f um2 (%d)" $cell_area $macro_area [llength $macros]]

# Core outline, frozen with the RTL
# At the RTL freeze the standard cells took 7,573.8 um2 and the eight SRAMs 12,448.8 um2, so 53% starting utilization
# needs 37,778 um2, or 238.0 x 158.7 um at 1.5:1 with the long side north. Rounded up to whole groups of eight rows
# (2.16 um), so that the north edge and the SRAM pins fall on the M4 grid, and to multiples of 1.728 um, where the site
# and the M7 track grids meet, the core is 240.192 x 159.840 um (52.2%). The outline stays fixed from then on, so that
# a later change of area shows as utilization.
set row_group 2.16
set column_group 1.728
set core_height [expr {74 * $row_group}]
set core_width [expr {139 * $column_group}]
set margin_x $column_group
set margin_y $row_group
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um, die area %.1f um2, starting utilization %.1f%%" \
  $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}] \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Split tie cells
repair_tie_fanout -separation 5 [get_lib_pins TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout -separation 5 [get_lib_pins TIEHIx1_ASAP7_75t_R/H]

# SRAM block
# Two rows of four, flush with the north core edge and centred. In each row a west macro mirrored (MY) faces an east
# one (R0) across a 20 um channel, and the two middle macros abut back to back.
set channel 20.0
set sram_width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]
set block_width [expr {4 * $sram_width + 2 * $channel}]
set core_left $margin_x
set core_top [expr {$margin_y + $core_height}]
set block_left [expr {$core_left + 0.054 * round(($core_width - $block_width) / 2 / 0.054)}]
set columns [list \
  [list $block_left MY] \
  [list [expr {$block_left + $sram_width + $channel}] R0] \
  [list [expr {$block_left + 2 * $sram_width + $channel}] MY] \
  [list [expr {$block_left + 3 * $sram_width + 2 * $channel}] R0]]

# Place each bank by the index in its name: banks 0 to 3 west to east in the upper row, 4 to 7 in the lower
# The rows stand 1.056 um apart, because an upper SRAM's lowest read data pin sits at its bottom edge, and with the rows
# abutting its M4 wire broke the spacing to the SRAM below it (runs/first_route.rst). The gap is 22 M4 pitches: at
# 1.08 um the lower SRAMs' M4 pins fell between two tracks and the detailed router found no path to them (DRT-0255).
set row_gap 1.056
puts [format "SRAM block %.2f x %.2f um at x %.3f" $block_width [expr {2 * $sram_height + $row_gap}] $block_left]
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {gen_bank\\?\[(\d)\\?\]} $name -> bank]} {
    error "SRAM $name carries no bank index"
  }
  lassign [lindex $columns [expr {$bank % 4}]] x orientation
  set y [expr {$core_top - ($bank < 4 ? $sram_height : 2 * $sram_height + $row_gap)}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "Bank %d  %-55s %s at (%.3f, %.3f)" $bank $name $orientation $x $y]
}

# Reserve one M7 track in three for the sector links over the block
set m7 [[$block getTech] findLayer M7]
set grid [$block findTrackGrid $m7]
set tracks [$grid getGridX]
set half_width [expr {[$m7 getWidth] / 2}]
set top [expr {round($die_height * $dbu)}]
set reserved 0
foreach x [lrange $tracks 0 end] {
  if {(($x - [lindex $tracks 0]) / [$m7 getPitch]) % 3 == 0} {
    odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] 0 [expr {$x + $half_width}] $top
    incr reserved
  }
}
puts "Reserved $reserved of [llength $tracks] M7 tracks"

# Pins by edge and interface
source $::env(PROJECT_DIR)/flow/pins.tcl

write_db $::env(BUILD)/2_1_floorplan.odb
