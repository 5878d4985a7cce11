# Tau slice netlist views

read_db $::env(VIEWS_DATABASE)
set block [ord::get_db_block]

# Find the physical-only cells
# A master without signal pins and not a macro, such as a filler, a tap or a decap, is physical only. Tie cells
# drive nets and stay in both netlists.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $physical $name]} {
    dict incr physical $name
    continue
  }
  if {[$master isBlock]} continue
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
  }
  if {!$signal_pins} { dict set physical $name 1 }
}
dict for {name count} $physical {
  puts "Physical only: $name, $count instances"
}

# Write the simulation netlist without them and without supplies
write_verilog -remove_cells [dict keys $physical] $::env(VIEWS)/tau_slice.v

# Write the layout netlist with every cell and the supplies
write_verilog -include_pwr_gnd $::env(VIEWS)/tau_slice.lvs.v
