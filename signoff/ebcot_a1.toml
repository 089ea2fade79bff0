include = "signoff/ebcot.limits.toml"
design = "design_a1.json"
# about 100,000 placed cells and 11 SRAMs, flat
patience = 3

# revision A1: the netlist synthesized from the RTL with EBCOT_REVISION_A1, and the metal-only fix on the
# integrated A0's database
[files]
synth = "build/ebcot_a1/synth/ebcot.v"
odb = "build/ebcot_a1/final/ebcot.odb"
gds = "build/ebcot_a1/final/ebcot.gds"

[[mode]]
name = "func"
sdc = ["constraints/ebcot_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ebcot_eco_shift.sdc"]

# as the integrated A0 (ECO revision), the top level's revised floorplan widens the wavelet, tier-2 and
# truncation budgets to 50% (Beverley-EBCOT design specification, ECO revision). The locked 40% entries of the
# same ports match first and bind, so these two do not: an SDC at 45% passed the check 'sdc' as well
# (runs/eco_trial.rst). The ECO's SDC sets 50%, which meets both.
[[timing.port]]
name = ["wv_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["t2_*", "tr_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# A1's four registers are spare flip-flops renamed to the synthesized names, so the clock tree's comparison by
# name sees four sinks go and four come; each keeps its master, place and clock net, which
# scripts/a1_clock_tree.tcl checks sink by sink by place
[frozen]
start = "build/ebcot_eco/final/ebcot.odb"
keep = ["base_layers", "clock_tree", "pins", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "revision A1 changes only Metal1 to Metal4 and Via1 to Via3 of the integrated A0: its cells, their places, the pins, the clock tree and the upper four layers, which carry the power grid and the longest signal wires, are A0's; the excepted names are the spare flip-flops that A1 renames to its four new registers"
except = ["spare_*_flop_*", "u_rate.g_truncated.search_truncated_reg", "u_rate.status_truncated_reg", "u_ring.status_hold[50]_reg", "u_ring.status_truncated_ring_reg"]

# the power target of the integrated A0 holds for A1
[[goal]]
figure = "power_mw"
max = 112.0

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
# (Beverley-EBCOT plan, "Coder"); with the revision's define
[[extra_bench]]
top = "ebcot_tb"
files = ["tb/ebcot_monitor_pkg.sv", "tb/ebcot_clock_monitor.sv", "tb/ebcot_column_check.sv", "tb/ebcot_tb.sv"]
timescale = "1ns/1ps"
defines = ["EBCOT_REVISION_A1"]
plusargs = ["+test=directed +gates=1", "+test=special +gates=1"]
