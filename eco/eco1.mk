# ECO 1 on release 1.0's routed layout: the lane FIFO drop report

ECO1_BUILD := build/eco1
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_ORFS := $(ECO1_BUILD)/orfs
ECO1_CONFIG := signoff/trb_eco1.toml
ECO1_PATCHES := eco/eco1_rtl.patch eco/eco1_bench.patch
ECO1_THREADS := 8
ECO1_ENV := ECO_BUILD=$(ECO1_BUILD) ECO_START_DB=$(FLOW_BUILD)/6_final.odb \
	ECO_START_CHAINS=$(FLOW_BUILD)/scan_chains.json FLOW_BUILD=$(ECO1_BUILD)
ECO1_OPENROAD := $(ECO1_ENV) openroad -exit -no_init -threads $(ECO1_THREADS)
ECO1_COMMON := eco/scripts/eco1_common.tcl flow/scripts/settings.tcl flow/scripts/corners.tcl constraints/trb_func.sdc

ECO1_ORFS_MAKE := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(ECO1_ORFS)) \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'
ECO1_ORFS_RESULTS := $(ECO1_ORFS)/results/asap7/trb/base

.PHONY: eco1 eco1-src eco1-bench eco1-function eco1-clock-report eco1-own-checks

eco1: $(ECO1_BUILD)/6_final.gds
eco1-src: $(ECO1_SRC)/.patched

$(eval $(call stage_stamp,eco1_src,$(ECO1_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py))))
$(eval $(call stage_stamp,eco1_synth,eco/eco1_rtl.patch $(sort $(wildcard rtl/*.sv)) flow/config.mk constraints/trb_func.sdc,$(FLOW_DONT_USE)))
$(eval $(call stage_stamp,eco1_logic,eco/scripts/eco1_logic.tcl flow/scripts/settings.tcl))
$(eval $(call stage_stamp,eco1_patch,eco/scripts/eco1_patch.tcl $(ECO1_COMMON)))
$(eval $(call stage_stamp,eco1_place,eco/scripts/eco1_place.tcl $(ECO1_COMMON)))
$(eval $(call stage_stamp,eco1_route,eco/scripts/eco1_route.tcl eco/scripts/eco1_route.sh $(ECO1_COMMON)))
$(eval $(call stage_stamp,eco1_finish,flow/scripts/finish.tcl $(ECO1_COMMON)))

# Copy the release RTL, bench and model and apply the patch
$(ECO1_SRC)/.patched: $(FLOW_STAMPS)/eco1_src
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; done
	touch $@

# Synthesize the patched RTL as release 1.0 was synthesized. The stamp holds
# the RTL and its patch, so a change to the bench alone does not synthesize again.
$(ECO1_BUILD)/1_synth.v: $(FLOW_STAMPS)/eco1_synth | $(ECO1_SRC)/.patched
	mkdir -p $(ECO1_BUILD)/logs
	$(ECO1_ORFS_MAKE) VERILOG_FILES="$$(ls $(abspath $(ECO1_SRC))/rtl/*.sv | sort | tr '\n' ' ')" clean_synth
	TMPDIR=/tmp $(ECO1_ORFS_MAKE) VERILOG_FILES="$$(ls $(abspath $(ECO1_SRC))/rtl/*.sv | sort | tr '\n' ' ')" synth
	cp $(ECO1_ORFS_RESULTS)/1_2_yosys.v $@

# Link the new netlist on its own
$(ECO1_BUILD)/eco1_logic.odb: $(ECO1_BUILD)/1_synth.v $(FLOW_STAMPS)/eco1_logic
	$(ECO1_OPENROAD) -log $(ECO1_BUILD)/logs/eco1_logic.log eco/scripts/eco1_logic.tcl

# Copy the changed registers' cones into release 1.0's layout
$(ECO1_BUILD)/eco1_patched.odb $(ECO1_BUILD)/scan_chains.json &: $(ECO1_BUILD)/eco1_logic.odb \
		$(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/scan_chains.json $(FLOW_STAMPS)/eco1_patch
	$(ECO1_OPENROAD) -log $(ECO1_BUILD)/logs/eco1_patch.log eco/scripts/eco1_patch.tcl

# Legalize the new cells with the start cells held, and route them globally
$(ECO1_BUILD)/eco1_groute.odb: $(ECO1_BUILD)/eco1_patched.odb $(FLOW_STAMPS)/eco1_place
	$(ECO1_OPENROAD) -log $(ECO1_BUILD)/logs/eco1_place.log eco/scripts/eco1_place.tcl

# Route the changed nets in detail and put the fill back
$(ECO1_BUILD)/9_route.odb: $(ECO1_BUILD)/eco1_groute.odb $(FLOW_STAMPS)/eco1_route
	eco/scripts/eco1_route.sh $(ECO1_BUILD) env $(ECO1_ENV) openroad -exit -no_init -threads $(ECO1_THREADS)

# Fill the gaps, trace the chains and write the final views with the flow's
# own finishing stage
$(ECO1_BUILD)/6_final.odb $(ECO1_BUILD)/6_final.def $(ECO1_BUILD)/6_final.v &: $(ECO1_BUILD)/9_route.odb \
		$(ECO1_BUILD)/scan_chains.json $(FLOW_STAMPS)/eco1_finish
	$(ECO1_OPENROAD) -log $(ECO1_BUILD)/logs/10_finish.log flow/scripts/finish.tcl

# Stream the DEF as release 1.0 was streamed
$(ECO1_BUILD)/6_final.gds: $(ECO1_BUILD)/6_final.def $(FLOW_STAMPS)/gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(BACKEND_PLATFORM)/KLayout/asap7.lyt \
		--output $(ECO1_BUILD)/6_final.lyt --lef-files $(BACKEND_LEFS) --reference-dir $(ECO1_BUILD)
	GDS_ALLOW_EMPTY='fakeregfile_128x64' klayout -zz -rd design_name=trb -rd in_def=$(ECO1_BUILD)/6_final.def \
		-rd in_files="$(BACKEND_CELL_GDS)" -rd seal_file= -rd out_file=$@ \
		-rd tech_file=$(ECO1_BUILD)/6_final.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
		> $(ECO1_BUILD)/logs/11_gds.log 2>&1 || { tail -n 20 $(ECO1_BUILD)/logs/11_gds.log; exit 1; }
	tail -n 5 $(ECO1_BUILD)/logs/11_gds.log

# Bench on the patched RTL through the sign-off command
eco1-bench: $(ECO1_SRC)/.patched
	signoff run $(ECO1_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/eco1_bench

# Bench, mutants and coverage on the patched RTL
eco1-function: $(ECO1_SRC)/.patched
	signoff run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out $(SIGNOFF_OUT)/eco1_function

# Clock report on the ECO layout at SS and FF
eco1-clock-report: $(ECO1_BUILD)/6_final.odb flow/scripts/clock_report.tcl $(BACKEND_COMMON)
	status=0; for mode in func shift; do \
		FLOW_CLOCK_MODE=$$mode FLOW_CLOCK_DB=$(ECO1_BUILD)/6_final.odb $(ECO1_OPENROAD) \
			-log $(ECO1_BUILD)/logs/clock_report_$$mode.log flow/scripts/clock_report.tcl > /dev/null || status=1; \
		grep '^clock:' $(ECO1_BUILD)/logs/clock_report_$$mode.log; \
	done; exit $$status

# The project's own checks on the ECO layout: placement gate, clock report,
# four-state simulation of the patched RTL and scan shift through every chain
eco1-own-checks: $(ECO1_BUILD)/6_final.gds
	status=0; \
	GATE_DB=$(ECO1_BUILD)/6_final.odb $(ECO1_OPENROAD) -log $(ECO1_BUILD)/logs/gate_final.log flow/scripts/gate.tcl || status=1; \
	$(MAKE) --no-print-directory eco1-clock-report || status=1; \
	scripts/xsim.sh --rtl $(ECO1_SRC)/rtl --out $(ECO1_BUILD)/xsim || status=1; \
	scripts/scan_shift.sh $(ECO1_BUILD)/6_final.v $(ECO1_BUILD)/scan_chains.json --out $(ECO1_BUILD)/scan || status=1; \
	echo "eco1: own checks exit $$status"; \
	exit $$status

# Hand-off views of the ECO layout, which release 1.1 handed off
.PHONY: eco1-handoff
eco1-handoff: $(ECO1_BUILD)/6_final.gds
	$(MAKE) --no-print-directory -f flow/handoff.mk FLOW_BUILD=$(ECO1_BUILD) handoff

# Layout picture of the ECO layout for the README, cells coloured by unit
.PHONY: eco1-picture
eco1-picture: $(ECO1_BUILD)/6_final.odb flow/scripts/layout_picture.py
	openroad -python -exit -no_init flow/scripts/layout_picture.py --units $(ECO1_BUILD)/6_final.odb runs/layout_eco1.png
