include = "signoff/ebcot.limits.toml"
design = "design.json"

[files]
synth = "build/ebcot/synth/ebcot.v"
odb = "build/ebcot/final/ebcot.odb"
gds = "build/ebcot/final/ebcot.gds"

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
