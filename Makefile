# TRB block

SHELL := /bin/bash
export TMPDIR := /tmp
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SIGNOFF_CONFIG := signoff/trb.toml
SIGNOFF_OUT := build/signoff

.PHONY: all ci cases bench function mutants formal early signoff

all: place

include flow/stages.mk
include flow/backend.mk
include flow/handoff.mk
include eco/eco1.mk
include eco/recovery.mk

# Regenerate the bench's cases from the reference model
cases:
	python3 model/gen_cases.py

# Bench on the RTL through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# Bench, mutants and coverage through the sign-off command
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out $(SIGNOFF_OUT)/function

# Lane FIFO clear proof, and the drop report's latency proof on ECO 1's patched RTL
formal: $(ECO1_SRC)/.patched
	mkdir -p build/formal
	cd tests/formal && sby -f --prefix ../../build/formal/lane_fifo lane_fifo.sby
	cd tests/formal && sby -f -j 2 --prefix ../../build/formal/drop_report drop_report.sby

# Constraints and taps on the placed database
early: $(FLOW_BUILD)/5_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/5_place.odb --out $(SIGNOFF_OUT)/early

# Continuous integration: function checks of release 1.0 and of ECO 1 beside the
# flow through placement
ci:
	mkdir -p build/ci
	set -o pipefail; { $(MAKE) --no-print-directory function && $(MAKE) --no-print-directory eco1-function; } \
		> build/ci/function.log 2>&1 & function_pid=$$!; \
	set -o pipefail; $(MAKE) --no-print-directory place gate check-floorplan early > build/ci/flow.log 2>&1; flow_status=$$?; \
	wait $$function_pid; function_status=$$?; \
	tail -n 25 build/ci/function.log; tail -n 40 build/ci/flow.log; \
	echo "ci: function exit $$function_status, flow exit $$flow_status"; \
	test $$function_status -eq 0 -a $$flow_status -eq 0

# Whole sign-off: release 1.0 from a clean build to GDS, ECO 1 on its layout and
# the recovery on ECO 1's, the sign-off command on all three configurations,
# the project's own checks on all three layouts and the hand-off views of the
# recovered layout
signoff:
	$(MAKE) --no-print-directory finish
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 --out $(SIGNOFF_OUT)/trb > $(SIGNOFF_OUT)/trb.log 2>&1 & signoff_pid=$$!; \
	GATE_DB=$(FLOW_BUILD)/6_final.odb $(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/gate_final.log flow/scripts/gate.tcl || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	scripts/xsim.sh --out build/xsim || status=1; \
	scripts/scan_shift.sh $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/scan_chains.json --out build/scan || status=1; \
	$(MAKE) --no-print-directory eco1 || status=1; \
	wait $$signoff_pid || status=1; \
	signoff run $(ECO1_CONFIG) -j 8 --out $(SIGNOFF_OUT)/trb_eco1 > $(SIGNOFF_OUT)/trb_eco1.log 2>&1 & eco1_pid=$$!; \
	$(MAKE) --no-print-directory eco1-own-checks || status=1; \
	$(MAKE) --no-print-directory recovery || status=1; \
	wait $$eco1_pid || status=1; \
	signoff run $(RECOVERY_CONFIG) -j 8 --out $(SIGNOFF_OUT)/trb_recovery > $(SIGNOFF_OUT)/trb_recovery.log 2>&1 & recovery_pid=$$!; \
	$(MAKE) --no-print-directory recovery-own-checks || status=1; \
	wait $$recovery_pid || status=1; \
	cat $(SIGNOFF_OUT)/trb.log; \
	cat $(SIGNOFF_OUT)/trb_eco1.log; \
	cat $(SIGNOFF_OUT)/trb_recovery.log; \
	echo "signoff: own checks and sign-off of all three configurations exit $$status"; \
	exit $$status
