# Tau slice SLVT cells

# Load the SLVT cells, barred from every repair
# The platform's database holds RVT and LVT alone, and only the second swap pass may place SLVT cells (flow/eco_swap.tcl),
# so every session that reads a database from that pass on loads their layout and timing too. At SS an SLVT cell leaks
# about six times its LVT flavour.
if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] eq "NULL"} {
  read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
foreach {corner process} {slow SS fast FF} {
  read_liberty -corner $corner $library_dir/asap7sc7p5t_AO_SLVT_${process}_nldm_211120.lib.gz
  read_liberty -corner $corner $library_dir/asap7sc7p5t_INVBUF_SLVT_${process}_nldm_220122.lib.gz
  read_liberty -corner $corner $library_dir/asap7sc7p5t_OA_SLVT_${process}_nldm_211120.lib.gz
  read_liberty -corner $corner $library_dir/asap7sc7p5t_SIMPLE_SLVT_${process}_nldm_211120.lib.gz
  read_liberty -corner $corner $library_dir/asap7sc7p5t_SEQ_SLVT_${process}_nldm_220123.lib
}
set_dont_use {*_ASAP7_75t_SL}
