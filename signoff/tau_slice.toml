# Tau slice sign-off configuration
include = "signoff/tau_slice.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tau_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tau_slice_shift.sdc"]

# Compute reset, released synchronously to clk
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.sv"]

# Scan chains exist only in the netlist
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement; the RTL carries the scan ports with scan_out tied low"

[power]
workload = "test=workload"
