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

# scan chains are stitched by the flow after global placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement; the RTL ties scan_out low and leaves scan_in unread"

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
