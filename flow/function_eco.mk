# Functional ECO of release 1.2's final layout
# The frozen sources stay as they are. The patches in eco/ are applied to a copy under $(ECO)/src, the copy's RTL
# is synthesized with the base's settings in $(ECO)/flow, flow/eco_patch.py derives the netlist patch against the
# base's final netlist, and the ECO layout is written to $(ECO)/layout.
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_SYNTH := $(ECO)/flow
ECO_PATCH := $(ECO)/patch
ECO_LAYOUT := $(ECO)/layout
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))
ECO_SOURCES := $(RTL_FILES) $(sort $(wildcard tb/*.sv model/*.sv model/macros/*.v)) doc/specification.rst doc/interface.rst design.json
ECO_LIBS = $(sort $(foreach flavour,LVT RVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(flavour)_SS_nldm_*.lib*)))
ECO_CONFIG := signoff/prefetch_coordinator_eco.toml
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_LAYOUT) HANDOFF_RUN=eco NETLIST=$(ECO_LAYOUT)/final.v \
           -o $(ECO_LAYOUT)/final.odb -o $(ECO_LAYOUT)/final.gds

.PHONY: eco-sources eco-synth eco-patch eco-layout eco-final eco-handoff eco-bench eco-bench-frozen eco-own-checks \
        eco-patch-bad eco-moved-bad eco-signoff

# patched copy of the sources
eco-sources: $(ECO_SRC)/design.json
$(ECO)/src.sum: FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES) scripts/eco_sources.py)
$(ECO_SRC)/design.json: $(ECO)/src.sum
	python3 scripts/eco_sources.py --out $(ECO_SRC) $(ECO_PATCHES)

# The sub-make rewrites synth.v only when the patched RTL's content changed.
eco-synth: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory BUILD=$(ECO_SYNTH) RTL_FILES="$(ECO_RTL)" $(ECO_SYNTH)/synth.odb
$(ECO_SYNTH)/synth.v: eco-synth
	@test -f $@

# netlist patch, with the base cells' places for the choice among equal nets
eco-patch: $(ECO_PATCH)/patch.txt
$(ECO)/patch.sum: $(ECO_SYNTH)/synth.v $(BUILD)/final.gds FORCE
	$(call stamp,flow/eco_patch.py flow/eco_locations.tcl $(BUILD)/final.v $(BUILD)/final.odb $(ECO_SYNTH)/synth.v)
$(ECO_PATCH)/patch.txt: $(ECO)/patch.sum
	@mkdir -p $(ECO_PATCH)
	DATABASE=$(BUILD)/final.odb OUTPUT=$(ECO_PATCH)/locations.txt $(OPENROAD) flow/eco_locations.tcl > $(ECO_PATCH)/locations.log 2>&1
	python3 flow/eco_patch.py derive --base $(BUILD)/final.v --new $(ECO_SYNTH)/synth.v --liberty $(ECO_LIBS) $(VIEW_LIBS) \
	    --locations $(ECO_PATCH)/locations.txt --out $(ECO_PATCH) 2>&1 | tee $(ECO_PATCH)/derive.log; test $${PIPESTATUS[0]} -eq 0

# layout: the patch, placement with the base locked, routes of the changed nets, and the timing check
eco-layout: $(ECO_LAYOUT)/eco_route.odb
$(ECO_LAYOUT)/eco.sum: $(ECO_PATCH)/patch.txt FORCE
	$(call stamp,flow/function_eco.tcl flow/function_eco_check.tcl flow/eco_timing.tcl flow/corners.tcl flow/setup.tcl \
	    flow/routing.tcl constraints/func.sdc constraints/common.sdc $(BUILD)/final.odb $(ECO_PATCH)/patch.txt)
$(ECO_LAYOUT)/eco_route.odb: $(ECO_LAYOUT)/eco.sum
	@mkdir -p $(ECO_LAYOUT)
	rm -f $(ECO_LAYOUT)/views && ln -s $(abspath $(VIEWS)) $(ECO_LAYOUT)/views
	BUILD=$(ECO_LAYOUT) BASE_DB=$(BUILD)/final.odb PATCH=$(ECO_PATCH)/patch.txt NUM_CORES=$(DETAIL_CORES) \
	    openroad -no_init -no_splash -threads $(DETAIL_CORES) -exit flow/function_eco.tcl 2>&1 | $(TIMESTAMP) | \
	    tee $(ECO_LAYOUT)/eco.log; test $${PIPESTATUS[0]} -eq 0
	BUILD=$(ECO_LAYOUT) PATCH=$(ECO_PATCH)/patch.txt $(OPENROAD) flow/function_eco_check.tcl 2>&1 | $(TIMESTAMP) | \
	    tee $(ECO_LAYOUT)/eco_check.log; test $${PIPESTATUS[0]} -eq 0

# fill, netlist and GDS, with the base's stream step
ECO_DEF := $(ECO_LAYOUT)/orfs/results/asap7/prefetch_coordinator/base/6_final.def
eco-final: $(ECO_LAYOUT)/final.gds
$(ECO_LAYOUT)/final.odb: $(ECO_LAYOUT)/eco_route.odb flow/function_eco_final.tcl
	@mkdir -p $(dir $(ECO_DEF))
	BUILD=$(ECO_LAYOUT) FINAL_DEF=$(ECO_DEF) $(OPENROAD) flow/function_eco_final.tcl 2>&1 | $(TIMESTAMP) | \
	    tee $(ECO_LAYOUT)/final.log; test $${PIPESTATUS[0]} -eq 0
$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.odb
	$(ECO_MAKE) $@

eco-handoff: $(ECO_LAYOUT)/final.gds
	$(ECO_MAKE) $(ECO_LAYOUT)/handoff/SHA256SUMS
