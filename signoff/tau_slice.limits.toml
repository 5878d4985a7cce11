# Tau slice, one sector of the Level-1 correlator: the specification's limits
kind = "block"
kit = "asap7"

# Planned size from the requirements; the size check allows 1.5 times this
cells = 50000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
corner = "SS"
macro_mw = { fakeram7_64x256 = 2.0 }

# Compute clock, 25 cycles per bunch crossing
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.998
uncertainty_ns = [0.008, 0.030]

# Register clock, asynchronous to clk
[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Track input, west edge, from the link unpacker alongside
[[timing.port]]
name = ["trk_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

# Map input, north edge, from the calorimeter unpacker across the die
[[timing.port]]
name = ["map_*"]
modes = ["func"]
input_ns = [0.0, 0.500]

# Candidate output, east edge, to the global sorter
[[timing.port]]
name = ["cand_*"]
modes = ["func"]
output_ns = [0.0, 0.450]

# Register port, south edge, on reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sustained rate and fixed latency from the bench's workload runs
[[goal]]
figure = "bench_crossing_cycles"
max = 25

[[goal]]
figure = "bench_max_latency_cycles"
max = 48

# Outline fixed at the RTL freeze: 243.648 x 164.160 um, 53% starting utilization at 1.5:1, long side north
[[goal]]
figure = "die_area_um2"
max = 39998
