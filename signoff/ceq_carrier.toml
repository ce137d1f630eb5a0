include = "signoff/ceq_carrier.limits.toml"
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

# Port budgets between the partition and the top, from the physical design's
# "Port budgets". Every port is registered at the partition edge, and the top
# takes 6.0 ns of the cycle for its flop and the wire across the band.
[[timing.port]]
name = "smp_*"
input_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "bist_fail*"
output_ns = [0.0, 6.0]
load_ff = 20

[[timing.port]]
name = "bist_*"
input_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "chp_*"
output_ns = [0.0, 6.0]
load_ff = 20

# Chain segments: the element before a segment may be a lockup latch that
# opens half a period late, and the segment ends in one that opens at the fall
[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 25.0]
load_ff = 20

# Clock, reset and static test controls
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20
