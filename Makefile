# ============================================================================
# Makefile
# Synthesis, layout stages and checks of ipred
# ============================================================================

BUILD        ?= build/ipred
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF      ?= signoff
SIGNOFF_OUT  ?=

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
comma     := ,

export PLATFORM_DIR

.PHONY: model model_selftest cases cases_check lanes_cycles shapes_cycles transform_trace loop_trace port_latency loop_lanes all synth floorplan global_place slice_place detail_place picture \
        clock_tree global_route detail_route eco eco_bus gds views \
        slice_report check_floorplan equiv early signoff_quick ci check_tests \
        check_tests_slices mutant_proofs tools_check power_sources clock_report clock_report_fault filled_tracks filled_tracks_fault \
        abstract_check abstract_check_fault sim_checks corner_margin corner_margin_fault signoff clean FORCE

all: detail_place picture slice_report

include tools/flow.mk

# ----------------------------------------------------------------------------
# Reference model and bench cases
# ----------------------------------------------------------------------------

MODEL_BUILD := build/model
MODEL       := $(MODEL_BUILD)/ipred_model
MODEL_SRC   := $(wildcard model/*.c) model/ipred_model.h

$(MODEL): $(MODEL_SRC)
	@mkdir -p $(MODEL_BUILD)
	cc -O2 -std=c11 -Wall -Wextra -o $@ $(filter %.c,$(MODEL_SRC))
model: $(MODEL)

model_selftest: $(MODEL)
	$(MODEL) selftest

# The cases are generated into tests/cases and committed; cases_check fails
# when the committed files differ from what the model generates now
cases: $(MODEL)
	$(MODEL) gen tests/cases
	$(MODEL) check tests/cases

cases_check: $(MODEL)
	@rm -rf $(MODEL_BUILD)/cases
	$(MODEL) gen $(MODEL_BUILD)/cases
	$(MODEL) check tests/cases
	@for c in $$(ls $(MODEL_BUILD)/cases); do \
	  diff -r -q $(MODEL_BUILD)/cases/$$c tests/cases/$$c || { echo "tests/cases/$$c is stale"; exit 1; }; \
	done

# Throughput runs of the bench at other lane counts (design review, R1)
LANES_LIST  ?= 4 8 12
BENCH_FILES := $(shell python3 -c 'import json; d=json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
lanes_cycles:
	@for lanes in $(LANES_LIST); do \
	  dir=build/lanes$$lanes; mkdir -p $$dir; \
	  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module ipred_tb \
	    -DIPRED_LANES=$$lanes --Mdir $$dir/obj -o ipred_tb tb/models/*.sv $(BENCH_FILES) > $$dir/build.log 2>&1 \
	    || { tail -20 $$dir/build.log; exit 1; }; \
	  for test in workload vertical; do \
	    $$dir/obj/ipred_tb +test=$$test > $$dir/$$test.log 2>&1; \
	    grep -h -E '^(FIGURE|BENCH)' $$dir/$$test.log | sed "s/^/lanes $$lanes $$test: /"; \
	    grep -q '^BENCH PASS' $$dir/$$test.log || exit 1; \
	  done; \
	done

# Cycles a CU of each shape and split at the default LANES (design review,
# R2, R3 and R12). It stands outside the bench's runs, whose number the
# specification's limits cap at 12. The loop assertion can fire on SPs over 64
# samples, which the review lists as open, and would stop the run there.
# The run therefore raises the simulator's error limit and runs with
# +keep_going, so that every beat is still compared and the figures are
# printed. It fails on a differing beat and on any assertion failure.
shapes_cycles:
	@dir=build/shapes; mkdir -p $$dir; \
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 4 --top-module ipred_tb \
	  --Mdir $$dir/obj -o ipred_tb tb/models/*.sv $(BENCH_FILES) > $$dir/build.log 2>&1 \
	  || { tail -20 $$dir/build.log; exit 1; }; \
	$$dir/obj/ipred_tb +test=shapes +keep_going +verilator+error+limit+1000000 > $$dir/shapes.log 2>&1; \
	grep -h -E '^(FIGURE|BENCH)|ns\] [0-9]+ sample or write-back beats differed' $$dir/shapes.log; \
	failures=$$(grep -c 'Assertion failed in ipred_tb.dut' $$dir/shapes.log); \
	echo "loop assertion failures: $$failures"; \
	grep -q '^BENCH PASS' $$dir/shapes.log && test $$failures -eq 0

# Transform stages and transpose halves of the shapes run, traced by a
# monitor bound into the bench (run R36). Its cycle windows are those of
# the shapes case.
transform_trace:
	@dir=build/transform_trace; mkdir -p $$dir; \
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 4 --top-module ipred_tb \
	  --Mdir $$dir/obj -o ipred_tb tb/models/*.sv $(BENCH_FILES) tb/itx_trace.sv > $$dir/build.log 2>&1 \
	  || { tail -20 $$dir/build.log; exit 1; }; \
	$$dir/obj/ipred_tb +test=shapes +keep_going +verilator+error+limit+1000000 > $$dir/shapes.log 2>&1; \
	grep -h -E '^(TRACE [0-9]+ counters|FIGURE shape_cycles_32x32|BENCH)' $$dir/shapes.log; \
	grep -q '^BENCH PASS' $$dir/shapes.log

# Sub-partition loop lengths by SP shape over the bench's runs and the shapes
# run, from a monitor bound into the bench. The runs go on past the loop
# assertion and are stopped after ten minutes. A run that ends without the
# monitor's summary, or without BENCH PASS, fails the target.
LOOP_LANES  ?= 4
BENCH_RUNS  := $(shell python3 -c 'import json; print(" ".join(a.replace("+", "").replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')

# The traced benches are compiled without optimization, which takes about a
# minute instead of several. The 13 loop runs then take about a minute.
TRACE_BUILD := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 4 --top-module ipred_tb \
               -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

loop_trace:
	@dir=build/loop_trace$(LOOP_LANES); rm -rf $$dir/*.log; mkdir -p $$dir; \
	$(TRACE_BUILD) -DIPRED_LANES=$(LOOP_LANES) --Mdir $$dir/obj -o ipred_tb tb/models/*.sv $(BENCH_FILES) \
	  tb/sp_tags.sv tb/loop_trace.sv > $$dir/build.log 2>&1 || { tail -20 $$dir/build.log; exit 1; }; \
	logs=""; failed=0; \
	for run in $(BENCH_RUNS) test=shapes; do \
	  timeout 600 $$dir/obj/ipred_tb $$(echo +$$run | sed 's/,/ +/g') +keep_going +verilator+error+limit+1000000 \
	    > $$dir/$$run.log 2>&1 || echo "$$run: exit status $$?"; \
	  grep -q '^BENCH PASS' $$dir/$$run.log || failed=1; \
	  echo "$$run: $$(grep -h '^BENCH' $$dir/$$run.log | tail -1), $$(grep -c 'Assertion failed in ipred_tb.dut' $$dir/$$run.log) RTL assertion failures"; \
	  logs="$$logs $$dir/$$run.log"; \
	done; \
	echo "lanes $(LOOP_LANES)"; \
	tclsh scripts/trace_table.tcl loop $$logs && test $$failed -eq 0

# Latency from an SP's last group at the adders to its first sample beat, by
# SP shape, over the runs whose sample port is always ready. These runs also
# go on past the loop assertion, which the vertical run meets at eight lanes.
LANES ?= 4

port_latency:
	@dir=build/port_latency$(LANES); rm -rf $$dir/*.log; mkdir -p $$dir; \
	$(TRACE_BUILD) -DIPRED_LANES=$(LANES) --Mdir $$dir/obj -o ipred_tb tb/models/*.sv $(BENCH_FILES) \
	  tb/sp_tags.sv tb/port_latency_trace.sv > $$dir/build.log 2>&1 || { tail -20 $$dir/build.log; exit 1; }; \
	failed=0; \
	for test in workload vertical; do \
	  timeout 600 $$dir/obj/ipred_tb +test=$$test +keep_going +verilator+error+limit+1000000 \
	    > $$dir/$$test.log 2>&1 || echo "$$test: exit status $$?"; \
	  grep -q '^BENCH PASS' $$dir/$$test.log || failed=1; \
	  echo "$$test: $$(grep -h '^BENCH' $$dir/$$test.log | tail -1), $$(grep -c 'Assertion failed in ipred_tb.dut' $$dir/$$test.log) RTL assertion failures"; \
	done; \
	echo "lanes $(LANES)"; \
	tclsh scripts/trace_table.tcl latency $$dir/workload.log $$dir/vertical.log && test $$failed -eq 0

# The vertical run, whose left_edge and column_order cases put 16x4 and 4x16
# SPs after 4x4 SPs in coding-tree order, at each lane count that the
# specification allows. It runs without +keep_going, so the RTL's loop
# assertion stops the run. A run without BENCH PASS, with an assertion
# failure or without both cases passed fails the target.
LOOP_LANES_LIST ?= 4 8 12

loop_lanes:
	@failed=0; \
	for lanes in $(LOOP_LANES_LIST); do \
	  dir=build/loop_lanes$$lanes; rm -rf $$dir/*.log; mkdir -p $$dir; \
	  $(TRACE_BUILD) -DIPRED_LANES=$$lanes --Mdir $$dir/obj -o ipred_tb tb/models/*.sv $(BENCH_FILES) \
	    > $$dir/build.log 2>&1 || { tail -20 $$dir/build.log; exit 1; }; \
	  timeout 600 $$dir/obj/ipred_tb +test=vertical > $$dir/vertical.log 2>&1 || echo "lanes $$lanes: exit status $$?"; \
	  echo "lanes $$lanes: $$(grep -h '^BENCH' $$dir/vertical.log | tail -1), $$(grep -c 'Assertion failed in ipred_tb.dut' $$dir/vertical.log) RTL assertion failures"; \
	  grep -h -m 3 'Assertion failed in ipred_tb.dut' $$dir/vertical.log; \
	  grep -q '^BENCH PASS' $$dir/vertical.log || failed=1; \
	  test $$(grep -c 'Assertion failed in ipred_tb.dut' $$dir/vertical.log) -eq 0 || failed=1; \
	  for case in left_edge column_order; do \
	    grep -q "case $$case passed" $$dir/vertical.log || { echo "lanes $$lanes: case $$case did not pass"; failed=1; }; \
	  done; \
	done; \
	test $$failed -eq 0

# Margins of the corner copy at each unit's end over the bench's runs and
# the shapes run, from a monitor bound into the bench: the next unit's
# writes into the copied slots after the copy reads, and the next unit's
# first SP after the copy is in the corner registers. The monitor also
# asserts the environment that the mutant 93 proof assumes. A violation, a
# run without the monitor's summary or a run without BENCH PASS fails the
# target. CORNER_DEFINES tightens the required margins for the fault runs.
CORNER_LANES   ?= 4
CORNER_DEFINES ?=
CORNER_BUILD   ?= build/corner_margin$(CORNER_LANES)

corner_margin:
	@dir=$(CORNER_BUILD); rm -rf $$dir/*.log; mkdir -p $$dir; \
	$(TRACE_BUILD) -DIPRED_LANES=$(CORNER_LANES) $(CORNER_DEFINES) --Mdir $$dir/obj -o ipred_tb tb/models/*.sv \
	  $(BENCH_FILES) tb/corner_margin.sv > $$dir/build.log 2>&1 || { tail -20 $$dir/build.log; exit 1; }; \
	failed=0; \
	for run in $(BENCH_RUNS) test=shapes; do \
	  timeout 600 $$dir/obj/ipred_tb $$(echo +$$run | sed 's/,/ +/g') +keep_going +verilator+error+limit+1000000 \
	    > $$dir/$$run.log 2>&1 || echo "$$run: exit status $$?"; \
	  summary=$$(grep -h '^CORNER ' $$dir/$$run.log | tail -1); \
	  echo "$$run: $$(grep -h '^BENCH' $$dir/$$run.log | tail -1), $${summary:-no CORNER summary}"; \
	  grep -q '^BENCH PASS' $$dir/$$run.log || failed=1; \
	  echo "$$summary" | grep -q ' violations 0$$' || failed=1; \
	  if grep -q 'corner_margin: ' $$dir/$$run.log; then grep -h -m 3 'corner_margin: ' $$dir/$$run.log; failed=1; fi; \
	done; \
	echo "lanes $(CORNER_LANES)"; \
	test $$failed -eq 0

# The same runs must fail with each margin or environment window required
# beyond what the runs give, and with two SPs after each unit_end required
# to open a unit
CORNER_FAULTS := MARGIN_READ=100000:'slot written [0-9]+ cycles after its copy read, 100000 required' \
                 MARGIN_TAKE=100000:'accepted [0-9]+ cycles after the copy, 100000 required' \
                 QUIET=100000:'[0-9]+ cycles after (an accept|unit_end), 100000 required' \
                 OPENS=2:'does not open a unit'

corner_margin_fault:
	@for fault in $(CORNER_FAULTS); do \
	  define=$${fault%%:*}; pattern=$${fault#*:}; \
	  if $(MAKE) --no-print-directory corner_margin CORNER_BUILD=build/corner_margin_fault \
	       CORNER_DEFINES="-DCORNER_$$define" > build/corner_margin_$${define%=*}.log 2>&1; then \
	    echo "corner_margin_fault: CORNER_$$define passed"; exit 1; \
	  fi; \
	  grep -h -E "corner_margin: .*$$pattern" build/corner_margin_fault/*.log | head -1; \
	  grep -q -E "corner_margin: .*$$pattern" build/corner_margin_fault/*.log \
	    || { echo "corner_margin_fault: CORNER_$$define failed without its violation"; exit 1; }; \
	  echo "corner_margin_fault: CORNER_$$define failed as it must"; \
	done

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# A stage runs again when the content of its inputs changes, not their
# dates. Each stage's sum lists its files' hashes and the sum of the stage
# before, and is rewritten only when that list changes.
define inputs_sum
@mkdir -p $(@D)
@sha256sum $(1) > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

CONSTRAINTS  := constraints/func.sdc constraints/shift.sdc constraints/common.sdc constraints/resets.sdc
LAYOUT_SETUP := flow/settings/views.tcl flow/settings/floorplan.tcl flow/setup.tcl flow/checks.tcl flow/vt.tcl \
                $(CONSTRAINTS)

$(BUILD)/synth.sum: FORCE
	$(call inputs_sum,design.json $(RTL_FILES) $(CONSTRAINTS) $(SYNTH_INPUTS))

$(BUILD)/floorplan.sum: FORCE | $(BUILD)/synth.v
	$(call inputs_sum,$(BUILD)/synth.sum $(LAYOUT_SETUP) flow/floorplan.tcl flow/reserved_tracks.tcl \
	  flow/macros.tcl flow/power_grid.tcl flow/settings/power_grid.tcl flow/pins.tcl flow/scan_swap.tcl)

$(BUILD)/global_place.sum: FORCE | $(BUILD)/floorplan.odb
	$(call inputs_sum,$(BUILD)/floorplan.sum $(LAYOUT_SETUP) flow/settings/placement.tcl \
	  flow/global_place.tcl flow/scan_stitch.tcl)

$(BUILD)/slice_place.sum: FORCE | $(BUILD)/global_place.odb
	$(call inputs_sum,$(BUILD)/global_place.sum $(LAYOUT_SETUP) flow/settings/placement.tcl \
	  flow/settings/slices.tcl flow/slice_place.tcl)

$(BUILD)/detail_place.sum: FORCE | $(BUILD)/slice_place.odb
	$(call inputs_sum,$(BUILD)/slice_place.sum $(LAYOUT_SETUP) flow/settings/placement.tcl \
	  flow/detail_place.tcl)

$(BUILD)/clock_tree.sum: FORCE | $(BUILD)/detail_place.odb
	$(call inputs_sum,$(BUILD)/detail_place.sum $(LAYOUT_SETUP) flow/settings/placement.tcl \
	  flow/settings/clock_tree.tcl flow/clock_tree.tcl flow/scan_reorder.tcl $(LAYOUT_HOOKS))

$(BUILD)/global_route.sum: FORCE | $(BUILD)/clock_tree.odb
	$(call inputs_sum,$(BUILD)/clock_tree.sum $(LAYOUT_SETUP) flow/settings/placement.tcl \
	  flow/settings/clock_tree.tcl flow/settings/routing.tcl flow/global_route.tcl $(LAYOUT_HOOKS))

$(BUILD)/detail_route.sum: FORCE | $(BUILD)/global_route.odb
	$(call inputs_sum,$(BUILD)/global_route.sum $(LAYOUT_SETUP) flow/settings/placement.tcl \
	  flow/settings/clock_tree.tcl flow/settings/routing.tcl flow/detail_route.tcl flow/clock_balance.tcl \
	  $(LAYOUT_HOOKS))

$(BUILD)/eco.sum: FORCE | $(BUILD)/detail_route.odb
	$(call inputs_sum,$(BUILD)/detail_route.sum $(LAYOUT_SETUP) flow/settings/placement.tcl \
	  flow/settings/clock_tree.tcl flow/settings/routing.tcl flow/eco.tcl $(LAYOUT_HOOKS))

$(BUILD)/eco_shift.sum: FORCE | $(BUILD)/eco.odb
	$(call inputs_sum,$(BUILD)/eco.sum $(LAYOUT_SETUP) flow/settings/placement.tcl \
	  flow/settings/clock_tree.tcl flow/settings/routing.tcl flow/eco.tcl $(LAYOUT_HOOKS))

$(BUILD)/eco_bus.sum: FORCE | $(BUILD)/eco_shift.odb
	$(call inputs_sum,$(BUILD)/eco_shift.sum $(LAYOUT_SETUP) flow/settings/placement.tcl \
	  flow/settings/clock_tree.tcl flow/settings/routing.tcl flow/eco_bus.tcl flow/frame_store_bus.tcl \
	  $(LAYOUT_HOOKS))

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# Each stage reads the one before and writes a database and a DEF
define layout_stage
@echo "$(1) into $(BUILD)/$(1).odb"
@LAYOUT_BUILD=$(BUILD) LAYOUT_SDC=constraints/func.sdc $(2) \
  $(LAYOUT_RUN) flow/$(1).tcl > $(BUILD)/$(1).log 2>&1 || (tail -30 $(BUILD)/$(1).log; exit 1)
@grep -h -E '^(worst slack|tns|Design area|slvt_share|scan_|slice_|reserved_)' $(BUILD)/$(1).log || true
endef

synth: $(BUILD)/synth.v

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sum
	$(call layout_stage,floorplan,LAYOUT_NETLIST=$(BUILD)/synth.v)
floorplan: $(BUILD)/floorplan.odb

$(BUILD)/global_place.odb: $(BUILD)/global_place.sum
	$(call layout_stage,global_place,LAYOUT_FROM=$(BUILD)/floorplan.odb)
global_place: $(BUILD)/global_place.odb

$(BUILD)/slice_place.odb: $(BUILD)/slice_place.sum
	$(call layout_stage,slice_place,LAYOUT_FROM=$(BUILD)/global_place.odb)
slice_place: $(BUILD)/slice_place.odb

$(BUILD)/detail_place.odb: $(BUILD)/detail_place.sum
	$(call layout_stage,detail_place,LAYOUT_FROM=$(BUILD)/slice_place.odb)
detail_place: $(BUILD)/detail_place.odb

$(BUILD)/clock_tree.odb: $(BUILD)/clock_tree.sum
	$(call layout_stage,clock_tree,LAYOUT_FROM=$(BUILD)/detail_place.odb LAYOUT_THREADS=$(THREADS))
	@grep -h -E '^(clock_tree|clock_arrival|unread_inputs|repair_cells|scan_reorder)' $(BUILD)/clock_tree.log || true
clock_tree: $(BUILD)/clock_tree.odb

$(BUILD)/global_route.odb: $(BUILD)/global_route.sum
	$(call layout_stage,global_route,LAYOUT_FROM=$(BUILD)/clock_tree.odb LAYOUT_THREADS=$(THREADS))
	@grep -h -E '^(overflow|global_route:|repair_cells)' $(BUILD)/global_route.log || true
global_route: $(BUILD)/global_route.odb

$(BUILD)/detail_route.odb: $(BUILD)/detail_route.sum
	$(call layout_stage,detail_route,LAYOUT_FROM=$(BUILD)/global_route.odb LAYOUT_THREADS=$(THREADS))
	@grep -h -E '^(clock_balance|route_violations|antenna_nets|repair_cells)' $(BUILD)/detail_route.log || true
detail_route: $(BUILD)/detail_route.odb

# The last repair, as a stage on the routed database
$(BUILD)/eco.odb: $(BUILD)/eco.sum
	$(call layout_stage,eco,LAYOUT_FROM=$(BUILD)/detail_route.odb LAYOUT_THREADS=$(THREADS))
	@grep -h -E '^(route_violations|antenna_nets|eco_cells)' $(BUILD)/eco.log || true
eco: $(BUILD)/eco.odb

# The same repair in shift mode, for the hold of the scan paths that only
# that mode times, with the functional constraints timed beside it so that
# no shift-mode hold cell takes a functional path's setup slack. It comes
# before the bus rounds, because it times the functional side without the
# bus, and its hold cells took the bus rounds' margin on a loader path when
# it came after them (run R35).
$(BUILD)/eco_shift.odb: $(BUILD)/eco_shift.sum
	@echo "eco_shift into $(BUILD)/eco_shift.odb"
	@LAYOUT_BUILD=$(BUILD) LAYOUT_SDC=constraints/shift.sdc LAYOUT_FUNC_SDC=constraints/func.sdc \
	  LAYOUT_FROM=$(BUILD)/eco.odb LAYOUT_STAGE=eco_shift \
	  LAYOUT_THREADS=$(THREADS) $(LAYOUT_RUN) flow/eco.tcl > $(BUILD)/eco_shift.log 2>&1 \
	  || (tail -30 $(BUILD)/eco_shift.log; exit 1)
	@grep -h -E '^(worst slack|tns|Design area|slvt_share|route_violations|antenna_nets|eco_cells)' \
	  $(BUILD)/eco_shift.log || true

# Setup repair with the top's bus on the reserved M7 tracks, last
$(BUILD)/eco_bus.odb: $(BUILD)/eco_bus.sum
	$(call layout_stage,eco_bus,LAYOUT_FROM=$(BUILD)/eco_shift.odb LAYOUT_THREADS=$(THREADS))
	@grep -h -E '^(bus_|open_setup|route_violations|eco_cells)' $(BUILD)/eco_bus.log || true
eco_bus: $(BUILD)/eco_bus.odb

# The routed design that the sign-off reads
$(BUILD)/final.def: $(BUILD)/eco_bus.odb
	cp $(BUILD)/eco_bus.def $@

# Hand-off views: netlist, LEF, SDC and SPEF with the reserved tracks open,
# and Liberty with them filled, at each corner. The abstract is checked
# for open reserved tracks each time the views are made.
VIEWS := $(foreach corner,slow fast,$(BUILD)/views/ipred_$(corner).lib $(BUILD)/views/ipred_$(corner).spef) \
         $(BUILD)/views/ipred.lef
VIEW_INPUTS := $(BUILD)/eco_bus.odb flow/views.tcl flow/frame_store_bus.tcl $(LAYOUT_HOOKS) constraints/views.sdc
define view_run
@mkdir -p $(@D)
LAYOUT_BUILD=$(BUILD) LAYOUT_SDC=constraints/$(if $(filter lib,$(2)),views,func).sdc LAYOUT_FROM=$(BUILD)/eco_bus.odb \
  LAYOUT_CORNER=$(1) LAYOUT_VIEW=$(2) $(LAYOUT_RUN) flow/views.tcl > $(BUILD)/views_$(1)_$(2).log 2>&1 \
  || (tail -20 $(BUILD)/views_$(1)_$(2).log; exit 1)
endef
$(BUILD)/views/ipred_%.lib: $(VIEW_INPUTS)
	$(call view_run,$*,lib)
$(BUILD)/views/ipred_%.spef: $(VIEW_INPUTS)
	$(call view_run,$*,spef)
$(BUILD)/views/ipred.lef: $(VIEW_INPUTS)
	$(call view_run,slow,abstract)
	@grep -h '^abstract' $(BUILD)/views_slow_abstract.log
views: $(VIEWS) abstract_check

# GDS merge in KLayout, whose technology file names the LEFs relative to the
# DEF's folder. The fakeram macros have abstracts alone and stay empty.
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
            $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
            $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(GDS_LEFS) --reference-dir $(BUILD)

$(BUILD)/final.gds: $(BUILD)/final.def $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=ipred -rd in_def=$(BUILD)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/gds.log 2>&1 || (tail -20 $(BUILD)/gds.log; exit 1)
	@grep -h -E '^\[(ERROR|WARNING)\]' $(BUILD)/gds.log || true
gds: $(BUILD)/final.gds

$(BUILD)/detail_place.png: $(BUILD)/detail_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/detail_place.def PICTURE_PNG=$@ PICTURE_WIDTH=1600 \
	  openroad -exit -no_splash flow/picture.tcl > $(BUILD)/picture.log 2>&1 || (tail -20 $(BUILD)/picture.log; exit 1)
	@test -s $@
picture: $(BUILD)/detail_place.png

# The small picture at the head of the README, made from the routed design
doc/layout.png: $(BUILD)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=640 \
	  openroad -exit -no_splash flow/picture.tcl > $(BUILD)/picture_doc.log 2>&1 || (tail -20 $(BUILD)/picture_doc.log; exit 1)
	@test -s $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Sliced registers against their sites, on the latest placement
SLICE_STAGE ?= detail_place
slice_report: $(BUILD)/$(SLICE_STAGE).odb
	LAYOUT_BUILD=$(BUILD) LAYOUT_SDC=constraints/func.sdc LAYOUT_FROM=$(BUILD)/$(SLICE_STAGE).odb \
	SLICE_SITES=$(BUILD)/slice_sites.txt SLICE_REPORT=$(BUILD)/slice_report_$(SLICE_STAGE).txt \
	  $(LAYOUT_RUN) flow/slice_report.tcl > $(BUILD)/slice_report.log 2>&1 || (tail -5 $(BUILD)/slice_report.log; exit 1)
	@grep -h '^slice_report' $(BUILD)/slice_report.log

# Floorplan and scan targets on the placed DEF. By default the slice
# placement is read, the first stage at which the macros' port registers
# stand in line with their pins, which the orientation step judges. On
# R41's global placement that step fails for the left-template macro.
CHECK_STAGE ?= slice_place
check_floorplan: $(BUILD)/$(CHECK_STAGE).odb
	CHECK_DEF=$(BUILD)/$(CHECK_STAGE).def CHECK_NETLIST=$(BUILD)/synth.v \
	CHECK_LEGAL=$(if $(filter detail_place eco eco_shift eco_bus,$(CHECK_STAGE)),1,0) \
	  openroad -exit -no_splash scripts/check_floorplan.tcl > $(BUILD)/check_floorplan.log 2>&1 \
	  || (grep -E '^(PASS|FAIL|  )' $(BUILD)/check_floorplan.log; exit 1)
	@grep -E '^(PASS|FAIL|  )' $(BUILD)/check_floorplan.log

# The placed netlist proved equal to the RTL
$(BUILD)/global_place_equiv.v: $(BUILD)/global_place.odb flow/equiv_netlist.tcl
	LAYOUT_BUILD=$(BUILD) LAYOUT_SDC=constraints/func.sdc LAYOUT_FROM=$(BUILD)/global_place.odb EQUIV_NETLIST=$@ \
	  $(LAYOUT_RUN) flow/equiv_netlist.tcl > $(BUILD)/equiv_netlist.log 2>&1 || (tail -20 $(BUILD)/equiv_netlist.log; exit 1)
equiv: $(BUILD)/equiv/pass

# Constraints and taps of every mode on the placed DEF
SIGNOFF_RUN = $(SIGNOFF) run -j $(THREADS) $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT)) signoff/ipred.toml

early: $(BUILD)/global_place.odb
	$(SIGNOFF_RUN) --early $(BUILD)/global_place.def

# Supply feed points under the top's bumps, for the IR drop check, from the
# routed outline
SOURCES_DEF ?= $(BUILD)/final.def
power_sources: $(SOURCES_DEF)
	SOURCES_DEF=$(SOURCES_DEF) SOURCES_OUT=signoff/ipred.power.toml \
	  openroad -exit -no_splash scripts/power_sources.tcl > $(BUILD)/power_sources.log 2>&1 \
	  || (tail -5 $(BUILD)/power_sources.log; exit 1)
	@grep -h '^power_sources' $(BUILD)/power_sources.log

signoff_quick:
	$(SIGNOFF_RUN) --only lock,design,bench,coverage

# The project's own checks, each seen to fail on a damaged input. The stage
# checks of the flow must each stop their fault. The floorplan faults damage
# one thing for each check, and every check must fail, the reserved-track
# check also on a routed signal wire. The slice fault moves
# one site by 5 um.
check_tests: $(BUILD)/global_place.odb
	LAYOUT_BUILD=$(BUILD) LAYOUT_SDC=constraints/func.sdc LAYOUT_FROM=$(BUILD)/global_place.odb \
	  $(LAYOUT_RUN) tests/cases/flow/stage_checks.tcl > $(BUILD)/stage_checks.log 2>&1 \
	  || (grep -E 'stopped|STOPPED' $(BUILD)/stage_checks.log; exit 1)
	@grep -E 'stopped|STOPPED' $(BUILD)/stage_checks.log
	CHECK_DEF=$(BUILD)/global_place.def CHECK_NETLIST=$(BUILD)/synth.v \
	CHECK_FAULTS=tests/cases/floorplan/faults.tcl \
	  openroad -exit -no_splash scripts/check_floorplan.tcl > $(BUILD)/check_faults.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(BUILD)/check_faults.log; \
	  test $$status -ne 0 && test $$(grep -c '^FAIL' $(BUILD)/check_faults.log) -eq 8 \
	    && grep -q '^  scan_en has M7 metal on a reserved track' $(BUILD)/check_faults.log

check_tests_slices: $(BUILD)/detail_place.odb
	awk 'NR == 2 { $$2 = $$2 + 5.0 } { print }' $(BUILD)/slice_sites.txt > $(BUILD)/slice_sites_fault.txt
	LAYOUT_BUILD=$(BUILD) LAYOUT_SDC=constraints/func.sdc LAYOUT_FROM=$(BUILD)/detail_place.odb \
	SLICE_SITES=$(BUILD)/slice_sites_fault.txt SLICE_REPORT=$(BUILD)/slice_report_fault.txt \
	  $(LAYOUT_RUN) flow/slice_report.tcl > $(BUILD)/slice_fault.log 2>&1; \
	  status=$$?; grep -h '^slice_report' $(BUILD)/slice_fault.log; \
	  test $$status -ne 0 && grep -q ' 1 over ' $(BUILD)/slice_fault.log

# ----------------------------------------------------------------------------
# Own checks of the layout
# ----------------------------------------------------------------------------

# The scan shift simulation takes its expected streams from a layout and
# its stitch order, and the netlist under test is written from the same
# layout. CI runs it on the placed design, sign-off on the routed one.
CHECKS_BUILD     ?= $(BUILD)/checks
SCAN_DEF         ?= $(BUILD)/final.def
SCAN_CHAINS      ?= $(BUILD)/clock_tree/scan_chains.txt
SCAN_BUILD       := $(CHECKS_BUILD)/scan
SCAN_NETLIST     ?= $(SCAN_BUILD)/layout.v
SCAN_FAULT_BUILD := $(CHECKS_BUILD)/scan_fault

include tools/checks.mk

$(SCAN_BUILD)/scan_expect.svh $(SCAN_BUILD)/layout.v &: $(SCAN_DEF) $(SCAN_CHAINS) scripts/scan_expect.tcl
	@mkdir -p $(SCAN_BUILD)
	SCAN_DEF=$(SCAN_DEF) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_EXPECT=$(SCAN_BUILD)/scan_expect.svh \
	SCAN_NETLIST_OUT=$(SCAN_BUILD)/layout.v \
	  openroad -exit -no_splash -threads $(THREADS) scripts/scan_expect.tcl > $(SCAN_BUILD)/scan_expect.log 2>&1 \
	  || { grep '^scan_expect\|Error' $(SCAN_BUILD)/scan_expect.log; exit 1; }

# The stitch order with two flops of chain 5 exchanged must stop the
# expectation. The damaged layout for the shift run is written alongside.
$(SCAN_FAULT_BUILD)/scan_expect.svh $(SCAN_FAULT_BUILD)/layout.v &: $(SCAN_DEF) $(SCAN_CHAINS) \
    scripts/scan_expect.tcl tests/cases/checks/scan_faults.tcl
	@mkdir -p $(SCAN_FAULT_BUILD)
	awk '/^chain / { chain = $$2; row = 0 } /^  / && chain == 5 { row++ } \
	  chain == 5 && row == 40 { held = $$0; next } { print } chain == 5 && row == 41 { print held }' \
	  $(SCAN_CHAINS) > $(SCAN_FAULT_BUILD)/scan_chains_exchanged.txt
	SCAN_DEF=$(SCAN_DEF) SCAN_CHAINS=$(SCAN_FAULT_BUILD)/scan_chains_exchanged.txt \
	SCAN_EXPECT=$(SCAN_FAULT_BUILD)/exchanged.svh \
	  openroad -exit -no_splash -threads $(THREADS) scripts/scan_expect.tcl > $(SCAN_FAULT_BUILD)/exchanged.log 2>&1; \
	  status=$$?; grep -h 'breaks\|do not follow' $(SCAN_FAULT_BUILD)/exchanged.log; \
	  test $$status -ne 0 && grep -q '^scan_expect: chain 5 breaks before position 39' $(SCAN_FAULT_BUILD)/exchanged.log
	SCAN_DEF=$(SCAN_DEF) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_EXPECT=$(SCAN_FAULT_BUILD)/scan_expect.svh \
	SCAN_NETLIST_OUT=$(SCAN_FAULT_BUILD)/layout.v SCAN_FAULTS=tests/cases/checks/scan_faults.tcl \
	  openroad -exit -no_splash -threads $(THREADS) scripts/scan_expect.tcl > $(SCAN_FAULT_BUILD)/scan_expect.log 2>&1 \
	  || { grep '^scan_expect\|Error' $(SCAN_FAULT_BUILD)/scan_expect.log; exit 1; }

# Skew and insertion delay at the port registers and over all registers,
# one corner a run, since latencies mix with several corners loaded
CLOCK_DEF   ?= $(BUILD)/final.def
CLOCK_SPEF_SS ?=
CLOCK_SPEF_FF ?=
CLOCK_BUILD := $(CHECKS_BUILD)/clock

# One corner: $(call clock_run,NAME,CORNER,DEF,MORE VARIABLES)
define clock_run
@mkdir -p $(CLOCK_BUILD)
CLOCK_DEF=$(3) CLOCK_SPEF=$(CLOCK_SPEF_$(2)) CLOCK_CORNER=$(2) $(4) \
  openroad -exit -no_splash -threads $(THREADS) scripts/clock_report.tcl > $(CLOCK_BUILD)/$(1).log 2>&1; \
  status=$$?; echo "$(1): exit $$status"; grep -h '^clock_report\|^clock \|^clk \|^pclk \|^PASS\|^FAIL\|Error' $(CLOCK_BUILD)/$(1).log; \
  echo $$status > $(CLOCK_BUILD)/$(1).status
endef

clock_report: $(CLOCK_DEF)
	$(call clock_run,ss,SS,$(CLOCK_DEF))
	$(call clock_run,ff,FF,$(CLOCK_DEF))
	@test $$(cat $(CLOCK_BUILD)/ss.status) -eq 0 && test $$(cat $(CLOCK_BUILD)/ff.status) -eq 0

# The placed DEF before the tree has no clock buffers, so the clk skew must
# fail. The 52 pclk registers can stay within the bar on a bare net (14.7
# ps on R12's placement), so pclk's skew is not required to fail there; the
# same bar check serves both clocks. Constraints without pclk must fail for
# the missing clock and for the APB registers that no clock reaches.
CLOCK_FAULT_DEF ?= $(BUILD)/detail_place.def

clock_report_fault: $(CLOCK_FAULT_DEF) $(CLOCK_DEF)
	$(call clock_run,no_tree,SS,$(CLOCK_FAULT_DEF))
	$(call clock_run,no_pclk,SS,$(CLOCK_DEF),CLOCK_SDC=tests/cases/checks/clock_no_pclk.sdc)
	@test $$(cat $(CLOCK_BUILD)/no_tree.status) -ne 0 && grep -q '^FAIL clk skew' $(CLOCK_BUILD)/no_tree.log
	@test $$(cat $(CLOCK_BUILD)/no_pclk.status) -ne 0 && grep -q '^FAIL pclk is a clock' $(CLOCK_BUILD)/no_pclk.log \
	  && grep -q '^FAIL every register clock pin' $(CLOCK_BUILD)/no_pclk.log

# Timing with every reserved M7 track filled by the top's frame-store bus
# (design review, S3), one corner a run, since latencies mix with several
# corners loaded
FILL_DEF   ?= $(BUILD)/final.def
FILL_BUILD := $(CHECKS_BUILD)/filled

# One corner: $(call fill_run,NAME,CORNER,DEF,FILLED)
define fill_run
@mkdir -p $(FILL_BUILD)
FILL_DEF=$(3) FILL_CORNER=$(2) FILL_TRACKS=$(4) FILL_OUT=$(FILL_BUILD) \
  openroad -exit -no_splash -threads $(THREADS) scripts/filled_tracks.tcl > $(FILL_BUILD)/$(1).log 2>&1; \
  status=$$?; echo "$(1): exit $$status"; grep -h '^filled_tracks\|^PASS\|^FAIL\|Error' $(FILL_BUILD)/$(1).log; \
  echo $$status > $(FILL_BUILD)/$(1).status
endef

filled_tracks: $(FILL_DEF)
	$(call fill_run,ss_open,SS,$(FILL_DEF),0)
	$(call fill_run,ss,SS,$(FILL_DEF),1)
	$(call fill_run,ff_open,FF,$(FILL_DEF),0)
	$(call fill_run,ff,FF,$(FILL_DEF),1)
	@for run in ss_open ss ff_open ff; do test $$(cat $(FILL_BUILD)/$$run.status) -eq 0 || exit 1; done

# With the reserved tracks' obstructions moved to M6, no track is found and
# the run must fail before it extracts
filled_tracks_fault: $(FILL_DEF)
	@mkdir -p $(FILL_BUILD)
	sed 's/^    - LAYER M7 RECT/    - LAYER M6 RECT/' $(FILL_DEF) > $(FILL_BUILD)/no_reserved.def
	$(call fill_run,no_reserved,SS,$(FILL_BUILD)/no_reserved.def,1)
	@test $$(cat $(FILL_BUILD)/no_reserved.status) -ne 0 && \
	  grep -q '^FAIL reserved M7 tracks found: 0' $(FILL_BUILD)/no_reserved.log

# Reserved M7 tracks left open by the abstract
ABSTRACT_LEF   ?= $(BUILD)/views/ipred.lef
ABSTRACT_BUILD := $(CHECKS_BUILD)/abstract

# One abstract: $(call abstract_run,NAME,LEF)
define abstract_run
@mkdir -p $(ABSTRACT_BUILD)
ABSTRACT_LEF=$(2) openroad -exit -no_splash scripts/check_abstract.tcl > $(ABSTRACT_BUILD)/$(1).log 2>&1; \
  status=$$?; echo "$(1): exit $$status"; grep -h '^PASS\|^FAIL\|^  \|Error' $(ABSTRACT_BUILD)/$(1).log; \
  echo $$status > $(ABSTRACT_BUILD)/$(1).status
endef

abstract_check: $(ABSTRACT_LEF)
	$(call abstract_run,delivered,$(ABSTRACT_LEF))
	@test $$(cat $(ABSTRACT_BUILD)/delivered.status) -eq 0

# An abstract written from the routed database as it stands keeps every
# reserved track's obstruction and must fail on all of them. The delivered
# abstract with one M7 obstruction added over the third reserved track must
# fail on that track alone.
abstract_check_fault: $(BUILD)/eco_bus.odb $(ABSTRACT_LEF)
	@mkdir -p $(ABSTRACT_BUILD)
	LAYOUT_FROM=$(BUILD)/eco_bus.odb ABSTRACT_OUT=$(ABSTRACT_BUILD)/kept.lef \
	  $(LAYOUT_RUN) tests/cases/checks/abstract_kept.tcl > $(ABSTRACT_BUILD)/kept_write.log 2>&1 \
	  || (tail -20 $(ABSTRACT_BUILD)/kept_write.log; exit 1)
	$(call abstract_run,kept,$(ABSTRACT_BUILD)/kept.lef)
	awk '{ print } /^  OBS/ && !done { print "    LAYER M7 ;"; print "      RECT 0.384 80 0.416 81 ;"; done = 1 }' \
	  $(ABSTRACT_LEF) > $(ABSTRACT_BUILD)/one_track.lef
	$(call abstract_run,one_track,$(ABSTRACT_BUILD)/one_track.lef)
	@test $$(cat $(ABSTRACT_BUILD)/kept.status) -ne 0 && \
	  grep -q '^FAIL reserved M7 tracks left open: 0 of ' $(ABSTRACT_BUILD)/kept.log
	@test $$(cat $(ABSTRACT_BUILD)/one_track.status) -ne 0 && \
	  awk '/^FAIL reserved M7 tracks left open:/ && $$7 == $$9 - 1 { found = 1 } END { exit !found }' \
	    $(ABSTRACT_BUILD)/one_track.log && \
	  grep -q '^  track at x = 0.400 um blocked' $(ABSTRACT_BUILD)/one_track.log

# The simulations on the placed design, quick enough for CI
SIM_CHECKS := SCAN_DEF=$(BUILD)/global_place.def SCAN_CHAINS=$(BUILD)/scan_chains.txt
sim_checks: $(BUILD)/global_place.odb
	$(MAKE) --no-print-directory $(SIM_CHECKS) scan_shift reset_x reset_x_netlist scan_shift_fault reset_x_fault

# ----------------------------------------------------------------------------
# Proofs of surviving mutants
# ----------------------------------------------------------------------------

# Each harness compares a module with a copy that carries one mutant of the
# sign-off's draw, or proves an environment fact that such a comparison
# assumes. The proof task must pass and the fault task, which drops the
# assumption or checks a false claim, must fail with a trace. A timeout or
# an undecided proof fails the target. The draw numbers its mutants afresh
# when the RTL changes, and the m105 harnesses keep the number that mutant
# 104 had in the draw on the RTL before R27.
FORMAL_BUILD  := build/formal
MUTANT_COPIES := $(FORMAL_BUILD)/mutants/apred_array_m5.sv $(FORMAL_BUILD)/mutants/apred_loader_m94.sv \
                 $(FORMAL_BUILD)/mutants/seq_bank_rd_m104.sv $(FORMAL_BUILD)/mutants/apred_loader_m93.sv
MUTANT_PROOFS := m105_bank_rd m105_requests m94_parser m94_first_desc m94_loader m5_project m93_loader

$(FORMAL_BUILD)/mutants/apred_array_m5.sv: rtl/apred_array.sv tests/formal/mutate.tcl
	tclsh tests/formal/mutate.tcl 5 $(@D)
$(FORMAL_BUILD)/mutants/apred_loader_m94.sv: rtl/apred_loader.sv tests/formal/mutate.tcl
	tclsh tests/formal/mutate.tcl 94 $(@D)
$(FORMAL_BUILD)/mutants/seq_bank_rd_m104.sv: rtl/seq_bank_rd.sv tests/formal/mutate.tcl
	tclsh tests/formal/mutate.tcl 104 $(@D)
$(FORMAL_BUILD)/mutants/apred_loader_m93.sv: rtl/apred_loader.sv tests/formal/mutate.tcl
	tclsh tests/formal/mutate.tcl 93 $(@D)

mutant_proofs: $(MUTANT_COPIES)
	@failed=0; \
	for proof in $(MUTANT_PROOFS); do \
	  sby -f tests/formal/$$proof.sby --prefix $(FORMAL_BUILD)/$$proof proof > $(FORMAL_BUILD)/$$proof.proof.log 2>&1; \
	  proof_status=$$?; \
	  sby -f tests/formal/$$proof.sby --prefix $(FORMAL_BUILD)/$$proof fault > $(FORMAL_BUILD)/$$proof.fault.log 2>&1; \
	  fault_status=$$?; \
	  seconds=$$(awk '{ print $$3 }' $(FORMAL_BUILD)/$${proof}_proof/status 2>/dev/null); \
	  if [ $$proof_status -eq 0 ] && [ $$fault_status -eq 2 ]; then \
	    echo "mutant_proofs: $$proof proved in $$seconds s, fault task failed as it must"; \
	  else \
	    echo "mutant_proofs: $$proof FAILED (proof exit $$proof_status, fault exit $$fault_status, 2 expected)"; \
	    failed=1; \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "mutant_proofs: PASS"; else echo "mutant_proofs: FAIL"; exit 1; fi

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The feed points of the IR check from the routed outline, then the
# sign-off command in full on the routed design, then the hand-off views and
# the project's own checks of what it does not measure, on the same design,
# and the runs that show each of them failing on a damaged input. Misses of
# the command that signoff/pending lists leave its verdict OPEN. Every step
# runs, and the target fails when any of them fails.
SIGNOFF_JOBS ?= 3

# The clock report reads the sign-off's extraction of each corner, since
# the estimate from placement read up to 14 ps more skew on R14's routed
# tree than its extracted wires
SIGNOFF_DIR  := $(or $(SIGNOFF_OUT),build/signoff/ipred)
SIGNOFF_SPEF := CLOCK_SPEF_SS=$(SIGNOFF_DIR)/parasitics/SS.spef CLOCK_SPEF_FF=$(SIGNOFF_DIR)/parasitics/FF.spef
SIGNOFF_RECORD ?=
OWN_CHECKS := views scan_shift reset_x reset_x_netlist clock_report shapes_cycles filled_tracks scan_shift_fault \
              reset_x_fault clock_report_fault filled_tracks_fault abstract_check_fault corner_margin \
              corner_margin_fault
signoff: $(BUILD)/final.def $(BUILD)/final.gds
	@failed=0; \
	echo "=== power_sources"; \
	$(MAKE) --no-print-directory power_sources SOURCES_DEF=$(BUILD)/final.def \
	  || { failed=$$((failed + 1)); echo "=== power_sources failed"; }; \
	git diff --quiet HEAD -- signoff/ipred.power.toml 2> /dev/null; \
	case $$? in \
	  0) echo "power_sources: signoff/ipred.power.toml is as committed";; \
	  1) echo "power_sources: signoff/ipred.power.toml differs from the committed file";; \
	  *) echo "power_sources: signoff/ipred.power.toml not compared, no commit to compare with";; \
	esac; \
	echo "=== signoff"; \
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT)) $(if $(SIGNOFF_RECORD),--record) \
	  signoff/ipred.toml \
	  || { failed=$$((failed + 1)); echo "=== signoff failed"; }; \
	for step in $(OWN_CHECKS) "slice_report SLICE_STAGE=eco_bus" "check_floorplan CHECK_STAGE=eco_bus"; do \
	  case $$step in clock_report) step="clock_report $(SIGNOFF_SPEF)";; esac; \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "=== $$step failed"; }; \
	done; \
	echo "sign-off: $$failed steps failed"; \
	test $$failed -eq 0

# Continuous integration: every step runs, and a summary line closes it
CI_STEPS := tools_check model_selftest cases_check loop_lanes signoff_quick global_place equiv early check_floorplan \
            check_tests sim_checks
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)

FORCE:
