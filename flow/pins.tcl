# Tau slice pins

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]

# SRAM columns
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set merged {}
foreach span [lsort -real -index 0 [lsort -unique $spans]] {
  lassign $span left right
  if {[llength $merged] && $left <= [lindex $merged end 1] + 0.01} {
    lset merged end 1 [expr {max($right, [lindex $merged end 1])}]
  } else {
    lappend merged $span
  }
}
if {[llength $merged] != 3} {
  error "expected the SRAM block to form three columns between two channels, found [llength $merged]"
}

# Keep 1 um from each channel edge
proc north_region {span} {
  lassign $span left right
  return [format "top:%.3f-%.3f" [expr {$left + 1}] [expr {$right - 1}]]
}

# Map port over the middle column, in two halves at its ends
# Every map bit loads a write register in each of the two channels, which flank the middle column, so the bus
# enters there and turns both ways over the two middle SRAMs. Each bit's first buffer stands at the top of one
# channel. With one region over the whole column, the pins stood together at its east end, and their nets turned
# east at the top of bank 2: the global router found those edges over capacity before its overflow iterations, which
# then sent some nets around the SRAM block (from the pin at y = 164 um down to y = 68 um and back, on the unit gates'
# second attempt). Half the bus now enters at each end of the column, 20 um wide, and turns into the nearer channel.
# The control pins (map_valid, map_row, map_bx) enter between the two halves, at the column's centre: map_valid and
# map_row[1] reach the enable cells of the map write gates in both channels within the cycle of the word, and from the
# east end the path of map_row[1] to the west channel's gates began with a 51 ps wire (run record "Unit clock gates,
# third attempt").
lassign [lindex $merged 1] middle_left middle_right
set words [lsort -dictionary [lmap port [get_ports {map_word[*]}] {get_full_name $port}]]
set west_map [lrange $words 0 127]
set east_map [lrange $words 128 end]
set control_map [lmap port [get_ports {map_valid map_row[*] map_bx[*]}] {get_full_name $port}]
if {[llength $words] + [llength $control_map] != [llength [get_ports {map_*}]]} {
  error "the map pins are not all map_word, map_valid, map_row and map_bx"
}
set middle_centre [expr {($middle_left + $middle_right) / 2}]
set_io_pin_constraint -pin_names [get_ports $west_map] -region [north_region [list $middle_left [expr {$middle_left + 21}]]]
set_io_pin_constraint -pin_names [get_ports $east_map] -region [north_region [list [expr {$middle_right - 21}] $middle_right]]
set_io_pin_constraint -pin_names [get_ports $control_map] \
  -region [north_region [list [expr {$middle_centre - 9}] [expr {$middle_centre + 9}]]]

# Track input west, candidates east
set_io_pin_constraint -pin_names [get_ports {trk_*}] -region left:*
set_io_pin_constraint -pin_names [get_ports {cand_*}] -region right:*

# Register port, scan, clocks and resets south centre
set centre [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [get_ports {reg_* scan_* clk rst_n}] \
  -region [format "bottom:%.3f-%.3f" [expr {$centre - 40}] [expr {$centre + 40}]]

place_pins -hor_layers M4 -ver_layers M5
