# Flow stages after placement

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
BACKEND_THREADS := 8
BACKEND_PLACE_DB ?= $(FLOW_BUILD)/5_place.odb
BACKEND_PLATFORM := $(FLOW_HOME)/platforms/asap7

BACKEND_OPENROAD := FLOW_BUILD=$(FLOW_BUILD) FLOW_PLACE_DB=$(BACKEND_PLACE_DB) \
	openroad -exit -no_init -threads $(BACKEND_THREADS)
BACKEND_COMMON := flow/scripts/settings.tcl flow/scripts/corners.tcl constraints/trb_func.sdc

# Views for streaming: the technology LEF first, then the cells and the bank
BACKEND_LEFS := $(BACKEND_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(BACKEND_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(BACKEND_PLATFORM)/lef/fakeregfile_128x64.lef
BACKEND_CELL_GDS := $(foreach vt,L R SL,$(BACKEND_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: stitch cts groute route finish

$(eval $(call stage_stamp,stitch,flow/scripts/scan_stitch.tcl $(BACKEND_COMMON)))
$(eval $(call stage_stamp,cts,flow/scripts/cts.tcl $(BACKEND_COMMON)))
$(eval $(call stage_stamp,groute,flow/scripts/groute.tcl $(BACKEND_COMMON)))
$(eval $(call stage_stamp,route,flow/scripts/droute.tcl $(BACKEND_COMMON)))
$(eval $(call stage_stamp,finish,flow/scripts/finish.tcl $(BACKEND_COMMON)))
$(eval $(call stage_stamp,gds,$(FLOW_HOME)/util/def2stream.py $(FLOW_HOME)/util/generate_klayout_tech.py))

stitch: $(FLOW_BUILD)/6_stitch.odb
cts: $(FLOW_BUILD)/7_cts.odb
groute: $(FLOW_BUILD)/8_groute.odb
route: $(FLOW_BUILD)/9_route.odb
finish: $(FLOW_BUILD)/6_final.gds

# Scan chains, stitched by location
$(FLOW_BUILD)/6_stitch.odb $(FLOW_BUILD)/scan_chains.json &: $(BACKEND_PLACE_DB) $(FLOW_STAMPS)/stitch
	mkdir -p $(FLOW_BUILD)/logs
	$(BACKEND_OPENROAD) -log $(FLOW_BUILD)/logs/6_stitch.log flow/scripts/scan_stitch.tcl

# Clock trees and timing repair
$(FLOW_BUILD)/7_cts.odb: $(FLOW_BUILD)/6_stitch.odb $(FLOW_STAMPS)/cts
	$(BACKEND_OPENROAD) -log $(FLOW_BUILD)/logs/7_cts.log flow/scripts/cts.tcl

# Global routing, which fails on any overflow
$(FLOW_BUILD)/8_groute.odb: $(FLOW_BUILD)/7_cts.odb $(FLOW_STAMPS)/groute
	$(BACKEND_OPENROAD) -log $(FLOW_BUILD)/logs/8_groute.log flow/scripts/groute.tcl

# Detailed routing
$(FLOW_BUILD)/9_route.odb: $(FLOW_BUILD)/8_groute.odb $(FLOW_STAMPS)/route
	$(BACKEND_OPENROAD) -log $(FLOW_BUILD)/logs/9_route.log flow/scripts/droute.tcl

# Fill, final database, DEF and netlists, and the traced chains
$(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v &: $(FLOW_BUILD)/9_route.odb \
		$(FLOW_BUILD)/scan_chains.json $(FLOW_STAMPS)/finish
	$(BACKEND_OPENROAD) -log $(FLOW_BUILD)/logs/10_finish.log flow/scripts/finish.tcl

# Stream the DEF with the platform's KLayout technology and layer map. The
# bank has no GDS, so its cell is allowed to stay empty.
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.def $(FLOW_STAMPS)/gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(BACKEND_PLATFORM)/KLayout/asap7.lyt \
		--output $(FLOW_BUILD)/6_final.lyt --lef-files $(BACKEND_LEFS) --reference-dir $(FLOW_BUILD)
	GDS_ALLOW_EMPTY='fakeregfile_128x64' klayout -zz -rd design_name=trb -rd in_def=$(FLOW_BUILD)/6_final.def \
		-rd in_files="$(BACKEND_CELL_GDS)" -rd seal_file= -rd out_file=$@ \
		-rd tech_file=$(FLOW_BUILD)/6_final.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
		> $(FLOW_BUILD)/logs/11_gds.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/logs/11_gds.log; exit 1; }
	tail -n 5 $(FLOW_BUILD)/logs/11_gds.log
