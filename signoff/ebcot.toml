include = "signoff/ebcot.limits.toml"
design = "design.json"
# about 100,000 placed cells and 11 SRAMs, flat
patience = 3

[files]
synth = "build/ebcot/synth/ebcot.v"
odb = "build/ebcot/final/ebcot.odb"
gds = "build/ebcot/final/ebcot.gds"

[[mode]]
name = "func"
sdc = ["constraints/ebcot_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ebcot_shift.sdc"]

# release 1.1 against release 1.0: power on the workload 8% and standard-cell area 4% below 1.0's (121.7 mW,
# 1,749,666 um2), a setup margin at the slow corner for the chip's own extraction, and the mean clk_core
# arrival over the clock's sinks (clock_latency_ns) within 20 ps of 1.0's 2.333 ns, to which the wavelet
# stage and the packetizer are balanced. Release 1.2 adds up to 30,000 um2 of spare cells to the 1,680,000 um2 of the
# other standard cells; scripts/spares.tcl holds each part to its own share.
[[goal]]
figure = "power_mw"
max = 112.0

[[goal]]
figure = "cell_area_um2"
max = 1710000

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.20

[[goal]]
figure = "clock_latency_ns"
min = 2.313
max = 2.353

# scan chains are stitched by the flow after global placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement, along one nearest-neighbour path through the flip-flops; the RTL ties scan_out low and leaves scan_in unread"

# clock-domain crossings, all in the ring node (Beverley-EBCOT interface, "Crossing between the ring and the
# core"): configuration and status cross between ring_clk and clk_core by four-phase handshakes with held
# words
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.config_request_reg", "u_ring.config_acknowledge_reg", "u_ring.status_request_reg", "u_ring.status_acknowledge_reg"]
reason = "request and acknowledge of the four-phase handshakes, each into a two-stage synchroniser of the other clock (ebcot_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_ring.config_hold[*]_reg", "u_ring.status_hold[*]_reg"]
reason = "each held word is written only while its request and acknowledge are both low, stays unchanged until the acknowledge has returned, and is loaded on the other side only while the synchronised request is high and before the acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-stage synchroniser (ebcot_reset_sync)"

# sample buffers
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# flag buffers
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# hull banks
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# merge fifo
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# unreachable code
[[coverage.exclude]]
module = "ebcot_hull"
text = ["default: begin"]
reason = "prune_state only ever holds its twelve named codes, so no input leads to the default arm of its case"

[[coverage.exclude]]
module = "ebcot_hull"
text = ["difference < 17'sd1", "difference > 17'sd65534"]
reason = "dL is a 16-bit length and dD is below 2^52, so log2q(dL) is at most 4095 and log2q(dD) at most 13311; the difference plus 4096 therefore lies between 1 and 17407 and never meets either clamp"

[[coverage.exclude]]
module = "ebcot_rate"
text = ["default: begin"]
reason = "the rate search state only ever holds its thirteen named codes, so no input leads to the default arm of its case"

# the bench again, with monitors bound inside the design where the bench itself may not reach: the clock gates'
# edges (Beverley-EBCOT plan, "Clocks, resets and modes") and the right neighbour of each coded column
# (Beverley-EBCOT plan, "Coder")
[[extra_bench]]
top = "ebcot_tb"
files = ["tb/ebcot_monitor_pkg.sv", "tb/ebcot_clock_monitor.sv", "tb/ebcot_column_check.sv", "tb/ebcot_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=directed +gates=1", "+test=special +gates=1"]

# faults that the project's own tests must catch
[[fault]]
patch = "tests/faults/no_scan_bypass.patch"
fails = "bench"

[[fault]]
name = "column_bubble"
patch = "tests/faults/column_bubble.patch"
command = "tests/coder/run.sh build/coder_fault"
says = "right neighbour taken as insignificant"
