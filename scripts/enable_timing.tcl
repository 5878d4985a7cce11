# Unit gate enable timing at the tree stage
# Reports the worst setup (slow corner) and hold (fast corner) slack at the unit gates' ENA pins and at the enable
# registers' D pins, and the worst setup slack at the seed list's D pins, on a tree-stage database with parasitics
# estimated from placement. It is a report, not a check: sign-off times the same pins on the final database.
# Usage: ODB=build/flow/4_1_cts.odb PROJECT_DIR=$PWD PLATFORM_DIR=... openroad -exit -no_init scripts/enable_timing.tcl

read_db $::env(ODB)
source $::env(PROJECT_DIR)/flow/setup.tcl
source $::env(PROJECT_DIR)/flow/setup_slvt.tcl
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/tau_slice_func.sdc
source $::env(PROJECT_DIR)/flow/scan_ports.tcl
estimate_parasitics -placement

proc worst {pins property} {
  set worst ""
  set where ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set where [get_full_name $pin]
    }
  }
  if {$worst eq ""} {
    error "no timed pin among [llength $pins]"
  }
  return [list $worst $where]
}

set gates [get_cells -filter "ref_name =~ ICG*" u_unit_gate*]
set registers [get_cells u_crossing_control.*unit_enable*]
if {[llength $gates] != 8 || [llength $registers] != 8} {
  error "expected eight unit gates and eight enable registers, found [llength $gates] and [llength $registers]"
}
set groups [list \
  "unit gate ENA" [get_pins -of_objects $gates -filter "lib_pin_name == ENA"] {slack_max slack_min} \
  "enable register D" [get_pins -of_objects $registers -filter "lib_pin_name == D"] {slack_max slack_min} \
  "seed list D" [get_pins -of_objects [get_cells u_seed_list.*] -filter "lib_pin_name == D"] {slack_max}]
foreach {label pins properties} $groups {
  foreach property $properties {
    lassign [worst $pins $property] slack where
    puts [format "%-18s %3d pins, %-5s worst %7.1f ps at %s" $label [llength $pins] \
      [expr {$property eq "slack_max" ? "setup" : "hold"}] $slack $where]
  }
}
