# Tau slice scan shift mode

# Compute clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan enabled
# Hold the scan enable high, so that every scan flop shifts and every clock gate stays open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# Derate the SRAMs by 10%, because their Liberty view is typical only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Compute clock ports
set compute [at_mean_arrival clk]
set compute_inputs [get_ports {trk_* map_* rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$compute -max 3000 $compute_inputs
set_input_delay {*}$compute -min 0 $compute_inputs
set compute_outputs [get_ports {cand_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$compute -max 3000 $compute_outputs
set_output_delay {*}$compute -min 0 $compute_outputs

# Register clock ports
set register [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] reg_rst_n scan_in[8]}]
set_input_delay {*}$register -max 3000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[8]}]
set_output_delay {*}$register -max 3000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# Clock domain crossings
# Bound data from clk into reg_clk as in functional mode, because the same wires carry it.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] 998
# Drop hold on the clk to reg_clk crossing, because the two clocks have no phase relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# Bound data from reg_clk into clk as in functional mode, because the same wires carry it.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] 998
# Drop hold on the reg_clk to clk crossing, because the two clocks have no phase relation.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
