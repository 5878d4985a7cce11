# Tau slice stage setup

# Slow and fast corners, RVT and LVT, SRAM by its typical view
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
define_corners slow fast
foreach vt {RVT LVT} {
  foreach {corner process} {slow SS fast FF} {
    read_liberty -corner $corner $library_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $library_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $library_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $library_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $library_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
}
read_liberty -corner slow $library_dir/fakeram7_64x256.lib
read_liberty -corner fast $library_dir/fakeram7_64x256.lib

# Cells kept out of repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# Wire parasitics, clock nets on M5
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Give M8 and M9 the extraction rules' resistance, because the platform leaves them at zero.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
