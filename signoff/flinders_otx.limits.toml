# Flinders-OTX top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 26000                     # twice the top's own estimate of 13,000

[limits]
ir_drop_pct = 1.5                 # half of the 3% rail budget; the chain holds the other half

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeregfile_128x64 = 3.0, fakeram7_64x256 = 4.0 }

# Clocks in functional mode
[[timing.clock]]
name = "sym"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.0273]

[[timing.clock]]
name = "half"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.0546]

[[timing.clock]]
name = "quarter"
modes = ["func"]
period_ns = 3.636
uncertainty_ns = [0.008, 0.1091]

[[timing.clock]]
name = "fabric"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# Scan shift
[[timing.clock]]
name = "scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# West: coded bits from the encoder, on quarter
[[timing.port]]
name = "cb_*"
modes = ["func"]
input_ns = [0.0, 1.64]
output_ns = [0.0, 1.64]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# West: sync from the clock controller, on sym
[[timing.port]]
name = "sync"
modes = ["func"]
input_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# North: AHB-Lite, on fabric
[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# East: converter buses, on half
[[timing.port]]
name = "tx*"
modes = ["func"]
output_ns = [0.0, 0.91]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput from the workload run, latency as the largest over all runs
[[goal]]
figure = "bench_symbol_interval"
max = 88

[[goal]]
figure = "bench_max_latency"
max = 104

# Outline at RTL freeze: 3:1, from 54% chain utilization (193.860 x 581.580 um)
[[goal]]
figure = "die_area_um2"
max = 112746
