# Tau slice functional mode

# Compute clock
create_clock -name clk -period 998 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register clock
create_clock -name reg_clk -period 8000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan held off
# Hold the scan enable low, so that every scan flop captures its functional data and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Hold the scan inputs low, because no functional path starts at them.
set_case_analysis 0 [get_ports {scan_in[*]}]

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

# Track input, west edge
set compute [at_mean_arrival clk]
set_input_delay {*}$compute -max 400 [get_ports {trk_*}]
set_input_delay {*}$compute -min 0 [get_ports {trk_*}]

# Map input, north edge
set_input_delay {*}$compute -max 500 [get_ports {map_*}]
set_input_delay {*}$compute -min 0 [get_ports {map_*}]

# Candidate output, east edge
set_output_delay {*}$compute -max 450 [get_ports {cand_*}]
set_output_delay {*}$compute -min 0 [get_ports {cand_*}]

# Compute reset, released synchronously to clk
set_input_delay {*}$compute -max 400 [get_ports rst_n]
set_input_delay {*}$compute -min 0 [get_ports rst_n]

# Register port, south edge
set register [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] reg_rst_n}]
set_input_delay {*}$register -max 3200 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register -max 3200 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# Scan outputs, on the clock of their chain
set compute_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$compute -max 0 $compute_scan_outputs
set_output_delay {*}$compute -min 0 $compute_scan_outputs
set_output_delay {*}$register -max 0 [get_ports {scan_out[8]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[8]}]
# Leave scan_out unobserved in this mode, because it carries only the chains' last flops, which matter in shift alone.
set_false_path -to [get_ports {scan_out[*]}]

# Clock domain crossings
# Bound the request and status words from clk into reg_clk to one compute period. The status words change only at the edge at which the request rises and hold until its acknowledge is seen, whichever domain is reset, and the register side loads them only after the request has passed its two-flop synchronizer, so they have settled by then.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] 998
# Drop hold on the clk to reg_clk crossing, because the two clocks have no phase relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# Bound the acknowledge and the settings snapshot from reg_clk into clk to one compute period. The compute side reads the snapshot only after the acknowledge has passed its two-flop synchronizer.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] 998
# Drop hold on the reg_clk to clk crossing, because the two clocks have no phase relation and the snapshot is held while it is read.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
