# Lyrebird-CEQ: model, testbench, flow and sign-off

SHELL := /bin/bash
export TMPDIR := /tmp

include flow/Makefile.inc
include scripts/own_checks.mk

SIGNOFF_CORES ?= 6

# The partition has no TAP, so its hand-off SDCs leave out the jtag mode
build/handoff/ceq_carrier/done: HANDOFF_MODES = func shift capture mbist

.PHONY: all model-test vectors bench mutants lanes3 early ci ci-function ci-flow signoff

all: flow-place

# Reference model and vectors
model-test:
	python3 -m pytest -q model/test_model.py

vectors:
	python3 model/gen_cases.py

# Testbench on the RTL, with mutants, at both levels
bench:
	signoff run signoff/lyrebird_ceq.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench_lyrebird_ceq
	signoff run signoff/ceq_carrier.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench_ceq_carrier

mutants:
	signoff run signoff/lyrebird_ceq.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_lyrebird_ceq
	signoff run signoff/ceq_carrier.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_ceq_carrier

# Partition at three lanes (review finding R-07)
lanes3:
	scripts/own_check.sh lanes3 bash tests/lanes3/run.sh

# Constraints and taps before routing, at both levels
early: $(CARRIER)/4_place.odb $(TOP)/synth/1_2_yosys.v $(CARRIER_VIEWS)
	signoff run signoff/ceq_carrier.toml --early $(CARRIER)/4_place.odb -j $(SIGNOFF_CORES) --out build/signoff/early_ceq_carrier
	signoff run signoff/lyrebird_ceq.toml --early $(TOP)/synth/1_2_yosys.v -j $(SIGNOFF_CORES) --out build/signoff/early_lyrebird_ceq

# The kit's rules that sign-off does not run, on the GDS: the antenna ratio with
# the wire inside macros and partitions and a diode counted only from the metal
# that joins it (both levels), and the TopMetal2 wide-line spacing TM2.bR (the
# top; the partition has no TopMetal2). Each check must fail on its bad input.
.PHONY: gds-rules gds-rules-bad
gds-rules: $(CARRIER)/final/final.gds $(TOP)/final/final.gds
	status=0; \
	scripts/gds_antenna.sh $(CARRIER)/final/final.gds ceq_carrier build/probe/antenna_ceq_carrier || status=1; \
	scripts/gds_antenna.sh $(TOP)/final/final.gds lyrebird_ceq build/probe/antenna_lyrebird_ceq || status=1; \
	klayout -b -r scripts/gds_tm2br.drc -rd input=$(TOP)/final/final.gds -rd topcell=lyrebird_ceq || status=1; \
	exit $$status

gds-rules-bad:
	$(PYTHON_EXE) tests/cases/tm2br_bad.py build/probe/tm2br_bad.gds
	out=$$(klayout -b -r scripts/gds_tm2br.drc -rd input=build/probe/tm2br_bad.gds -rd topcell=tm2br_bad 2>&1); \
	status=$$?; echo "$$out"; [ $$status -ne 0 ] && grep -q "TM2.bR FAIL: 1 markers in tm2br_bad" <<< "$$out"
	$(PYTHON_EXE) tests/cases/antenna_bad.py build/probe/antenna_bad.gds
	out=$$(scripts/gds_antenna.sh build/probe/antenna_bad.gds antenna_bad build/probe/antenna_bad 2>&1); \
	status=$$?; echo "$$out"; [ $$status -ne 0 ] && grep -q "Ant.b_Metal1 at .*m1_ratio 250.0" <<< "$$out"

# CI: the function checks beside the partition's flow
ci-function: model-test mutants lanes3 gds-rules-bad

ci-flow: flow-ci early

# The top's early checks read views of the placed partition, since CI does not route it
ci:
	$(MAKE) --no-print-directory -j 2 ci-function ci-flow CARRIER_VIEW_SOURCE=$(CARRIER)/4_place.odb

# Full sign-off of every level, then our own checks on the final databases.
# Every step runs, and the target fails if any of them failed.
signoff: carrier-final top-final handoff
	status=0; \
	signoff run signoff/ceq_carrier.toml -j $(SIGNOFF_CORES) --out build/signoff/ceq_carrier || status=1; \
	signoff run signoff/lyrebird_ceq.toml -j $(SIGNOFF_CORES) --out build/signoff/lyrebird_ceq || status=1; \
	$(MAKE) --no-print-directory -k own-checks OWN_CARRIER_DB=build/ceq_carrier/final/final.odb \
	    OWN_TOP_DB=build/lyrebird_ceq/final/final.odb \
	    OWN_CARRIER_CHAINS=build/handoff/ceq_carrier/ceq_carrier_scan.txt \
	    OWN_TOP_CHAINS=build/handoff/lyrebird_ceq/lyrebird_ceq_scan.txt \
	    OWN_NETLISTS="build/handoff/lyrebird_ceq/lyrebird_ceq.v build/handoff/ceq_carrier/ceq_carrier.v" || status=1; \
	$(MAKE) --no-print-directory gds-rules || status=1; \
	exit $$status
