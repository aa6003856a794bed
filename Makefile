# TRB block

SHELL := /bin/bash
export TMPDIR := /tmp
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SIGNOFF_CONFIG := signoff/trb.toml
SIGNOFF_OUT := build/signoff

# The released layout: the flow's routed layout after the power and area
# recovery stages (flow/recovery.mk)
RELEASE_BUILD := build/recovery

.PHONY: all ci cases bench function mutants formal early signoff

all: place

include flow/stages.mk
include flow/backend.mk
include flow/handoff.mk
include flow/recovery.mk

# Regenerate the bench's cases from the reference model
cases:
	python3 model/gen_cases.py

# Bench on the RTL through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# Bench, mutants and coverage through the sign-off command
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out $(SIGNOFF_OUT)/function

# Lane FIFO proofs: the clear and the lane reset, the lane reset into the ring writer on this and
# on release 1.2.1's FIFO, and the drop report's latency. Every task must end as its file expects.
FORMAL_OUT := build/formal
FORMAL_JOBS := 3
FORMAL_PROOFS := lane_fifo lane_reset drop_report

formal:
	rm -rf $(FORMAL_OUT)/release_1_2_1
	mkdir -p $(FORMAL_OUT)/release_1_2_1/rtl
	git show 851887a:rtl/trb_lane_fifo.sv > $(FORMAL_OUT)/release_1_2_1/rtl/trb_lane_fifo.sv
	git show 851887a:eco/eco1_rtl.patch | awk '/^diff /{keep = ($$0 ~ / b\/rtl\/trb_lane_fifo.sv$$/)} keep' \
		| patch -s -p1 -d $(FORMAL_OUT)/release_1_2_1
	@status=0; \
	for proof in $(FORMAL_PROOFS); do \
		echo "formal: running tests/formal/$$proof.sby"; \
		rm -rf $(FORMAL_OUT)/$${proof}_*; \
		( set -o pipefail; cd tests/formal && sby -f -j $(FORMAL_JOBS) --prefix ../../$(FORMAL_OUT)/$$proof $$proof.sby 2>&1 \
			| tee ../../$(FORMAL_OUT)/$$proof.log | grep --line-buffered ' DONE ' ) || status=1; \
	done; \
	printf '%-26s %-8s %-8s %-30s %s\n' task result expected engine seconds; \
	for proof in $(FORMAL_PROOFS); do \
		for task in $$(cd tests/formal && sby --dumptasks $$proof.sby); do \
			dir=$(FORMAL_OUT)/$${proof}_$$task; \
			expected=PASS; grep -qsx 'expect fail' $$dir/config.sby && expected=FAIL; \
			engine=$$(awk '/^\[engines\]/ {getline; print; exit}' $$dir/config.sby 2>/dev/null); \
			read result code seconds 2>/dev/null < $$dir/status || { result=MISSING; code=1; seconds=-; }; \
			test "$$code" = 0 || status=1; \
			printf '%-26s %-8s %-8s %-30s %s\n' $${proof}_$$task "$$result" $$expected "$$engine" "$$seconds"; \
		done; \
	done; \
	echo "formal: exit $$status"; \
	exit $$status

# Constraints and taps on the placed database
early: $(FLOW_BUILD)/5_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/5_place.odb --out $(SIGNOFF_OUT)/early

# Continuous integration: function checks beside the flow through placement
ci:
	mkdir -p build/ci
	set -o pipefail; $(MAKE) --no-print-directory function > build/ci/function.log 2>&1 & function_pid=$$!; \
	set -o pipefail; $(MAKE) --no-print-directory place gate check-floorplan early > build/ci/flow.log 2>&1; flow_status=$$?; \
	wait $$function_pid; function_status=$$?; \
	tail -n 25 build/ci/function.log; tail -n 40 build/ci/flow.log; \
	echo "ci: function exit $$function_status, flow exit $$flow_status"; \
	test $$function_status -eq 0 -a $$flow_status -eq 0

# Whole sign-off from a clean build: the flow to GDS, the recovery stages on
# its routed layout, the sign-off command on the released layout, and the
# project's own checks and hand-off views on it
signoff:
	$(MAKE) --no-print-directory recovery
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 --out $(SIGNOFF_OUT)/trb > $(SIGNOFF_OUT)/trb.log 2>&1 & signoff_pid=$$!; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	wait $$signoff_pid || status=1; \
	cat $(SIGNOFF_OUT)/trb.log; \
	echo "signoff: own checks and sign-off exit $$status"; \
	exit $$status
