SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD ?= build/flow
export FLOW_HOME NUM_CORES BUILD

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SRAM_MASTERS := fakeram7_2048x39 fakeram7_256x32 fakeram7_128x64 fakeram_256x64 fakeram7_64x256
VIEWS := $(BUILD)/views
VIEW_LIBS := $(foreach name,$(SRAM_MASTERS),$(VIEWS)/$(name).lib)
KIT_LIBS := $(foreach name,$(SRAM_MASTERS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(name).lib)

# ORFS replaces the platform's list when DONT_USE_CELLS is given, so the list is repeated here with DFFHQx4,
# which has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
# ORFS runs serially: its rule for 1_2_yosys.v and 1_2_yosys.sdc names two outputs without grouping them, so under
# a parallel make two Yosys runs share one work folder, and one reads the other's half-written mem.json.
ORFS := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
        WORK_HOME=$(CURDIR)/$(BUILD)/orfs RTL_FILES="$(RTL_FILES)" VIEWS=$(CURDIR)/$(VIEWS) \
        SRAM_MASTERS="$(SRAM_MASTERS)" DONT_USE_CELLS="$(DONT_USE_CELLS)"
SYNTH_RESULTS = $(BUILD)/orfs/results/asap7/prefetch_coordinator/base
OPENROAD := openroad -no_init -no_splash -threads $(NUM_CORES) -exit
# stage logs carry the time of each line
TIMESTAMP := gawk '{ print strftime("%H:%M:%S"), $$0; fflush() }'
# Detailed routing alone runs on 12 threads, about 30 GB at its peak.
DETAIL_CORES ?= 12

# A stage reruns when the content of its inputs changes. Its .sum file is rewritten only then, so make's
# dates follow content and not the times at which files were saved.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: check-floorplan-final clock-census views synth floorplan pdn scan global place cts route global-repair detail detail-gate-bad eco reroute reroute-bad eco-buffer eco-buffer-bad eco-buffer-moved-bad eco-buffer-count-bad final ci-flow check-floorplan check-floorplan-bad clock-report \
        clock-report-route clock-report-final clock-report-bad clock-report-hold-bad clock-leaves-bad vt-mix vt-mix-bad channel-cells channel-cells-bad early FORCE
.DELETE_ON_ERROR:

views: $(BUILD)/views.sum
$(BUILD)/views.sum: FORCE
	$(call stamp,flow/sram_views.py $(KIT_LIBS))
$(VIEWS)/insertion.tcl: $(BUILD)/views.sum
	python3 flow/sram_views.py --out $(VIEWS)

synth: $(BUILD)/synth.odb
$(BUILD)/synth.sum: $(VIEWS)/insertion.tcl FORCE
	$(call stamp,$(RTL_FILES) flow/config.mk $(VIEW_LIBS),$(RTL_FILES) $(DONT_USE_CELLS))
$(BUILD)/synth.odb: $(BUILD)/synth.sum $(VIEWS)/insertion.tcl
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(SYNTH_RESULTS)/1_synth.odb $@
	cp $(SYNTH_RESULTS)/1_2_yosys.v $(BUILD)/synth.v

floorplan: $(BUILD)/floorplan.odb
$(BUILD)/floorplan.sum: $(BUILD)/synth.odb FORCE
	$(call stamp,flow/floorplan.tcl flow/setup.tcl $(wildcard flow/outline.tcl) $(BUILD)/synth.odb)
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sum
	$(OPENROAD) flow/floorplan.tcl 2>&1 | $(TIMESTAMP) | tee $(BUILD)/floorplan.log; test $${PIPESTATUS[0]} -eq 0

pdn: $(BUILD)/pdn.odb
$(BUILD)/pdn.sum: $(BUILD)/floorplan.odb FORCE
	$(call stamp,flow/pdn.tcl flow/setup.tcl $(BUILD)/floorplan.odb)
$(BUILD)/pdn.odb: $(BUILD)/pdn.sum
	$(OPENROAD) flow/pdn.tcl 2>&1 | $(TIMESTAMP) | tee $(BUILD)/pdn.log; test $${PIPESTATUS[0]} -eq 0

scan: $(BUILD)/scan.odb
$(BUILD)/scan.sum: $(BUILD)/pdn.odb FORCE
	$(call stamp,flow/scan.tcl flow/setup.tcl $(BUILD)/pdn.odb)
$(BUILD)/scan.odb: $(BUILD)/scan.sum
	$(OPENROAD) flow/scan.tcl 2>&1 | $(TIMESTAMP) | tee $(BUILD)/scan.log; test $${PIPESTATUS[0]} -eq 0

global: $(BUILD)/global.odb
$(BUILD)/global.sum: $(BUILD)/scan.odb FORCE
	$(call stamp,flow/global_place.tcl flow/placement.tcl flow/chains.tcl flow/scan_procs.tcl flow/setup.tcl constraints/func.sdc constraints/common.sdc $(BUILD)/scan.odb)
$(BUILD)/global.odb: $(BUILD)/global.sum
	$(OPENROAD) flow/global_place.tcl 2>&1 | $(TIMESTAMP) | tee $(BUILD)/global.log; test $${PIPESTATUS[0]} -eq 0

place: $(BUILD)/place.odb
$(BUILD)/place.sum: $(BUILD)/global.odb FORCE
	$(call stamp,flow/place.tcl flow/placement.tcl flow/setup.tcl constraints/func.sdc constraints/common.sdc $(BUILD)/global.odb)
$(BUILD)/place.odb: $(BUILD)/place.sum
	$(OPENROAD) flow/place.tcl 2>&1 | $(TIMESTAMP) | tee $(BUILD)/place.log; test $${PIPESTATUS[0]} -eq 0

cts: $(BUILD)/cts.odb
$(BUILD)/cts.sum: $(BUILD)/place.odb FORCE
	$(call stamp,flow/cts.tcl flow/restitch.tcl flow/scan_procs.tcl flow/corners.tcl flow/clock_sinks.tcl constraints/func.sdc constraints/common.sdc $(VIEW_LIBS) $(BUILD)/place.odb)
$(BUILD)/cts.odb: $(BUILD)/cts.sum
	$(OPENROAD) flow/cts.tcl 2>&1 | $(TIMESTAMP) | tee $(BUILD)/cts.log; test $${PIPESTATUS[0]} -eq 0

route: $(BUILD)/global_route.odb
$(BUILD)/route.sum: $(BUILD)/cts.odb FORCE
	$(call stamp,flow/route.tcl flow/corners.tcl flow/routing.tcl constraints/func.sdc constraints/common.sdc $(BUILD)/cts.odb)
$(BUILD)/global_route.odb: $(BUILD)/route.sum
	$(OPENROAD) flow/route.tcl 2>&1 | $(TIMESTAMP) | tee $(BUILD)/route.log; test $${PIPESTATUS[0]} -eq 0

# repair rounds on the final global routes, until they hold no pin over the electrical limits
global-repair: $(BUILD)/global_repair.odb
$(BUILD)/global_repair.sum: $(BUILD)/global_route.odb FORCE
	$(call stamp,flow/global_repair.tcl flow/corners.tcl flow/routing.tcl constraints/func.sdc constraints/common.sdc $(BUILD)/global_route.odb)
$(BUILD)/global_repair.odb: $(BUILD)/global_repair.sum
	$(OPENROAD) flow/global_repair.tcl 2>&1 | $(TIMESTAMP) | tee $(BUILD)/global_repair.log; test $${PIPESTATUS[0]} -eq 0

# The detailed routing stage must refuse a global route with a pin over the electrical limits.
detail-gate-bad: $(VIEWS)/insertion.tcl
	rm -rf $(BUILD)/detail_gate_bad
	mkdir -p $(BUILD)/detail_gate_bad
	ln -s $(abspath $(VIEWS)) $(BUILD)/detail_gate_bad/views
	printf 'overflow 0\nsetup_worst 0.0\nelectrical 3\nperiod 1111.0\n' > $(BUILD)/detail_gate_bad/global_repair.status
	! BUILD=$(BUILD)/detail_gate_bad $(OPENROAD) flow/detail.tcl > $(BUILD)/detail_gate_bad.log 2>&1
	grep -q "global route with 0 congested regions, 3 pins over the electrical limits" $(BUILD)/detail_gate_bad.log

detail: $(BUILD)/route.odb
$(BUILD)/detail.sum: $(BUILD)/global_repair.odb FORCE
	$(call stamp,flow/detail.tcl flow/corners.tcl flow/routing.tcl constraints/func.sdc constraints/common.sdc $(BUILD)/global_repair.odb)
$(BUILD)/route.odb: $(BUILD)/detail.sum
	NUM_CORES=$(DETAIL_CORES) openroad -no_init -no_splash -threads $(DETAIL_CORES) -exit flow/detail.tcl 2>&1 | $(TIMESTAMP) | tee $(BUILD)/detail.log; test $${PIPESTATUS[0]} -eq 0

# Nets of the router's last markers, routed again
reroute: $(BUILD)/reroute.odb
$(BUILD)/reroute.sum: $(BUILD)/route.odb FORCE
	$(call stamp,flow/reroute.tcl flow/setup.tcl flow/routing.tcl $(BUILD)/route.odb $(BUILD)/route_drc.rpt)
$(BUILD)/reroute.odb: $(BUILD)/reroute.sum
	NUM_CORES=$(DETAIL_CORES) openroad -no_init -no_splash -threads $(DETAIL_CORES) -exit flow/reroute.tcl 2>&1 | \
	    $(TIMESTAMP) | tee $(BUILD)/reroute.log; test $${PIPESTATUS[0]} -eq 0

# The rerouting stage must refuse a marker report that names a net the database does not hold.
reroute-bad: $(BUILD)/route.odb
	rm -rf $(BUILD)/reroute_bad
	mkdir -p $(BUILD)/reroute_bad
	ln -s $(abspath $(VIEWS)) $(BUILD)/reroute_bad/views
	ln -s $(abspath $(BUILD)/route.odb) $(BUILD)/reroute_bad/route.odb
	printf 'violation type: Short\n\tsrcs: net:temporal/no_such_net net:VDD\n\tbbox = (1.0, 1.0) - (1.1, 1.1) on Layer M2\n' \
	    > $(BUILD)/reroute_bad/route_drc.rpt
	! BUILD=$(BUILD)/reroute_bad $(OPENROAD) flow/reroute.tcl > $(BUILD)/reroute_bad.log 2>&1
	grep -q "marker net temporal/no_such_net is not in the database" $(BUILD)/reroute_bad.log

# Repair on the extracted detailed routes, by threshold swaps that keep every wire
eco: $(BUILD)/eco.odb
$(BUILD)/eco.sum: $(BUILD)/reroute.odb FORCE
	$(call stamp,flow/eco.tcl flow/eco_timing.tcl flow/eco_apply.tcl flow/corners.tcl flow/setup.tcl constraints/func.sdc \
	    constraints/common.sdc $(BUILD)/reroute.odb)
$(BUILD)/eco.odb: $(BUILD)/eco.sum
	$(OPENROAD) flow/eco.tcl 2>&1 | $(TIMESTAMP) | tee $(BUILD)/eco.log; test $${PIPESTATUS[0]} -eq 0
	$(OPENROAD) flow/eco_apply.tcl 2>&1 | $(TIMESTAMP) | tee $(BUILD)/eco_apply.log; test $${PIPESTATUS[0]} -eq 0

# Hold buffers on the routed layout, for the misses that threshold swaps cannot mend, and the check after them
eco-buffer: $(BUILD)/eco_buffer.odb
$(BUILD)/eco_buffer.sum: $(BUILD)/eco.odb FORCE
	$(call stamp,flow/eco_buffer.tcl flow/eco_buffer_apply.tcl flow/eco_timing.tcl flow/corners.tcl flow/setup.tcl \
	    flow/routing.tcl constraints/func.sdc constraints/common.sdc $(BUILD)/eco.odb)
$(BUILD)/eco_buffer.odb: $(BUILD)/eco_buffer.sum
	STEP=choose $(OPENROAD) flow/eco_buffer.tcl 2>&1 | $(TIMESTAMP) | tee $(BUILD)/eco_buffer.log; test $${PIPESTATUS[0]} -eq 0
	NUM_CORES=$(DETAIL_CORES) openroad -no_init -no_splash -threads $(DETAIL_CORES) -exit flow/eco_buffer_apply.tcl 2>&1 | \
	    $(TIMESTAMP) | tee $(BUILD)/eco_buffer_apply.log; test $${PIPESTATUS[0]} -eq 0
	STEP=check $(OPENROAD) flow/eco_buffer.tcl 2>&1 | $(TIMESTAMP) | tee $(BUILD)/eco_buffer_check.log; test $${PIPESTATUS[0]} -eq 0

# The hold-buffer stage must refuse an endpoint that the database does not hold.
eco-buffer-bad: $(BUILD)/eco.odb
	rm -rf $(BUILD)/eco_buffer_bad
	mkdir -p $(BUILD)/eco_buffer_bad
	ln -s $(abspath $(VIEWS)) $(BUILD)/eco_buffer_bad/views
	ln -s $(abspath $(BUILD)/eco.odb) $(BUILD)/eco_buffer_bad/eco.odb
	echo 'temporal/no_such_flop/SI' > $(BUILD)/eco_buffer_bad/eco_buffers.txt
	! BUILD=$(BUILD)/eco_buffer_bad $(OPENROAD) flow/eco_buffer_apply.tcl > $(BUILD)/eco_buffer_bad.log 2>&1
	grep -q "endpoint temporal/no_such_flop/SI is not one pin of the database" $(BUILD)/eco_buffer_bad.log

# The stage must stop when legalization moves a cell that was there before the buffers, and when it does not
# add one cell for each listed endpoint. tests/cases/hold_buffer_cases.tcl spoils the input for the first rule, and
# the second runs on a copy of the stage that buffers its endpoint twice (tests/cases/second_buffer.py).
eco-buffer-moved-bad eco-buffer-count-bad: eco-buffer-%-bad: $(BUILD)/eco.odb
	rm -rf $(BUILD)/eco_buffer_$*_bad
	mkdir -p $(BUILD)/eco_buffer_$*_bad
	ln -s $(abspath $(VIEWS)) $(BUILD)/eco_buffer_$*_bad/views
	CASE=$* DATABASE=$(BUILD)/eco.odb OUTPUT=$(BUILD)/eco_buffer_$*_bad/eco.odb ENDPOINTS=$(BUILD)/eco_buffer_$*_bad/eco_buffers.txt \
	    $(OPENROAD) tests/cases/hold_buffer_cases.tcl
	python3 tests/cases/second_buffer.py flow/eco_buffer_apply.tcl $(BUILD)/eco_buffer_$*_bad/second_buffer.tcl
	! BUILD=$(BUILD)/eco_buffer_$*_bad $(OPENROAD) $(STAGE_$*) > $(BUILD)/eco_buffer_$*_bad.log 2>&1
	grep -q "$(EXPECTED_$*)" $(BUILD)/eco_buffer_$*_bad.log
STAGE_moved := flow/eco_buffer_apply.tcl
STAGE_count = $(BUILD)/eco_buffer_count_bad/second_buffer.tcl
EXPECTED_moved := moved while the buffers were legalized
EXPECTED_count := 1 buffers asked for, 2 cells added, 0 removed

# The GDS is streamed by the flow's KLayout script, which finds the LEFs relative to the DEF, so the DEF is
# written into the flow's results folder. The clock tree and repair add SLVT cells, which synthesis does not
# use, so the stream step is given all three flavours.
FINAL_DEF = $(SYNTH_RESULTS)/6_final.def
final: $(BUILD)/final.gds
$(BUILD)/final.sum: $(BUILD)/eco_buffer.odb FORCE
	$(call stamp,flow/final.tcl flow/setup.tcl $(BUILD)/eco_buffer.odb)
$(BUILD)/final.odb: $(BUILD)/final.sum
	@mkdir -p $(SYNTH_RESULTS)
	FINAL_DEF=$(FINAL_DEF) $(OPENROAD) flow/final.tcl 2>&1 | $(TIMESTAMP) | tee $(BUILD)/final.log; test $${PIPESTATUS[0]} -eq 0
$(BUILD)/final.gds: $(BUILD)/final.odb
	@mkdir -p $(BUILD)/orfs/logs/asap7/prefetch_coordinator/base
	$(ORFS) ASAP7_USE_VT="LVT RVT SLVT" do-klayout_tech do-klayout do-gds-merged GDS_MERGED_FILE=$(abspath $@) 2>&1 | $(TIMESTAMP) | tee $(BUILD)/gds.log; \
	    test $${PIPESTATUS[0]} -eq 0

# Continuous integration checks the legal global placement, which the flow writes before its repair.
PLACED_ODB ?= $(BUILD)/place.odb
check-floorplan: $(PLACED_ODB)
	DATABASE=$(PLACED_ODB) $(OPENROAD) scripts/check_floorplan.tcl

# The chains are stitched again after the tree, so the final layout is checked as well.
check-floorplan-final: $(BUILD)/final.odb
	DATABASE=$(BUILD)/final.odb $(OPENROAD) scripts/check_floorplan.tcl

# The check must reject a database whose history bank was turned, and say why.
check-floorplan-bad: $(PLACED_ODB)
	DATABASE=$(PLACED_ODB) OUTPUT=$(BUILD)/turned_history_bank.odb $(OPENROAD) tests/cases/turned_history_bank.tcl
	! DATABASE=$(BUILD)/turned_history_bank.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/turned_history_bank.log 2>&1
	grep -q "FAIL history .* orientation" $(BUILD)/turned_history_bank.log

clock-report: $(BUILD)/cts.odb
	DATABASE=$(BUILD)/cts.odb $(OPENROAD) scripts/clock_report.tcl

clock-report-route: $(BUILD)/global_route.odb
	DATABASE=$(BUILD)/global_route.odb GLOBAL_ROUTE=1 $(OPENROAD) scripts/clock_report.tcl

# The report must reject a tree that a history macro was left off, and name the macro.
clock-report-bad: $(BUILD)/cts.odb
	DATABASE=$(BUILD)/cts.odb OUTPUT=$(BUILD)/unclocked_history_bank.odb $(OPENROAD) tests/cases/unclocked_history_bank.tcl
	! DATABASE=$(BUILD)/unclocked_history_bank.odb $(OPENROAD) scripts/clock_report.tcl > $(BUILD)/unclocked_history_bank.log 2>&1
	grep -q "FAIL macro temporal/history/bank.* has no clock" $(BUILD)/unclocked_history_bank.log

# The report must reject a layout with 3,000 more hold buffers, and count them.
clock-report-hold-bad: $(BUILD)/cts.odb
	DATABASE=$(BUILD)/cts.odb OUTPUT=$(BUILD)/extra_hold_buffers.odb $(OPENROAD) tests/cases/extra_hold_buffers.tcl
	! DATABASE=$(BUILD)/extra_hold_buffers.odb $(OPENROAD) scripts/clock_report.tcl > $(BUILD)/extra_hold_buffers.log 2>&1
	grep -q "FAIL [0-9,]* hold buffers, over 2948" $(BUILD)/extra_hold_buffers.log

# The tree stage's check must stop on a register that hangs above the leaves, and name it.
clock-leaves-bad: $(BUILD)/cts.odb
	! DATABASE=$(BUILD)/cts.odb $(OPENROAD) tests/cases/sink_above_leaves.tcl > $(BUILD)/sink_above_leaves.log 2>&1
	grep -q "FAIL 1 clock sinks hang above the leaves: .* on " $(BUILD)/sink_above_leaves.log

# hand-off views: abstract, netlist, parasitics, constraints of each mode, a timing model for each corner,
# the clock report and the GDS
HANDOFF := $(BUILD)/handoff
HANDOFF_RUN ?= $(notdir $(BUILD))
.PHONY: handoff check-views check-views-bad check-views-hold-bad check-views-tree-bad
handoff: $(HANDOFF)/SHA256SUMS
$(HANDOFF)/SHA256SUMS: $(BUILD)/final.gds flow/handoff.tcl flow/read_corner.tcl flow/tree_paths.tcl scripts/abstract_lef.py scripts/clock_summary.py \
                       constraints/func.sdc constraints/shift.sdc constraints/common.sdc
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	VIEW=abstract $(OPENROAD) flow/handoff.tcl > $(BUILD)/handoff_abstract.log 2>&1
	$(PYTHON_EXE) scripts/abstract_lef.py --lef $(BUILD)/abstract_bloated.lef --gds $(BUILD)/final.gds \
	    --lyt $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --keepout 20 --source $(BUILD)/final.odb \
	    --out $(HANDOFF)/prefetch_coordinator.lef
	for view in slow fast func shift; do \
	    VIEW=$$view $(OPENROAD) flow/handoff.tcl > $(BUILD)/handoff_$$view.log 2>&1 || { tail $(BUILD)/handoff_$$view.log; exit 1; }; \
	done
	DATABASE=$(BUILD)/final.odb EXTRACTED=1 $(OPENROAD) scripts/clock_report.tcl > $(BUILD)/handoff_clock.log 2>&1; \
	    status=$$?; $(PYTHON_EXE) scripts/clock_summary.py $(BUILD)/handoff_clock.log $(HANDOFF)/clock_report.txt \
	    --source $(BUILD)/final.odb --run $(HANDOFF_RUN) && exit $$status
	cp $(BUILD)/final.gds $(HANDOFF)/prefetch_coordinator.gds
	cd $(HANDOFF) && sha256sum prefetch_coordinator* clock_report.txt > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS

check-views: $(HANDOFF)/SHA256SUMS
	python3 scripts/check_views.py --build $(BUILD) --handoff $(HANDOFF) --work $(BUILD)/check_views --threads $(NUM_CORES)

# The check must reject an abstract with an obstruction in the keep-out, and say where.
check-views-bad: $(HANDOFF)/SHA256SUMS
	@mkdir -p $(BUILD)/check_views
	python3 tests/cases/keepout_obstruction.py $(HANDOFF)/prefetch_coordinator.lef $(BUILD)/check_views/keepout_obstruction.lef
	! python3 scripts/check_views.py --build $(BUILD) --handoff $(HANDOFF) --work $(BUILD)/check_views \
	    --lef $(BUILD)/check_views/keepout_obstruction.lef > $(BUILD)/check_views/keepout_obstruction.log 2>&1
	grep "^FAIL .*obstruction on M3 .* reaches into the keep-out" $(BUILD)/check_views/keepout_obstruction.log

# The check must reject views whose scan inputs arrive 200 ps early against the budget, and name the ports.
check-views-hold-bad: $(HANDOFF)/SHA256SUMS
	@mkdir -p $(BUILD)/check_views_hold_bad
	{ cat constraints/func.sdc; echo 'set_input_delay {*}$$core_outside -min -200 [get_ports {scan_en scan_in*}]'; } \
	    > $(BUILD)/check_views_hold_bad/early_scan.sdc
	! python3 scripts/check_views.py --build $(BUILD) --handoff $(HANDOFF) --work $(BUILD)/check_views_hold_bad \
	    --threads $(NUM_CORES) --sdc $(BUILD)/check_views_hold_bad/early_scan.sdc > $(BUILD)/check_views_hold_bad.log 2>&1
	grep "^FAIL FF scan hold: .* ps in the flat run, under the hand-off budget" $(BUILD)/check_views_hold_bad.log

# The check must reject a model whose latest rising clk sink lacks its macro's internal insertion, as
# write_timing_model wrote it, and name the model and the sink.
check-views-tree-bad: $(HANDOFF)/SHA256SUMS
	@mkdir -p $(BUILD)/check_views_tree_bad
	python3 tests/cases/tree_path_without_insertion.py $(HANDOFF) $(BUILD)/check_views_tree_bad/handoff
	! python3 scripts/check_views.py --build $(BUILD) --handoff $(BUILD)/check_views_tree_bad/handoff \
	    --work $(BUILD)/check_views_tree_bad --threads $(NUM_CORES) > $(BUILD)/check_views_tree_bad.log 2>&1
	grep "^FAIL FF clk rise max_clock_tree_path: .* ps in prefetch_coordinator_ff.lib against .* ps at .*macro/clk in the flat run" \
	    $(BUILD)/check_views_tree_bad.log

# layout picture of the final database, cells coloured by unit
PYTHON_EXE ?= python3
.PHONY: picture
picture: $(BUILD)/final.odb
	DATABASE=$(BUILD)/final.odb OUTPUT=$(BUILD)/picture.boxes $(OPENROAD) scripts/layout_picture.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/picture.boxes $(BUILD)/final.png

clock-report-final: $(BUILD)/final.odb
	DATABASE=$(BUILD)/final.odb EXTRACTED=1 $(OPENROAD) scripts/clock_report.tcl

# tree cells by level and master, hold buffers by the pins they serve, scan hops, and the clock network's power
# split on the last sign-off run's workload power
clock-census: $(BUILD)/final.odb
	DATABASE=$(BUILD)/final.odb OUTPUT=$(BUILD)/census $(OPENROAD) scripts/clock_census.tcl
	python3 scripts/clock_power.py $(BUILD)/census_cells.tsv build/signoff/prefetch_coordinator/power/instances.tsv \
	    > $(BUILD)/clock_power.txt

vt-mix: $(BUILD)/final.odb
	DATABASE=$(BUILD)/final.odb $(OPENROAD) scripts/vt_mix.tcl

# The check must reject a layout in which every third cell was swapped to SLVT.
vt-mix-bad: $(BUILD)/final.odb
	DATABASE=$(BUILD)/final.odb OUTPUT=$(BUILD)/slvt_heavy.odb $(OPENROAD) tests/cases/slvt_heavy.tcl
	! DATABASE=$(BUILD)/slvt_heavy.odb $(OPENROAD) scripts/vt_mix.tcl > $(BUILD)/slvt_heavy.log 2>&1
	grep -q "FAIL SLVT takes" $(BUILD)/slvt_heavy.log

channel-cells: $(BUILD)/final.odb
	DATABASE=$(BUILD)/final.odb $(OPENROAD) scripts/channel_cells.tcl

# The check must reject a layout with a spatial engine cell in a temporal channel.
channel-cells-bad: $(BUILD)/final.odb
	DATABASE=$(BUILD)/final.odb OUTPUT=$(BUILD)/spatial_in_channel.odb $(OPENROAD) tests/cases/spatial_in_channel.tcl
	! DATABASE=$(BUILD)/spatial_in_channel.odb $(OPENROAD) scripts/channel_cells.tcl > $(BUILD)/spatial_in_channel.log 2>&1
	grep -q "FAIL 1 cells of other units in the temporal channels: spatial/" $(BUILD)/spatial_in_channel.log

early: $(PLACED_ODB)
	signoff run signoff/prefetch_coordinator.toml --early $(PLACED_ODB)

ci-flow: global check-floorplan check-floorplan-bad early

include model/model.mk
include scripts/checks.mk
include flow/function_eco.mk

SIGNOFF_CONFIG := signoff/prefetch_coordinator.toml

.PHONY: bench ci counters-guard-bad

# the sources alone: lock, design description, testbench, coverage and mutants
BENCH_JOBS ?= $(NUM_CORES)
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(BENCH_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# The counters run must stop when its reads of the spatial ISSUED counter miss 0000ffff or 00010000.
# tests/cases/counters_past_carry.py runs it on a bench copy whose bulk phase ends past the carry.
BENCH_CASES := build/bench_cases
counters-guard-bad:
	@mkdir -p $(BENCH_CASES)
	! python3 tests/cases/counters_past_carry.py --out $(BENCH_CASES)/counters_past_carry --jobs $(NUM_CORES) \
	    > $(BENCH_CASES)/counters_past_carry.log 2>&1
	grep "^BENCH FAIL counters: ISSUED\[2\] read from .* without both 0000ffff and 00010000" $(BENCH_CASES)/counters_past_carry.log

# The whole level from the sources to GDS, the whole sign-off in both modes, and the project's own checks
# on the final layout. Every check runs even when an earlier one fails.
OWN_CHECKS := check-floorplan check-floorplan-final check-floorplan-bad clock-report-final clock-report-bad clock-report-hold-bad clock-leaves-bad vt-mix vt-mix-bad \
              channel-cells channel-cells-bad scan-shift scan-shift-bad four-state four-state-bad eco-bad detail-gate-bad \
              reroute-bad eco-buffer-bad eco-buffer-moved-bad eco-buffer-count-bad counters-guard-bad
.PHONY: signoff base-signoff own-checks
own-checks: $(OWN_CHECKS)
# The hand-off views are built first, since sign-off compares the committed release views with them.
# `make release` is the same run with sign-off's release bars, under which nothing may stay open.
SIGNOFF_ARGS ?=
.PHONY: release release-views
# The base's sign-off and the ECO's build and sign-off run side by side once the base layout is built.
signoff: final
	$(MAKE) --no-print-directory -k -j2 base-signoff eco-signoff
base-signoff: final
	$(MAKE) -j1 handoff; views=$$?; \
	    signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) --out build/signoff/prefetch_coordinator; \
	    status=$$?; \
	    $(MAKE) -j1 -k own-checks check-views check-views-bad check-views-hold-bad check-views-tree-bad && [ $$views -eq 0 ] && exit $$status
release:
	$(MAKE) signoff SIGNOFF_ARGS=--release

# The release views are copies of the hand-off views of the release run, committed so that the integrator
# has them without a run; each file names its generator in its header. release/ holds the ECO's views, and
# release/v1.2/ those of the base layout.
RELEASE_VIEWS := prefetch_coordinator.lef prefetch_coordinator_ss.lib prefetch_coordinator_ss_min.lib prefetch_coordinator_ff.lib \
                 prefetch_coordinator_ff_min.lib clock_report.txt
release-views: $(HANDOFF)/SHA256SUMS
	$(MAKE) -j1 --no-print-directory eco-handoff
	mkdir -p release/v1.2
	cp $(addprefix $(HANDOFF)/,$(RELEASE_VIEWS)) release/v1.2/
	cp $(addprefix $(ECO_LAYOUT)/handoff/,$(RELEASE_VIEWS)) release/

# the test command of continuous integration
# The bench runs beside the flow to global placement, on 6 threads against the flow's 8.
.PHONY: ci-parts
ci:
	$(MAKE) -j 4 BENCH_JOBS=6 PLACED_ODB=$(BUILD)/global.odb ci-parts
ci-parts: model bench proofs ci-flow eco-ci eco-bench-hint eco-bench-frozen

# Equivalence proofs of the mutants that no test can catch, each with its check on a wrong mutant. A proof and its
# check share one work folder, so the check waits for the proof.
PROOFS := mutant106 shadow_rows stride_banks filter_pointer record_reset clock_gates contention spatial_banks
.PHONY: proofs $(addprefix proof-,$(PROOFS)) $(addsuffix -bad,$(addprefix proof-,$(PROOFS)))
proofs: $(addprefix proof-,$(PROOFS)) $(addsuffix -bad,$(addprefix proof-,$(PROOFS)))
$(addsuffix -bad,$(addprefix proof-,$(PROOFS))): proof-%-bad: proof-%
	sh tests/proofs/$*/run.sh bad
$(addprefix proof-,$(PROOFS)): proof-%:
	sh tests/proofs/$*/run.sh
