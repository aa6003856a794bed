# Hand-off views for chip integration

FLOW_HOME ?= /opt/orfs/flow
RELEASE_BUILD ?= build/recovery
HANDOFF_DIR := $(RELEASE_BUILD)/handoff
HANDOFF_WORK := $(RELEASE_BUILD)/handoff_work
HANDOFF_LOGS := $(RELEASE_BUILD)/logs
HANDOFF_CORNERS := ss ff
HANDOFF_MODES := func shift
HANDOFF_THREADS := 4

HANDOFF_ENV := FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(RELEASE_BUILD) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK)
HANDOFF_OPENROAD := $(HANDOFF_ENV) openroad -exit -no_init -threads $(HANDOFF_THREADS)
HANDOFF_STA := $(HANDOFF_ENV) sta -exit -no_init -no_splash -threads $(HANDOFF_THREADS)
HANDOFF_COMMON := flow/scripts/settings.tcl flow/scripts/handoff_common.tcl

HANDOFF_LAYOUT_VIEWS := $(HANDOFF_DIR)/trb.lef $(HANDOFF_DIR)/trb.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/trb_$(corner).spef)
HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/trb_$(corner).lib)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/trb_$(mode)_$(corner).sdc))
HANDOFF_CHECKS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/trb_$(mode)_$(corner).checked))
HANDOFF_SKEW_REPORTS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/trb_lane_skew_$(corner).rpt)
HANDOFF_VIEWS := $(HANDOFF_DIR)/trb.gds $(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_MODELS) $(HANDOFF_SDCS) $(HANDOFF_SKEW_REPORTS)

# Fail unless every file named exists and holds data
handoff_require = for view in $(1); do test -s $$view || { echo "handoff: FAIL, $$view is missing or empty"; exit 1; }; done

# Run an OpenROAD script. On failure, show the end of its log and remove the targets.
handoff_run = $(1) -log $(HANDOFF_LOGS)/$(2).log $(3) > /dev/null || \
	{ tail -n 20 $(HANDOFF_LOGS)/$(2).log; rm -f $(4); echo "handoff: FAIL, $(3), see $(HANDOFF_LOGS)/$(2).log"; exit 1; }

.PHONY: handoff

handoff: $(RELEASE_BUILD)/6_final.odb $(RELEASE_BUILD)/6_final.gds $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	@$(call handoff_require,$(HANDOFF_VIEWS))
	tclsh flow/scripts/handoff_summary.tcl $(HANDOFF_DIR) $(HANDOFF_VIEWS)

# Layout
$(HANDOFF_DIR)/trb.gds: $(RELEASE_BUILD)/6_final.gds
	mkdir -p $(@D)
	cp $< $@
	@$(call handoff_require,$@)

# Abstract, netlist and parasitics
$(HANDOFF_LAYOUT_VIEWS) &: $(RELEASE_BUILD)/6_final.odb flow/scripts/handoff_views.tcl $(HANDOFF_COMMON)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK) $(HANDOFF_LOGS)
	rm -f $(HANDOFF_LAYOUT_VIEWS)
	$(call handoff_run,$(HANDOFF_OPENROAD),handoff_views,flow/scripts/handoff_views.tcl,$(HANDOFF_LAYOUT_VIEWS))
	@grep '^handoff:' $(HANDOFF_LOGS)/handoff_views.log
	@$(call handoff_require,$(HANDOFF_LAYOUT_VIEWS))

# Timing model of each corner, in a session of its own
$(HANDOFF_DIR)/trb_%.lib: $(HANDOFF_DIR)/trb_%.spef $(RELEASE_BUILD)/6_final.odb constraints/trb_func.sdc \
		flow/scripts/handoff_model.tcl $(HANDOFF_COMMON)
	rm -f $@
	$(call handoff_run,HANDOFF_CORNER=$* $(HANDOFF_OPENROAD),handoff_model_$*,flow/scripts/handoff_model.tcl,$@)
	@grep '^handoff:' $(HANDOFF_LOGS)/handoff_model_$*.log
	@$(call handoff_require,$@)

# Lane skew report of each corner, in a session of its own. A report whose
# verdict is not a pass is removed, and its table stays in the log.
$(HANDOFF_DIR)/trb_lane_skew_%.rpt: $(HANDOFF_DIR)/trb_%.spef $(RELEASE_BUILD)/6_final.odb constraints/trb_func.sdc \
		flow/scripts/handoff_lane_skew.tcl $(HANDOFF_COMMON)
	rm -f $@
	$(call handoff_run,HANDOFF_CORNER=$* $(HANDOFF_OPENROAD),handoff_lane_skew_$*,flow/scripts/handoff_lane_skew.tcl,$@)
	@grep '^handoff:' $(HANDOFF_LOGS)/handoff_lane_skew_$*.log
	@grep -q '^Verdict: PASS' $@ || { rm -f $@; echo "handoff: FAIL, $@ gives no passing verdict"; exit 1; }

# Constraints of each mode and corner with the port delays resolved, and
# their check on the netlist, parasitics and model
define handoff_mode_corner
$(HANDOFF_DIR)/trb_$(1)_$(2).sdc $(HANDOFF_WORK)/trb_$(1)_$(2)_slacks.txt &: $(HANDOFF_DIR)/trb_$(2).spef \
		$(RELEASE_BUILD)/6_final.odb constraints/trb_$(1).sdc flow/scripts/handoff_sdc.tcl $(HANDOFF_COMMON)
	rm -f $(HANDOFF_DIR)/trb_$(1)_$(2).sdc $(HANDOFF_WORK)/trb_$(1)_$(2)_slacks.txt
	$$(call handoff_run,HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) $$(HANDOFF_OPENROAD),handoff_sdc_$(1)_$(2),flow/scripts/handoff_sdc.tcl,$(HANDOFF_DIR)/trb_$(1)_$(2).sdc $(HANDOFF_WORK)/trb_$(1)_$(2)_slacks.txt)
	@grep '^handoff:' $(HANDOFF_LOGS)/handoff_sdc_$(1)_$(2).log | grep -v ' arrival at '
	@$$(call handoff_require,$(HANDOFF_DIR)/trb_$(1)_$(2).sdc $(HANDOFF_WORK)/trb_$(1)_$(2)_slacks.txt)

$(HANDOFF_WORK)/trb_$(1)_$(2).checked: $(HANDOFF_DIR)/trb_$(1)_$(2).sdc $(HANDOFF_WORK)/trb_$(1)_$(2)_slacks.txt \
		$(HANDOFF_DIR)/trb.v $(HANDOFF_DIR)/trb_$(2).spef $(HANDOFF_DIR)/trb_$(2).lib flow/scripts/handoff_check.tcl $(HANDOFF_COMMON)
	rm -f $$@
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) $$(HANDOFF_STA) flow/scripts/handoff_check.tcl > $(HANDOFF_LOGS)/handoff_check_$(1)_$(2).log 2>&1 || \
		{ tail -n 20 $(HANDOFF_LOGS)/handoff_check_$(1)_$(2).log; echo "handoff: FAIL, flow/scripts/handoff_check.tcl, see $(HANDOFF_LOGS)/handoff_check_$(1)_$(2).log"; exit 1; }
	@grep '^handoff:' $(HANDOFF_LOGS)/handoff_check_$(1)_$(2).log
	touch $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_mode_corner,$(mode),$(corner)))))
