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
ECO_SOURCES := $(RTL_FILES) $(sort $(wildcard tb/*.sv model/*.sv model/macros/*.v)) doc/specification.rst doc/interface.rst design.json
ECO_LIBS = $(sort $(foreach flavour,LVT RVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(flavour)_SS_nldm_*.lib*)))
ECO_CONFIG := signoff/prefetch_coordinator_eco.toml
ECO_STREAM = $(MAKE) --no-print-directory BUILD=$(ECO_LAYOUT) HANDOFF_RUN=eco NETLIST=$(ECO_LAYOUT)/final.v \
             -o $(ECO_LAYOUT)/final.odb
ECO_MAKE = $(ECO_STREAM) -o $(ECO_LAYOUT)/final.gds

.PHONY: eco-sources eco-synth eco-patch eco-mend eco-layout eco-final eco-handoff eco-bench eco-bench-hint eco-bench-frozen eco-bench-hint-patched eco-bench-hint-frozen eco-own-checks \
        eco-patch-bad eco-moved-bad eco-remove-bad eco-handshake-bad eco-held-bad eco-signoff eco-ci

# patched copy of the sources
eco-sources: $(ECO_SRC)/design.json
$(ECO)/src.sum: FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES) scripts/eco_sources.py)
$(ECO_SRC)/design.json: $(ECO)/src.sum
	python3 scripts/eco_sources.py --out $(ECO_SRC) $(ECO_PATCHES)

# The sub-make rewrites synth.v only when the patched RTL's content changed. The copy's file list is read when the
# copy exists, in the order that make's sort gives the base.
eco-synth: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory BUILD=$(ECO_SYNTH) RTL_FILES="$$(ls $(ECO_SRC)/rtl/*.sv | LC_ALL=C sort | tr '\n' ' ')" \
	    $(ECO_SYNTH)/synth.odb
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

# the handshake levels of the base on its extracted routes, and the patch lines that mend each level over its bound
ECO_MEND := $(ECO)/mend
eco-mend: $(ECO_PATCH)/handshake.txt
$(ECO)/mend.sum: $(BUILD)/final.gds FORCE
	$(call stamp,flow/handshake_mend.tcl flow/corners.tcl constraints/func.sdc constraints/common.sdc constraints/handshake.sdc \
	    $(BUILD)/final.odb)
$(ECO_PATCH)/handshake.txt: $(ECO)/mend.sum
	@mkdir -p $(ECO_PATCH) $(ECO_MEND)
	rm -f $(ECO_MEND)/views && ln -s $(abspath $(VIEWS)) $(ECO_MEND)/views
	BUILD=$(ECO_MEND) DATABASE=$(BUILD)/final.odb OUTPUT=$@ $(OPENROAD) flow/handshake_mend.tcl 2>&1 | \
	    tee $(ECO_MEND)/mend.log; test $${PIPESTATUS[0]} -eq 0

# the layout's patch: the functional patch, then the handshake mend
$(ECO_PATCH)/layout.txt: $(ECO_PATCH)/patch.txt $(ECO_PATCH)/handshake.txt
	cat $^ > $@

# layout: the patch, placement with the base locked, routes of the changed nets, and the timing check
eco-layout: $(ECO_LAYOUT)/eco_route.odb
$(ECO_LAYOUT)/eco.sum: $(ECO_PATCH)/layout.txt FORCE
	$(call stamp,flow/function_eco.tcl flow/held_wires.tcl flow/function_eco_clean.tcl flow/function_eco_check.tcl flow/eco_timing.tcl flow/corners.tcl flow/setup.tcl \
	    flow/routing.tcl constraints/func.sdc constraints/common.sdc constraints/handshake.sdc $(BUILD)/final.odb $(ECO_PATCH)/layout.txt)
$(ECO_LAYOUT)/eco_route.odb: $(ECO_LAYOUT)/eco.sum
	@mkdir -p $(ECO_LAYOUT)
	rm -f $@ && rm -f $(ECO_LAYOUT)/views && ln -s $(abspath $(VIEWS)) $(ECO_LAYOUT)/views
	BUILD=$(ECO_LAYOUT) BASE_DB=$(BUILD)/final.odb PATCH=$(ECO_PATCH)/layout.txt NUM_CORES=$(DETAIL_CORES) \
	    openroad -no_init -no_splash -threads $(DETAIL_CORES) -exit flow/function_eco.tcl 2>&1 | $(TIMESTAMP) | \
	    tee $(ECO_LAYOUT)/eco.log; test $${PIPESTATUS[0]} -eq 0
	rm -f $(ECO_LAYOUT)/eco_clean.log $(ECO_LAYOUT)/eco_free.txt $(ECO_LAYOUT)/eco_clean_*
	for round in 1 2 3 4; do \
	    for step in check route; do \
	        test $$step = route && test -f $@ && break 2; \
	        BUILD=$(ECO_LAYOUT) ROUND=$$round STEP=$$step NUM_CORES=$(DETAIL_CORES) openroad -no_init -no_splash \
	            -threads $(DETAIL_CORES) -exit flow/function_eco_clean.tcl 2>&1 | $(TIMESTAMP) | \
	            tee -a $(ECO_LAYOUT)/eco_clean.log; test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	    done; \
	done; test -f $@
	BUILD=$(ECO_LAYOUT) PATCH=$(ECO_PATCH)/layout.txt $(OPENROAD) flow/function_eco_check.tcl 2>&1 | $(TIMESTAMP) | \
	    tee $(ECO_LAYOUT)/eco_check.log; test $${PIPESTATUS[0]} -eq 0

# fill, netlist and GDS, with the base's stream step
ECO_DEF := $(ECO_LAYOUT)/orfs/results/asap7/prefetch_coordinator/base/6_final.def
$(ECO_LAYOUT)/final.odb: $(ECO_LAYOUT)/eco_route.odb flow/function_eco_final.tcl
	@mkdir -p $(dir $(ECO_DEF))
	rm -f $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/handoff/SHA256SUMS
	BUILD=$(ECO_LAYOUT) FINAL_DEF=$(ECO_DEF) $(OPENROAD) flow/function_eco_final.tcl 2>&1 | $(TIMESTAMP) | \
	    tee $(ECO_LAYOUT)/final.log; test $${PIPESTATUS[0]} -eq 0
# The stream step is the base's rule, run by a sub-make on the ECO's folder. The sub-makes take the ECO's final.odb
# and, for the views, its GDS as old (-o), so that they do not run the base's rules for them; the GDS and the views'
# checksum list are therefore removed whenever final.odb is written.
eco-final: $(ECO_LAYOUT)/final.odb
	$(ECO_STREAM) $(ECO_LAYOUT)/final.gds

eco-handoff: eco-final
	$(ECO_MAKE) $(ECO_LAYOUT)/handoff/SHA256SUMS

# The layout stage must stop when legalization moves a base cell (a tap cell left SUGGESTED one unit off its site)
# and when the patch removes a cell that still drives a pin (the first rewired register).
ECO_STAGE_CASES := $(ECO)/cases
eco-moved-bad: $(ECO_PATCH)/patch.txt
	rm -rf $(ECO_STAGE_CASES)/moved && mkdir -p $(ECO_STAGE_CASES)/moved
	ln -s $(abspath $(VIEWS)) $(ECO_STAGE_CASES)/moved/views
	DATABASE=$(BUILD)/final.odb OUTPUT=$(ECO_STAGE_CASES)/moved/base.odb $(OPENROAD) tests/cases/nudged_tap.tcl
	! BUILD=$(ECO_STAGE_CASES)/moved BASE_DB=$(ECO_STAGE_CASES)/moved/base.odb PATCH=$(ECO_PATCH)/patch.txt \
	    $(OPENROAD) flow/function_eco.tcl > $(ECO_STAGE_CASES)/moved.log 2>&1
	grep -q "cells of the base moved or changed size while the new cells were legalized" $(ECO_STAGE_CASES)/moved.log
eco-remove-bad: $(ECO_PATCH)/patch.txt
	rm -rf $(ECO_STAGE_CASES)/remove && mkdir -p $(ECO_STAGE_CASES)/remove
	ln -s $(abspath $(VIEWS)) $(ECO_STAGE_CASES)/remove/views
	{ cat $(ECO_PATCH)/patch.txt; awk '$$1 == "rewire" { print "remove", $$2; exit }' $(ECO_PATCH)/patch.txt; } \
	    > $(ECO_STAGE_CASES)/remove/patch.txt
	grep -q '^remove ' $(ECO_STAGE_CASES)/remove/patch.txt
	! BUILD=$(ECO_STAGE_CASES)/remove BASE_DB=$(BUILD)/final.odb PATCH=$(ECO_STAGE_CASES)/remove/patch.txt \
	    $(OPENROAD) flow/function_eco.tcl > $(ECO_STAGE_CASES)/remove.log 2>&1
	grep -q "is to be removed but drives" $(ECO_STAGE_CASES)/remove.log

# The timing check must stop on a handshake level over its bound: the base's final database, whose counters'
# acknowledge level misses it, stands for the ECO's routes. The release of held wires must stop on a wire that
# appeared on a held net.
eco-handshake-bad: $(ECO_PATCH)/patch.txt
	rm -rf $(ECO_STAGE_CASES)/handshake && mkdir -p $(ECO_STAGE_CASES)/handshake
	ln -s $(abspath $(VIEWS)) $(ECO_STAGE_CASES)/handshake/views
	ln -s $(abspath $(BUILD)/final.odb) $(ECO_STAGE_CASES)/handshake/eco_route.odb
	! BUILD=$(ECO_STAGE_CASES)/handshake PATCH=$(ECO_PATCH)/patch.txt $(OPENROAD) flow/function_eco_check.tcl \
	    > $(ECO_STAGE_CASES)/handshake.log 2>&1
	grep -q "hold endpoints under 0 ps at FF, 1 handshake levels over their bound" $(ECO_STAGE_CASES)/handshake.log
eco-held-bad: $(BUILD)/final.gds
	@mkdir -p $(ECO_STAGE_CASES)
	! DATABASE=$(BUILD)/final.odb $(OPENROAD) tests/cases/held_wire_changed.tcl > $(ECO_STAGE_CASES)/held.log 2>&1
	grep -q "1 held nets changed their wires while held" $(ECO_STAGE_CASES)/held.log

# The patch check must reject a spoiled patch.
eco-patch-bad: $(ECO_PATCH)/patch.txt
	@mkdir -p $(ECO_STAGE_CASES)
	python3 tests/cases/eco_patch_bad.py --base $(BUILD)/final.v --new $(ECO_SYNTH)/synth.v --patch $(ECO_PATCH)/patch.txt \
	    --liberty $(ECO_LIBS) $(VIEW_LIBS) --out $(ECO_STAGE_CASES)/patch > $(ECO_STAGE_CASES)/patch.log 2>&1

# own checks on the ECO layout, as on the base, and the ECO stage's own cases
ECO_OWN_CHECKS := check-floorplan-final clock-report-final vt-mix vt-mix-bad channel-cells channel-cells-bad scan-shift \
                  scan-shift-bad four-state four-state-bad check-views check-views-bad check-views-hold-bad check-views-tree-bad
eco-own-checks: eco-final
	$(MAKE) -j1 --no-print-directory -k eco-handoff eco-bench-hint eco-bench-frozen eco-patch-bad eco-moved-bad eco-remove-bad eco-handshake-bad eco-held-bad; status=$$?; \
	    $(ECO_MAKE) -o $(ECO_LAYOUT)/handoff/SHA256SUMS -k $(ECO_OWN_CHECKS) && exit $$status

# The ECO's sign-off on its own configuration, after its views, since rebuilt compares the committed release views
# with them.
eco-signoff: eco-final
	$(MAKE) -j1 --no-print-directory eco-handoff; views=$$?; \
	    signoff run $(ECO_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) --out build/signoff/prefetch_coordinator_eco; \
	    status=$$?; $(MAKE) -j1 --no-print-directory -k eco-own-checks && [ $$views -eq 0 ] && exit $$status

# continuous integration of the ECO: its sources, design description and testbench on the patched copy
eco-ci: $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) -j $(BENCH_JOBS) --only lock,design,bench --out build/signoff/eco_ci

# the patched bench on the patched RTL, with the contention hint run
eco-bench: $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) -j $(BENCH_JOBS) --only bench --out build/signoff/eco_bench

# The contention hint run alone, through signoff's bench with a configuration written here, so that the simulator,
# its options and the cell models are those of sign-off. A design file lists at most twelve runs, so the ECO's
# configuration holds the run as an extra bench, which its bench check does not run. On the patched RTL the run
# must pass, and on the frozen RTL, with the patched bench and model, it must fail on its own hint check.
ECO_HINT_RTL_patched = $(ECO_SRC)/rtl
ECO_HINT_RTL_frozen = rtl
ECO_HINT_EXPECT_patched := ^BENCH PASS
ECO_HINT_EXPECT_frozen := ^BENCH FAIL contention_hint: hint
eco-bench-hint: eco-bench-hint-patched
eco-bench-frozen: eco-bench-hint-frozen
eco-bench-hint-patched eco-bench-hint-frozen: eco-bench-hint-%: $(ECO_SRC)/design.json
	rm -rf $(ECO)/hint_$*
	mkdir -p $(ECO)/hint_$*
	cp -r $(ECO_SRC) $(ECO)/hint_$*/src
	rm -r $(ECO)/hint_$*/src/rtl
	cp -r $(ECO_HINT_RTL_$*) $(ECO)/hint_$*/src/rtl
	sed -i 's#"$(ECO_SRC)/#"$(ECO)/hint_$*/src/#' $(ECO)/hint_$*/src/design.json
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["bench"]["plusargs"] = sys.argv[2:]; \
	    json.dump(d, open(sys.argv[1], "w"), indent=2)' $(ECO)/hint_$*/src/design.json +test=contention_hint
	sed 's#^design = .*#design = "$(ECO)/hint_$*/src/design.json"#' $(ECO_CONFIG) | \
	    awk '/^\[\[extra_bench\]\]/ { skip = 1 } /^$$/ { skip = 0 } !skip' > $(ECO)/hint_$*/bench.toml
	! grep -q extra_bench $(ECO)/hint_$*/bench.toml
	signoff run $(ECO)/hint_$*/bench.toml -j 4 --only bench --out $(ECO)/hint_$*/signoff > $(ECO)/hint_$*/signoff.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|ERROR) |^ +fail ' $(ECO)/hint_$*/signoff.log; \
	    test $$status -eq $(if $(filter frozen,$*),1,0)
	grep -m1 '$(ECO_HINT_EXPECT_$*)' '$(ECO)/hint_$*/signoff/bench/run.test=contention_hint.log'
