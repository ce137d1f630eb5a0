include = ["signoff/lyrebird_ceq.limits.toml", "constraints/lyrebird_ceq_ports.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/lyrebird_ceq/synth/1_2_yosys.v"
odb = "build/lyrebird_ceq/final/final.odb"
gds = "build/lyrebird_ceq/final/final.gds"

# Power at the peak, all four carriers training and filtering
[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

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

[[inserted]]
hold = { "u_carrier*/scan_in*" = 0 }
stage = "layout"
reason = "the RTL ties the partitions' scan inputs low, and the chains drive them once they are stitched after global placement. A partition reads them only while scan_en is 1, so the comparison holds them at the RTL's 0."

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches where a chain changes clock branch, and stepping latches that keep scan hops under 150 um, all on scan paths only"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage", "u_reset_sync.second_stage"]
stages = 2
modes = ["func", "mbist", "jtag"]
reason = "rst_n is asserted asynchronously and released through two clk flops at the top, whose output alone resets the core and the partitions' own two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture", "shift"]
reason = "test_mode bypasses the reset synchronizers in scan test, so the tester drives every clk reset straight from the port and holds it steady around the capture edge"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n resets the TAP directly, as 1149.1 allows, and TMS is held high while it rises, so no TAP register changes on the first tck edge after release"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.run_bit"]
to = ["u_mbist_controller.u_run_sync.first_stage"]
stages = 2
reason = "the MBIST run bit is a level that changes only in Update-DR, taken into clk through two flops and an edge detector, all three reset to 1 by rst_n"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_controller.status_request", "u_tap.status_ack"]
to = ["u_tap.u_request_sync.first_stage", "u_mbist_controller.u_ack_sync.first_stage"]
stages = 2
reason = "request and acknowledge of the status handshake are levels that hold until the other side answers, each through two flops of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_controller.status_hold"]
to = ["u_tap.status_copy"]
reason = "the held status word is loaded only while the request and the returned acknowledge are both low, and the TCK side copies it only once the synchronized request is high, so it has been stable for at least one tck period when it is taken"

[[crossing]]
scheme = "static"
from = ["u_carrier*.chp_rdata[16]", "u_carrier*.chp_rdata[17]", "u_carrier*.chp_rdata[18]", "u_carrier*.chp_rdata[19]"]
to = ["u_packet_handler.queue_value"]
reason = "the partition ties chp_rdata[19:16] low because no carrier register is wider than 16 bits, and its Liberty view gives a constant pin no clock arc. The lower 16 bits leave port registers on clk and are timed."

# Hand-off scan definitions and pin order, as committed for chip integration
[[rebuilt]]
committed = "handoff/lyrebird_ceq_scan.txt"
built = "build/handoff/lyrebird_ceq/lyrebird_ceq_scan.txt"

[[rebuilt]]
committed = "handoff/lyrebird_ceq_pins.txt"
built = "build/handoff/lyrebird_ceq/lyrebird_ceq_pins.txt"
