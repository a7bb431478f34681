include = "signoff/vicuna_sma.limits.toml"
design = "design.json"

[files]
synth = "build/synth/vicuna_sma.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vicuna_sma_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vicuna_sma_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# scan chains and their ports are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement"

[power]
workload = "test=workload"
