include = ["signoff/ceq_carrier.limits.toml", "constraints/ceq_carrier_ports.toml"]
design = "designs/ceq_carrier.json"

[files]
synth = "build/ceq_carrier/synth/1_2_yosys.v"
odb = "build/ceq_carrier/final/final.odb"
gds = "build/ceq_carrier/final/final.gds"

# Power at the peak, all four carriers training and filtering
[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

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

# Partition bench at the ports
[[extra_bench]]
top = "ceq_carrier_tb"
files = ["tb/ceq_carrier_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=reset", "+test=bist", "+test=traffic +end=stop", "+test=traffic +end=reset"]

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
reason = "each scan segment ends in a lockup latch on the partition's clock"

[[allow]]
what = "constant_output"
names = ["chp_rdata[16]", "chp_rdata[17]", "chp_rdata[18]", "chp_rdata[19]"]
reason = "no carrier register is wider than 16 bits, and read data is 20 bits wide on the register map"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]"]
reason = "no carrier register is wider than 16 bits, and write data is 20 bits wide on the register map"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "the partition synchronizes the core reset again at its own port"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "in capture test_mode bypasses the reset synchronizer, so the tester drives every reset pin from the port and holds it around the capture edge"

# Hand-off scan definitions and pin order, as committed for chip integration
[[rebuilt]]
committed = "handoff/ceq_carrier_scan.txt"
built = "build/handoff/ceq_carrier/ceq_carrier_scan.txt"

[[rebuilt]]
committed = "handoff/ceq_carrier_pins.txt"
built = "build/handoff/ceq_carrier/ceq_carrier_pins.txt"
