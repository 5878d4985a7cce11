# Tau slice synthesis

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Elaborate, flattened or kept by unit
if { $::env(SYNTH_HIERARCHICAL) } {
  synth -top $::env(DESIGN_NAME) -run :fine {*}$::env(SYNTH_ARGS)
} else {
  synth -top $::env(DESIGN_NAME) -flatten -run :fine {*}$::env(SYNTH_ARGS)
}
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)
chformal -remove
delete t:\$print
opt -purge

# Name each flop after the register it holds
splitnets
yosys rename -wire t:*DFF*

# Map latches
techmap -map $::env(LATCH_MAP_FILE)

# Infer clock gates
# Turn flops whose synchronous reset overrides the enable into flops with the reset under the enable, opening the
# enable on reset, because clockgate leaves the first kind ungated.
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFFE_P?_} 01 -cell {$_SDFF_P??_} 01 -cell {$_SDFFCE_P???_} 01 \
  -cell {$_DFF_P??_} 01 -cell {$_DFFE_P???_} 01
opt_merge
opt_clean
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE

# Map flops
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Map logic
abc {*}$abc_args
splitnets
opt_clean -purge

# Tie constants
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and check
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
