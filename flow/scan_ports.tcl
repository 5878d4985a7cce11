# Scan ports in the flow

# Free the scan enable and the scan inputs
# The flow times one mode. With scan_en free, shift paths get hold repair beside the functional ones.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports {scan_in[*]}]

# Time the chain heads from their ports
# The shift mode's minimum input delay of 0 at the mean arrival, so that hold repair sees each chain's first flop.
set compute_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}[at_mean_arrival clk] -min 0 $compute_scan_inputs
set_input_delay {*}[at_mean_arrival clk] -max 0 $compute_scan_inputs
set_input_delay {*}[at_mean_arrival reg_clk] -min 0 [get_ports {scan_in[8]}]
set_input_delay {*}[at_mean_arrival reg_clk] -max 0 [get_ports {scan_in[8]}]

# Time the chain tails into their ports for hold
# The functional constraints leave scan_out unobserved. The unit gates' enable registers end the compute chains and
# are clocked at the root, about 300 ps ahead of the mean at SS, and sign-off's shift mode found scan_out[5] 70 ps
# short of hold at every corner (run record "Unit clock gates, third attempt"). With that false path taken off in the
# flow, hold repair buffers these links against the minimum output delay of 0 at the mean, as the shift mode has it.
unset_path_exceptions -to [get_ports {scan_out[*]}]
