kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # ceiling, twice the planned 31,000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip

[timing]
max_delay_ns = 8.695               # one clk_core period

# function mode clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

# scan shift clocks
[[timing.clock]]
name = ["clk_core", "ring_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# wavelet input
[[timing.port]]
name = ["wv_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# tier-2 and truncation outputs
[[timing.port]]
name = ["t2_*", "tr_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# register ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# scan ports in function mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads
[[timing.port]]
name = ["clk_core", "ring_clk"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 15.0

# workload throughput
[[goal]]
figure = "bench_mq_decisions_per_cycle"
min = 0.8

# outline fixed at RTL freeze: 1.5:1 core filled to 52% by the scan-inserted
# synthesized netlist and the macros, die 2,626.08 um x 1,761.48 um
[[goal]]
figure = "die_area_um2"
max = 4625788
