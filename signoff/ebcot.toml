include = "signoff/ebcot.limits.toml"
design = "design.json"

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
