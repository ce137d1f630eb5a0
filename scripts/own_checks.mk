# The project's own sign-off scripts, each held to signoff/pending by scripts/own_check.sh.
# A script with several targets prints a verdict for each key, and its rule below lists every key.
# The first five default to today's synthesized netlists and placed databases, and make
# signoff points them at the routed ones, for example OWN_TOP_DB=build/lyrebird_ceq/final/final.odb.
# Flat timing, clocks and the summed IR drop read the final databases and sign-off's reports,
# and the shift with SDF reads the final databases and the hand-off scan tables.

OWN_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/carrier/*.sv)) $(sort $(wildcard rtl/top/*.sv))
OWN_NETLISTS ?= build/lyrebird_ceq/synth/1_2_yosys.v build/ceq_carrier/synth/1_2_yosys.v
OWN_CARRIER_DB ?= build/ceq_carrier/4_place.odb
OWN_TOP_DB ?= build/lyrebird_ceq/4_place.odb
OWN_CARRIER_CHAINS ?= build/ceq_carrier/reports/scan_chains.txt
OWN_TOP_CHAINS ?= build/lyrebird_ceq/reports/scan_chains.txt
OWN_MBIST_INPUTS ?= $(OWN_NETLISTS)
OWN_TOP_FINAL ?= build/lyrebird_ceq/final/final.odb
OWN_TOP_SPEF ?= build/lyrebird_ceq/final/final.spef
OWN_CARRIER_FINAL ?= build/ceq_carrier/final/final.odb
OWN_CARRIER_SPEF ?= build/ceq_carrier/final/final.spef
OWN_TOP_SIGNOFF ?= build/signoff/lyrebird_ceq
OWN_CARRIER_SIGNOFF ?= build/signoff/ceq_carrier
OWN_JOBS ?= 3
OWN_CARRIER_SCAN ?= build/handoff/ceq_carrier/ceq_carrier_scan.txt
OWN_TOP_SCAN ?= build/handoff/lyrebird_ceq/lyrebird_ceq_scan.txt

.PHONY: own-checks own-xcheck own-shift own-holdbuf own-chains own-mbist own-flat-timing own-clock own-ir \
    own-sdf-shift

own-checks: own-xcheck own-shift own-holdbuf own-chains own-mbist own-flat-timing own-clock own-ir own-sdf-shift

# Reset X-check on the RTL, then on the netlists
own-xcheck:
	scripts/own_check.sh xcheck sh -c 'status=0; \
	    python3 scripts/own_xcheck.py --work build/own/xcheck_rtl $(OWN_RTL) || status=1; \
	    python3 scripts/own_xcheck.py --work build/own/xcheck_netlist $(OWN_NETLISTS) || status=1; \
	    exit $$status'

own-shift:
	scripts/own_check.sh scan_shift python3 scripts/own_shift.py \
	    $(OWN_CARRIER_DB) $(OWN_CARRIER_CHAINS) $(OWN_TOP_DB) $(OWN_TOP_CHAINS)

# Scan shift with routed delays at both corners, against the hand-off scan tables
own-sdf-shift:
	scripts/own_check.sh sdf_shift python3 scripts/own_sdf_shift.py --jobs $(OWN_JOBS) \
	    $(OWN_CARRIER_FINAL) $(OWN_CARRIER_SPEF) $(OWN_CARRIER_SCAN) $(OWN_TOP_FINAL) $(OWN_TOP_SPEF) $(OWN_TOP_SCAN)

own-holdbuf:
	scripts/own_check.sh hold_buffers_partition,hold_buffers_top openroad -exit -no_init -python scripts/own_holdbuf.py \
	    $(OWN_CARRIER_DB) $(OWN_TOP_DB)

# Chain count, ends, balance and hops, with the partition's segments inside the top's chains
OWN_CHAIN_KEYS = scan_count_partition,scan_ends_partition,scan_first_stage_partition,scan_balance_partition,\
    scan_hops_partition,scan_count_top,scan_ends_top,scan_first_stage_top,scan_balance_top,scan_hops_top
own-chains:
	scripts/own_check.sh "$(OWN_CHAIN_KEYS)" sh -c 'status=0; \
	    openroad -exit -no_init -python scripts/own_chains.py $(OWN_CARRIER_DB) || status=1; \
	    openroad -exit -no_init -python scripts/own_chains.py $(OWN_TOP_DB) $(OWN_CARRIER_DB) || status=1; \
	    exit $$status'

own-mbist:
	scripts/own_check.sh mbist python3 scripts/own_mbist.py $(OWN_MBIST_INPUTS)

# Every mode at both corners, the top linked flat with its four partitions
own-flat-timing:
	scripts/own_check.sh flat_timing python3 scripts/own_flat_timing.py --jobs $(OWN_JOBS) \
	    $(OWN_TOP_FINAL) $(OWN_TOP_SPEF) $(OWN_CARRIER_FINAL) $(OWN_CARRIER_SPEF)

# Utilization, insertion delay and skew of the partition and of the flat top
OWN_CLOCK_KEYS = clock_skew_partition_slow,clock_skew_partition_fast,clock_ports_partition_slow,\
    clock_ports_partition_fast,clock_ports_top_slow,clock_ports_top_fast
own-clock:
	scripts/own_check.sh "$(OWN_CLOCK_KEYS)" python3 scripts/own_clock.py --jobs $(OWN_JOBS) \
	    $(OWN_TOP_FINAL) $(OWN_TOP_SPEF) $(OWN_CARRIER_FINAL) $(OWN_CARRIER_SPEF)

# Both levels' static drop added, from their sign-off runs
own-ir:
	scripts/own_check.sh ir_sum python3 scripts/own_ir.py --top-signoff $(OWN_TOP_SIGNOFF) \
	    --carrier-signoff $(OWN_CARRIER_SIGNOFF) $(OWN_TOP_FINAL) $(OWN_CARRIER_FINAL)
