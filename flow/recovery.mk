# Power and area recovery on the flow's routed layout: the released layout

RECOVERY_BUILD := $(RELEASE_BUILD)
RECOVERY_THREADS := 8
RECOVERY_SLACK_THREADS := 2
RECOVERY_START_SPEF := $(FLOW_BUILD)/reports/6_final.spef
RECOVERY_ENV := RECOVERY_BUILD=$(RECOVERY_BUILD) RECOVERY_START_DB=$(FLOW_BUILD)/6_final.odb \
	RECOVERY_START_SPEF=$(RECOVERY_START_SPEF) RECOVERY_START_CHAINS=$(FLOW_BUILD)/scan_chains.json \
	FLOW_BUILD=$(RECOVERY_BUILD)
RECOVERY_OPENROAD := $(RECOVERY_ENV) RECOVERY_THREADS=$(RECOVERY_THREADS) openroad -exit -no_init -threads $(RECOVERY_THREADS)
RECOVERY_COMMON := flow/scripts/recovery_common.tcl flow/scripts/settings.tcl flow/scripts/corners.tcl constraints/trb_func.sdc
RECOVERY_MODES := func shift
RECOVERY_CORNERS := SS TT FF
RECOVERY_SLACK_START := $(foreach mode,$(RECOVERY_MODES),$(foreach corner,$(RECOVERY_CORNERS),$(RECOVERY_BUILD)/slack_start/$(mode)_$(corner).tsv))
RECOVERY_SLACK_FINAL := $(foreach mode,$(RECOVERY_MODES),$(foreach corner,$(RECOVERY_CORNERS),$(RECOVERY_BUILD)/slack_final/$(mode)_$(corner).tsv))

.PHONY: recovery recovery-measure recovery-slack clock-report own-checks picture

recovery: $(RECOVERY_BUILD)/6_final.gds

$(eval $(call stage_stamp,recovery_slack,flow/scripts/recovery_slack.tcl $(RECOVERY_COMMON) constraints/trb_shift.sdc))
$(eval $(call stage_stamp,recovery_holds,flow/scripts/recovery_holds.tcl $(RECOVERY_COMMON)))
$(eval $(call stage_stamp,recovery_size,flow/scripts/recovery_size.tcl $(RECOVERY_COMMON)))
$(eval $(call stage_stamp,recovery_chains,flow/scripts/recovery_chains.tcl $(RECOVERY_COMMON)))
$(eval $(call stage_stamp,recovery_place,flow/scripts/recovery_place.tcl $(RECOVERY_COMMON)))
$(eval $(call stage_stamp,recovery_route,flow/scripts/recovery_route.tcl flow/scripts/recovery_route.sh $(RECOVERY_COMMON)))
$(eval $(call stage_stamp,recovery_hold,flow/scripts/recovery_hold.tcl $(RECOVERY_COMMON)))
$(eval $(call stage_stamp,recovery_finish,flow/scripts/finish.tcl $(RECOVERY_COMMON)))

# Slack of every cell in each mode at each corner, each in a session of its
# own, on the start layout and on the recovered one
define recovery_slack_rule
$(RECOVERY_BUILD)/slack_$(1)/$(2)_$(3).tsv: $(4) $(FLOW_STAMPS)/recovery_slack
	mkdir -p $$(@D) $(RECOVERY_BUILD)/logs
	RECOVERY_CORNER=$(3) RECOVERY_MODE=$(2) RECOVERY_DB=$(4) RECOVERY_SPEF=$(5) RECOVERY_TABLE=$$@ \
		$(RECOVERY_ENV) RECOVERY_THREADS=$(RECOVERY_SLACK_THREADS) openroad -exit -no_init -threads $(RECOVERY_SLACK_THREADS) \
		-log $(RECOVERY_BUILD)/logs/slack_$(1)_$(2)_$(3).log flow/scripts/recovery_slack.tcl > /dev/null || \
		{ tail -n 20 $(RECOVERY_BUILD)/logs/slack_$(1)_$(2)_$(3).log; exit 1; }
	grep '^recovery slack:' $(RECOVERY_BUILD)/logs/slack_$(1)_$(2)_$(3).log
endef
$(foreach mode,$(RECOVERY_MODES),$(foreach corner,$(RECOVERY_CORNERS),$(eval $(call recovery_slack_rule,start,$(mode),$(corner),$(FLOW_BUILD)/6_final.odb,$(RECOVERY_START_SPEF)))))
$(foreach mode,$(RECOVERY_MODES),$(foreach corner,$(RECOVERY_CORNERS),$(eval $(call recovery_slack_rule,final,$(mode),$(corner),$(RECOVERY_BUILD)/6_final.odb,$(RECOVERY_BUILD)/reports/6_final.spef))))

# Hold buffer chains of the start layout, by the paths they delay
$(RECOVERY_BUILD)/holds_start.tsv: $(FLOW_BUILD)/6_final.odb $(FLOW_STAMPS)/recovery_holds
	mkdir -p $(@D) $(RECOVERY_BUILD)/logs
	RECOVERY_DB=$< RECOVERY_TABLE=$@ $(RECOVERY_OPENROAD) -log $(RECOVERY_BUILD)/logs/holds_start.log flow/scripts/recovery_holds.tcl > /dev/null
	grep '^recovery holds:' $(RECOVERY_BUILD)/logs/holds_start.log

# Threshold voltage and size of the cells with room at every corner
# The six slack sessions run three at a time.
$(RECOVERY_BUILD)/recovery_sized.odb $(RECOVERY_BUILD)/recovery_resized.txt &: $(FLOW_BUILD)/6_final.odb \
		$(FLOW_STAMPS)/recovery_slack $(FLOW_STAMPS)/recovery_size
	$(MAKE) --no-print-directory -j 3 $(RECOVERY_SLACK_START)
	$(RECOVERY_OPENROAD) -log $(RECOVERY_BUILD)/logs/recovery_size.log flow/scripts/recovery_size.tcl > /dev/null || \
		{ tail -n 20 $(RECOVERY_BUILD)/logs/recovery_size.log; exit 1; }
	grep '^recovery size:' $(RECOVERY_BUILD)/logs/recovery_size.log

# Hold buffers off the scan paths that the slack no longer needs, and the
# chains restitched by clock branch
$(RECOVERY_BUILD)/recovery_chains.odb $(RECOVERY_BUILD)/scan_chains.json &: $(RECOVERY_BUILD)/recovery_sized.odb \
		$(RECOVERY_BUILD)/holds_start.tsv $(FLOW_BUILD)/scan_chains.json $(FLOW_STAMPS)/recovery_chains
	$(RECOVERY_OPENROAD) -log $(RECOVERY_BUILD)/logs/recovery_chains.log flow/scripts/recovery_chains.tcl > /dev/null || \
		{ tail -n 20 $(RECOVERY_BUILD)/logs/recovery_chains.log; exit 1; }
	grep '^recovery chains:' $(RECOVERY_BUILD)/logs/recovery_chains.log

# Scan hold repair, legalization with the start cells held, and global route
$(RECOVERY_BUILD)/recovery_groute.odb: $(RECOVERY_BUILD)/recovery_chains.odb $(FLOW_STAMPS)/recovery_place
	$(RECOVERY_OPENROAD) -log $(RECOVERY_BUILD)/logs/recovery_place.log flow/scripts/recovery_place.tcl > /dev/null || \
		{ tail -n 20 $(RECOVERY_BUILD)/logs/recovery_place.log; exit 1; }
	grep '^recovery place:' $(RECOVERY_BUILD)/logs/recovery_place.log

# Detailed routing of the changed nets, and the fill put back
$(RECOVERY_BUILD)/recovery_routed.odb: $(RECOVERY_BUILD)/recovery_groute.odb $(FLOW_STAMPS)/recovery_route
	RECOVERY_ROUTE_IN=recovery_groute.odb RECOVERY_ROUTE_OUT=recovery_routed.odb RECOVERY_ROUTE_FILL=recovery_fill.txt \
		RECOVERY_ROUTE_LOG=recovery_route flow/scripts/recovery_route.sh $(RECOVERY_BUILD) \
		env $(RECOVERY_ENV) openroad -exit -no_init -threads $(RECOVERY_THREADS)

# Hold repair on the extracted routed layout, and its detailed routing
$(RECOVERY_BUILD)/recovery_hold_groute.odb: $(RECOVERY_BUILD)/recovery_routed.odb $(FLOW_STAMPS)/recovery_hold
	RECOVERY_HOLD_STEP=find $(RECOVERY_OPENROAD) -log $(RECOVERY_BUILD)/logs/recovery_hold_find.log flow/scripts/recovery_hold.tcl > /dev/null || \
		{ tail -n 20 $(RECOVERY_BUILD)/logs/recovery_hold_find.log; exit 1; }
	grep '^recovery hold:' $(RECOVERY_BUILD)/logs/recovery_hold_find.log
	RECOVERY_HOLD_STEP=repair $(RECOVERY_OPENROAD) -log $(RECOVERY_BUILD)/logs/recovery_hold.log flow/scripts/recovery_hold.tcl > /dev/null || \
		{ tail -n 20 $(RECOVERY_BUILD)/logs/recovery_hold.log; exit 1; }
	grep '^recovery hold:' $(RECOVERY_BUILD)/logs/recovery_hold.log

$(RECOVERY_BUILD)/9_route.odb: $(RECOVERY_BUILD)/recovery_hold_groute.odb $(FLOW_STAMPS)/recovery_route
	RECOVERY_ROUTE_IN=recovery_hold_groute.odb RECOVERY_ROUTE_OUT=9_route.odb RECOVERY_ROUTE_FILL=recovery_hold_fill.txt \
		RECOVERY_ROUTE_LOG=recovery_hold_route flow/scripts/recovery_route.sh $(RECOVERY_BUILD) \
		env $(RECOVERY_ENV) openroad -exit -no_init -threads $(RECOVERY_THREADS)

# Fill, chain trace and final views by the flow's finishing stage
$(RECOVERY_BUILD)/6_final.odb $(RECOVERY_BUILD)/6_final.def $(RECOVERY_BUILD)/6_final.v &: $(RECOVERY_BUILD)/9_route.odb \
		$(RECOVERY_BUILD)/scan_chains.json $(FLOW_STAMPS)/recovery_finish
	$(RECOVERY_OPENROAD) -log $(RECOVERY_BUILD)/logs/10_finish.log flow/scripts/finish.tcl > /dev/null || \
		{ tail -n 20 $(RECOVERY_BUILD)/logs/10_finish.log; exit 1; }
	grep '^finish:' $(RECOVERY_BUILD)/logs/10_finish.log

# Stream the DEF as the releases were streamed
$(RECOVERY_BUILD)/6_final.gds: $(RECOVERY_BUILD)/6_final.def $(FLOW_STAMPS)/gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(BACKEND_PLATFORM)/KLayout/asap7.lyt \
		--output $(RECOVERY_BUILD)/6_final.lyt --lef-files $(BACKEND_LEFS) --reference-dir $(RECOVERY_BUILD)
	GDS_ALLOW_EMPTY='fakeregfile_128x64' klayout -zz -rd design_name=trb -rd in_def=$(RECOVERY_BUILD)/6_final.def \
		-rd in_files="$(BACKEND_CELL_GDS)" -rd seal_file= -rd out_file=$@ \
		-rd tech_file=$(RECOVERY_BUILD)/6_final.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
		> $(RECOVERY_BUILD)/logs/11_gds.log 2>&1 || { tail -n 20 $(RECOVERY_BUILD)/logs/11_gds.log; exit 1; }
	tail -n 5 $(RECOVERY_BUILD)/logs/11_gds.log

# Slack tables of the recovered layout
recovery-slack:
	$(MAKE) --no-print-directory -j 3 $(RECOVERY_SLACK_FINAL)

# Measurement of a layout's power by group, hold buffers by path class and
# the cells with room, on the workload's activity from a sign-off run:
# make recovery-measure RECOVERY_MEASURED=start (the flow's routed layout) or final
RECOVERY_MEASURED := start
RECOVERY_MEASURED_DB := $(if $(filter start,$(RECOVERY_MEASURED)),$(FLOW_BUILD)/6_final.odb,$(RECOVERY_BUILD)/6_final.odb)
RECOVERY_MEASURED_SPEF := $(if $(filter start,$(RECOVERY_MEASURED)),$(RECOVERY_START_SPEF),$(RECOVERY_BUILD)/reports/6_final.spef)
RECOVERY_MEASURED_ACTIVITY := $(SIGNOFF_OUT)/trb/activity/activity.tcl
RECOVERY_MEASURED_SLACK := $(if $(filter start,$(RECOVERY_MEASURED)),$(RECOVERY_SLACK_START),$(RECOVERY_SLACK_FINAL))
recovery-measure: $(RECOVERY_MEASURED_DB) $(RECOVERY_MEASURED_SLACK) $(FLOW_STAMPS)/recovery_holds
	mkdir -p $(RECOVERY_BUILD)/logs
	RECOVERY_DB=$(RECOVERY_MEASURED_DB) RECOVERY_SPEF=$(RECOVERY_MEASURED_SPEF) RECOVERY_ACTIVITY=$(RECOVERY_MEASURED_ACTIVITY) \
		RECOVERY_TABLE=$(RECOVERY_BUILD)/power_$(RECOVERY_MEASURED).tsv $(RECOVERY_OPENROAD) \
		-log $(RECOVERY_BUILD)/logs/power_$(RECOVERY_MEASURED).log flow/scripts/recovery_power.tcl > /dev/null || \
		{ tail -n 20 $(RECOVERY_BUILD)/logs/power_$(RECOVERY_MEASURED).log; exit 1; }
	RECOVERY_DB=$(RECOVERY_MEASURED_DB) RECOVERY_TABLE=$(RECOVERY_BUILD)/holds_$(RECOVERY_MEASURED).tsv $(RECOVERY_OPENROAD) \
		-log $(RECOVERY_BUILD)/logs/holds_$(RECOVERY_MEASURED).log flow/scripts/recovery_holds.tcl > /dev/null
	python3 flow/scripts/recovery_measure.py --build $(RECOVERY_BUILD) --measured $(RECOVERY_MEASURED)

# Clock report on the released layout at SS and FF, in both modes
clock-report: $(RECOVERY_BUILD)/6_final.odb flow/scripts/clock_report.tcl $(BACKEND_COMMON)
	status=0; for mode in func shift; do \
		FLOW_CLOCK_MODE=$$mode FLOW_CLOCK_DB=$(RECOVERY_BUILD)/6_final.odb $(RECOVERY_OPENROAD) \
			-log $(RECOVERY_BUILD)/logs/clock_report_$$mode.log flow/scripts/clock_report.tcl > /dev/null || status=1; \
		grep '^clock:' $(RECOVERY_BUILD)/logs/clock_report_$$mode.log; \
	done; exit $$status

# The project's own checks on the released layout: placement gate, clock
# report, four-state simulation of the RTL, scan shift through every
# restitched chain, and the hand-off views
own-checks: $(RECOVERY_BUILD)/6_final.gds
	status=0; \
	GATE_DB=$(RECOVERY_BUILD)/6_final.odb $(RECOVERY_OPENROAD) -log $(RECOVERY_BUILD)/logs/gate_final.log flow/scripts/gate.tcl || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	scripts/xsim.sh --out build/xsim || status=1; \
	scripts/scan_shift.sh $(RECOVERY_BUILD)/6_final.v $(RECOVERY_BUILD)/scan_chains.json --out $(RECOVERY_BUILD)/scan || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	echo "own checks: exit $$status"; \
	exit $$status

# Layout picture of the released layout for the README, cells coloured by unit
picture: $(RECOVERY_BUILD)/6_final.odb flow/scripts/layout_picture.py
	openroad -python -exit -no_init flow/scripts/layout_picture.py --units $(RECOVERY_BUILD)/6_final.odb runs/layout.png
