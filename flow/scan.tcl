# Tau slice scan flops

read_db $::env(BUILD)/2_3_pdn.odb
source $::env(PROJECT_DIR)/flow/setup.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each DFFHQN for the SDFH of the same drive and Vt
# scan_replace crashes on this kit, so the swap is done here. The scan flop keeps the register's name, and its scan
# input takes the D net until the chains are stitched.
set swapped 0
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    lappend flops [list $inst $drive $vt]
  }
}
foreach flop $flops {
  lassign $flop inst drive vt
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  [$scan findITerm CLK] connect $clock
  [$scan findITerm D] connect $data
  [$scan findITerm SI] connect $data
  [$scan findITerm SE] connect $scan_enable
  if {$output ne "NULL"} {
    [$scan findITerm QN] connect $output
  }
  incr swapped
}
puts "Swapped $swapped flops for scan flops"

# Count the flops that stay
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF} $master]} {
    puts "Not swapped: [$inst getName] ($master)"
  }
}

# Open the inferred clock gates in shift
# Yosys ties their test enable low. Drive it from scan_en, as the RTL's own gates are, so that shift reaches every flop.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq "NULL" || $net eq $scan_enable} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr opened
}
puts "Connected $opened inferred clock gates to scan_en"

# Remove tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set tie_net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie_net [$iterm getNet]
    }
  }
  if {$tie_net eq "NULL" || [llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
    if {$tie_net ne "NULL"} {
      odb::dbNet_destroy $tie_net
    }
  }
}

write_db $::env(BUILD)/2_4_scan.odb
