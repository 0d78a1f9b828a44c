include = "signoff/fsa.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/fsa/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/fsa/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/fsa/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/fsa/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/fsa/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
