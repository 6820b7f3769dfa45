# ==========================================================================
# Makefile: lundy_txe flow, checks and sign-off
# ==========================================================================

include flow/settings.mk

BUILD       ?= build/$(DESIGN)
LOGS        := $(BUILD)/logs
DESIGN_JSON ?= design.json
CONFIG      := signoff/$(DESIGN).toml

export SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
ODBPY    := openroad -python -no_splash -threads $(THREADS) -exit
RUN      := env PYTHONDONTWRITEBYTECODE=1

# --------------------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------------------
# Each stage depends on a stamp that changes only when the content of its
# inputs does, so a fresh checkout over a kept build folder redoes only the
# stages whose inputs differ.
STAMPS := $(BUILD)/stamps
stamp   = $(STAMPS)/$(1).sha

SET = flow/settings.mk\#Kit
INPUTS_synth     = $(DESIGN_JSON) $(SOURCES) flow/synth.tcl $(SET),Synthesis
INPUTS_scan      = flow/scan_replace.py flow/flowdb.py $(SET),Synthesis,Scan
INPUTS_floorplan = flow/floorplan.py flow/flowdb.py $(PIN_ORDER) $(SET),Floorplan
INPUTS_grid      = flow/power_grid.tcl flow/open.tcl $(SET),Floorplan,Power\ grid
INPUTS_gpl       = flow/global_place.tcl flow/open.tcl $(wildcard constraints/*.sdc) $(SET),Floorplan,Placement,Routing
INPUTS_stitch    = flow/scan_stitch.py flow/flowdb.py $(SET),Scan
INPUTS_place     = flow/place.tcl flow/fanout_tree.tcl flow/clock_leaf.tcl flow/open.tcl flow/report.tcl $(wildcard constraints/*.sdc) $(SET),Placement,Routing
INPUTS_cts       = flow/cts.tcl flow/hold_repair.tcl flow/open.tcl flow/report.tcl $(wildcard constraints/*.sdc) flow/clock_leaf.tcl flow/clock_structure.tcl flow/useful_skew.tcl $(SET),Placement,Clock\ tree,Hold\ buffers,Routing
INPUTS_groute    = flow/global_route.tcl flow/hold_repair.tcl flow/open.tcl flow/report.tcl $(SET),Placement,Hold\ buffers,Routing,Route\ passes
INPUTS_droute    = flow/detail_route.tcl flow/open.tcl $(SET),Routing,Route\ passes
INPUTS_extract   = flow/extract.tcl flow/open.tcl $(SET),Routing
INPUTS_eco       = flow/eco.tcl flow/eco_clear.tcl flow/hold_repair.tcl flow/open.tcl flow/report.tcl $(wildcard constraints/*.sdc) $(SET),Placement,Hold\ buffers,Routing,Route\ passes
INPUTS_ecoroute  = flow/eco_route.tcl flow/eco_clear.tcl flow/open.tcl $(SET),Routing,Route\ passes
INPUTS_finish    = flow/finish.tcl flow/open.tcl flow/report.tcl $(SET),Routing
INPUTS_gds       = flow/stream_gds.py $(SET)
INPUTS_ci        = flow/ci_legalize.tcl flow/open.tcl $(wildcard constraints/*.sdc) $(SET),Placement,Routing

$(STAMPS)/%.sha: FORCE
	@python3 flow/stamp.py $@ $(INPUTS_$*)

FORCE:

.PHONY: all synth units floorplan place cts route eco final gds views ci ci-function ci-flow ci-place check-floorplan check-floorplan-faults ir-estimate \
        power-sources early signoff bench bench-misses model count clean FORCE
.DELETE_ON_ERROR:

all: final

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
synth: $(BUILD)/synth.v
units: $(BUILD)/units/synth_units.rpt

$(BUILD)/synth.v: $(call stamp,synth)
	@mkdir -p $(LOGS)
	OUT_DIR=$(BUILD) SYNTH_FLAT=1 yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl

$(BUILD)/units/synth_units.rpt: $(call stamp,synth)
	@mkdir -p $(BUILD)/units $(LOGS)
	OUT_DIR=$(BUILD)/units SYNTH_FLAT=0 yosys -q -l $(LOGS)/1_units.log -c flow/synth.tcl

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_1_scan.odb: $(BUILD)/synth.v $(call stamp,scan)
	@mkdir -p $(LOGS)
	$(RUN) $(ODBPY) -log $(LOGS)/2_1_scan.log flow/scan_replace.py $< $@

$(BUILD)/2_2_floorplan.odb: $(BUILD)/2_1_scan.odb $(call stamp,floorplan)
	$(RUN) $(ODBPY) -log $(LOGS)/2_2_floorplan.log flow/floorplan.py $< $@

$(BUILD)/2_floorplan.odb: $(BUILD)/2_2_floorplan.odb $(call stamp,grid)
	STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) -log $(LOGS)/2_3_power_grid.log flow/power_grid.tcl

# Bump feed points for the drop analysis, written into the configuration
power-sources: $(BUILD)/2_floorplan.odb flow/power_sources.py
	$(RUN) $(ODBPY) flow/power_sources.py $< $(CONFIG)
	signoff validate $(CONFIG)

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
place: $(BUILD)/3_place.odb

$(BUILD)/3_1_global_place.odb: $(BUILD)/2_floorplan.odb $(call stamp,gpl)
	STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) -log $(LOGS)/3_1_global_place.log flow/global_place.tcl

$(BUILD)/3_2_scan.odb: $(BUILD)/3_1_global_place.odb $(call stamp,stitch)
	$(RUN) $(ODBPY) -log $(LOGS)/3_2_scan.log flow/scan_stitch.py $< $@

$(BUILD)/3_place.odb: $(BUILD)/3_2_scan.odb $(call stamp,place)
	STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) -log $(LOGS)/3_3_place.log flow/place.tcl

# --------------------------------------------------------------------------
# Clock tree and routing
# --------------------------------------------------------------------------
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_3_eco.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb $(call stamp,cts)
	STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) -log $(LOGS)/4_cts.log flow/cts.tcl

$(BUILD)/5_1_global_route.odb: $(BUILD)/4_cts.odb $(call stamp,groute)
	STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) -log $(LOGS)/5_1_global_route.log flow/global_route.tcl

$(BUILD)/5_route.odb: $(BUILD)/5_1_global_route.odb $(call stamp,droute)
	STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) -log $(LOGS)/5_2_detail_route.log flow/detail_route.tcl

# The last repairs on extracted parasitics, rerouting only what they
# touch. Extraction, repair and routing each take a session of their own,
# so that no session holds timing data and the router together.
$(BUILD)/5_3_eco_in.spef: $(BUILD)/5_route.odb $(call stamp,extract)
	STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) -log $(LOGS)/5_3_extract.log flow/extract.tcl

$(BUILD)/5_3_eco_repair.odb: $(BUILD)/5_route.odb $(BUILD)/5_3_eco_in.spef $(call stamp,eco)
	STAGE_IN=$< STAGE_OUT=$@ ECO_SPEF=$(BUILD)/5_3_eco_in.spef $(OPENROAD) -log $(LOGS)/5_3_eco.log flow/eco.tcl

# A routing attempt that stops on pins without an access point (DRT-1231)
# names them for the next one, which clears the wires around them.
$(BUILD)/5_3_eco.odb: $(BUILD)/5_3_eco_repair.odb $(call stamp,ecoroute)
	rm -f $(BUILD)/5_3_eco.pins
	for attempt in 1 2 3; do \
	    STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) -log $(LOGS)/5_3_eco_route_$$attempt.log flow/eco_route.tcl && exit 0; \
	    grep -o 'DRT-1231\] Pin [^ ]*' $(LOGS)/5_3_eco_route_$$attempt.log | cut -d' ' -f3 > $(BUILD)/5_3_eco.new_pins; \
	    test -s $(BUILD)/5_3_eco.new_pins || exit 1; \
	    cat $(BUILD)/5_3_eco.new_pins >> $(BUILD)/5_3_eco.pins; \
	done; exit 1

$(BUILD)/6_final.odb: $(BUILD)/5_3_eco.odb $(call stamp,finish)
	STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) -log $(LOGS)/6_finish.log flow/finish.tcl

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(call stamp,gds)
	$(RUN) $(PYTHON_EXE) flow/stream_gds.py $(BUILD)/6_final.def $@

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------
# GDS, netlist and SPEF come from the finish stage; LEF, Liberty and SDC
# from one session per corner.
VIEWS := $(BUILD)/views
views: $(VIEWS)/lundy_txe_slow.lib $(VIEWS)/lundy_txe_fast.lib

$(VIEWS)/lundy_txe_%.lib: $(BUILD)/6_final.odb flow/views.tcl
	STAGE_IN=$< VIEW_CORNER=$* VIEW_DIR=$(VIEWS) $(OPENROAD) -log $(LOGS)/7_views_$*.log flow/views.tcl

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
check-floorplan: $(BUILD)/3_place.odb
	$(RUN) $(ODBPY) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.py $<

# Early static drop of the placed grid, with the cells' power spread by area
ir-estimate: $(BUILD)/3_place.odb flow/ir_estimate.tcl
	STAGE_IN=$< STAGE_OUT=$(BUILD)/ir_estimate $(OPENROAD) -log $(LOGS)/ir_estimate.log flow/ir_estimate.tcl

early: $(BUILD)/3_place.odb
	signoff run $(CONFIG) --early $< --out build/signoff-early -j $(THREADS)

# CI stops after chain stitching and a plain legalization of the globally
# placed database: repair takes longer than CI's budget.
$(BUILD)/3_ci.odb: $(BUILD)/3_2_scan.odb $(call stamp,ci)
	STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) -log $(LOGS)/3_ci.log flow/ci_legalize.tcl

ci-place: $(BUILD)/3_ci.odb
	$(RUN) $(ODBPY) -log $(LOGS)/check_floorplan_ci.log scripts/check_floorplan.py $<
	signoff run $(CONFIG) --early $< --out build/signoff-early -j $(THREADS)

# The function checks, the flow through global placement and the floorplan
# check with its planted faults. The function checks and the flow share no
# files, so they run side by side.
ci:
	$(MAKE) -j2 --output-sync=target ci-function ci-flow

ci-function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff-function -j $(THREADS)

ci-flow:
	$(MAKE) ci-place GPL_TIMING_DRIVEN=0
	$(MAKE) check-floorplan-faults FAULT_BASE=$(BUILD)/3_ci.odb
	$(MAKE) four-state four-state-fault power-ratios-fault vt-mix-fault

# Per-unit cell count without clock gates, as in the first synthesis record
count:
	@mkdir -p $(BUILD)
	COUNT_REPORT=$(BUILD)/count.rpt yosys -q -c scripts/count_cells.tcl

# From a clean checkout this builds every stage. The flow takes longer than
# one working session (run 16: about 3 hours to global routing and 3 more
# for detailed routing), so a build folder that is kept is not emptied:
# the content stamps redo each stage whose inputs differ, and the run
# resumes from the last stage that is still current.
signoff:
	$(MAKE) final gds views
	signoff run $(CONFIG) -D build=$(BUILD) -j $(THREADS); verdict=$$?; \
	$(MAKE) -k check-floorplan vt-mix scan-shift four-state power-ratios; checks=$$?; \
	test $$verdict -eq 0 -a $$checks -eq 0

bench:
	signoff run $(CONFIG) -D build=$(BUILD) --only design,bench --out $(BUILD)/signoff-bench

# Runs outside sign-off's list, which allows twelve: the retire rate, and
# the random-queue throughput and capacity that the RTL does not reach
# yet. The retire rate also runs on a second build, at the RETIRE_WIDTH
# of WIDE_RETIRE. Each prints its figures and verdict, and the target fails
# when any of them fails. The C++ is compiled at -O0 because the bench's one
# large function takes most of an -Os build, and the runs are short.
MISSES_DIR  = $(BUILD)/bench-misses
MISSES_RUNS = retire_rate random_queues capacity
WIDE_RETIRE = 16

misses_build = verilator --binary --timing -Wno-fatal -O1 --output-split 20000 -j $(THREADS) --timescale 1ns/1ps \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" +define+RTL_PARAMETERS -GRETIRE_WIDTH=$(1) \
	    --top-module lundy_txe_tb -Mdir $(MISSES_DIR)/obj_$(1) $(SOURCES) sim/macros/*.sv tb/lundy_txe_tb.sv \
	    $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(MISSES_DIR)/build_$(1).log 2>&1

misses_run = $(MISSES_DIR)/obj_$(1)/Vlundy_txe_tb +test=$(2) > $(MISSES_DIR)/$(2)_$(1).log 2>&1; \
	    grep -E '^(FIGURE|BENCH)' $(MISSES_DIR)/$(2)_$(1).log | sed "s/^/$(2) at $(1): /"; \
	    grep -q '^BENCH PASS' $(MISSES_DIR)/$(2)_$(1).log || failed=1

bench-misses:
	@mkdir -p $(MISSES_DIR)
	$(call misses_build,4)
	$(call misses_build,$(WIDE_RETIRE))
	@failed=0; for run in $(MISSES_RUNS); do \
	    $(call misses_run,4,$${run}); \
	done; \
	$(call misses_run,$(WIDE_RETIRE),retire_rate); \
	exit $$failed

model:
	model/murphi/run.sh

# The floorplan check must fail on a database with planted faults.
FAULT_BASE ?= $(BUILD)/3_place.odb
check-floorplan-faults: $(FAULT_BASE)
	@mkdir -p $(BUILD)/faults
	$(RUN) $(ODBPY) tests/cases/floorplan_faults/plant.py $< $(BUILD)/faults/3_place.odb
	cp $(BUILD)/2_floorplan.odb $(BUILD)/faults/2_floorplan.odb
	! $(RUN) $(ODBPY) scripts/check_floorplan.py $(BUILD)/faults/3_place.odb > $(BUILD)/faults/check.log 2>&1
	while read -r line; do grep -F "FAIL  " $(BUILD)/faults/check.log | grep -qF "$$line" || \
	    { echo "missing: $$line"; exit 1; }; done < tests/cases/floorplan_faults/expected.txt
	@echo "check_floorplan caught every planted fault"

clean:
	rm -rf $(BUILD)

# --------------------------------------------------------------------------
# Pictures
# --------------------------------------------------------------------------
# A picture draws the database that the build folder holds and builds
# nothing: as a prerequisite, the database pulled every stage behind it,
# and a picture of a run kept from older inputs rebuilt that run.
runs/%.png: flow/picture_dump.py flow/picture.py FORCE
	@test -f $(BUILD)/$*.odb || { echo "no database $(BUILD)/$*.odb"; exit 1; }
	$(RUN) $(ODBPY) flow/picture_dump.py $(BUILD)/$*.odb $(BUILD)/$*.boxes
	$(RUN) $(PYTHON_EXE) flow/picture.py $(BUILD)/$*.boxes $@

# Global routing's overflowing tiles drawn over the cells
runs/congestion.png: flow/picture_dump.py flow/picture.py flow/congestion_boxes.py FORCE
	@test -f $(BUILD)/5_1_global_route.odb || { echo "no database $(BUILD)/5_1_global_route.odb"; exit 1; }
	$(RUN) $(ODBPY) flow/picture_dump.py $(BUILD)/5_1_global_route.odb $(BUILD)/congestion.boxes
	python3 flow/congestion_boxes.py $(BUILD)/reports/congestion.rpt $(BUILD)/congestion.boxes
	$(RUN) $(PYTHON_EXE) flow/picture.py $(BUILD)/congestion.boxes $@

# --------------------------------------------------------------------------
# Own checks
# --------------------------------------------------------------------------
include flow/checks_power.mk
include flow/checks_scan.mk
