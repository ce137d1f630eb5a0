include = ["signoff/lyrebird_ceq.limits.toml", "constraints/lyrebird_ceq_ports.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/lyrebird_ceq/synth/1_2_yosys.v"
odb = "build/lyrebird_ceq/final/final.odb"
gds = "build/lyrebird_ceq/final/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/lyrebird_ceq.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/lyrebird_ceq.sdc"]
vars = { MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/lyrebird_ceq.sdc"]
vars = { MODE = "capture" }

[[mode]]
name = "mbist"
sdc = ["constraints/lyrebird_ceq.sdc"]
vars = { MODE = "mbist" }

[[mode]]
name = "jtag"
sdc = ["constraints/lyrebird_ceq.sdc"]
vars = { MODE = "jtag" }

# Hardened partition, placed four times
[[macro]]
name = "ceq_carrier"
lef = "build/ceq_carrier/views/ceq_carrier.lef"
gds = "build/ceq_carrier/final/final.gds"
lib = { slow = "build/ceq_carrier/views/ceq_carrier_slow.lib", typical = "build/ceq_carrier/views/ceq_carrier_typ.lib", fast = "build/ceq_carrier/views/ceq_carrier_fast.lib" }

# Memories, the partition's among them
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after global placement"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches where a chain changes clock branch, and stepping latches that keep scan hops under 150 um, all on scan paths only"
