include = ["signoff/ceq_carrier.limits.toml", "constraints/ceq_carrier_ports.toml"]
design = "designs/ceq_carrier.json"

[files]
synth = "build/ceq_carrier/synth/1_2_yosys.v"
odb = "build/ceq_carrier/final/final.odb"
gds = "build/ceq_carrier/final/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ceq_carrier.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ceq_carrier.sdc"]
vars = { MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/ceq_carrier.sdc"]
vars = { MODE = "capture" }

[[mode]]
name = "mbist"
sdc = ["constraints/ceq_carrier.sdc"]
vars = { MODE = "mbist" }

# Memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The top's retimer memory, needed only by the bench that tests the partition where it stands
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after global placement"

