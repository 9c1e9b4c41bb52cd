# Flinders-OTX chain partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 56000                     # twice the chain's estimate of 28,000

[limits]
ir_drop_pct = 1.5                 # half of the 3% rail budget; the top holds the other half

[routing]
top_layer = "M6"

[power]
macro_mw = { fakeregfile_128x64 = 3.0, fakeregfile_64x64 = 2.0 }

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

# Scan shift
[[timing.clock]]
name = "scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Chain outline at RTL freeze, from 54% utilization (130.464 x 137.160 um)
[[goal]]
figure = "die_area_um2"
max = 17895
