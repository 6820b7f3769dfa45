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

.PHONY: all synth units floorplan place cts route final gds ci-place check-floorplan check-floorplan-faults \
        power-sources early signoff bench model clean
.DELETE_ON_ERROR:

all: final

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
synth: $(BUILD)/synth.v
units: $(BUILD)/units/synth_units.rpt

$(BUILD)/synth.v: $(DESIGN_JSON) $(SOURCES) flow/synth.tcl
	@mkdir -p $(LOGS)
	OUT_DIR=$(BUILD) SYNTH_FLAT=1 yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl

$(BUILD)/units/synth_units.rpt: $(DESIGN_JSON) $(SOURCES) flow/synth.tcl
	@mkdir -p $(BUILD)/units $(LOGS)
	OUT_DIR=$(BUILD)/units SYNTH_FLAT=0 yosys -q -l $(LOGS)/1_units.log -c flow/synth.tcl

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_1_scan.odb: $(BUILD)/synth.v flow/scan_replace.py flow/flowdb.py
	@mkdir -p $(LOGS)
	$(RUN) $(ODBPY) -log $(LOGS)/2_1_scan.log flow/scan_replace.py $< $@

$(BUILD)/2_2_floorplan.odb: $(BUILD)/2_1_scan.odb flow/floorplan.py flow/flowdb.py $(PIN_ORDER)
	$(RUN) $(ODBPY) -log $(LOGS)/2_2_floorplan.log flow/floorplan.py $< $@

$(BUILD)/2_floorplan.odb: $(BUILD)/2_2_floorplan.odb flow/power_grid.tcl flow/open.tcl
	STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) -log $(LOGS)/2_3_power_grid.log flow/power_grid.tcl

# Bump feed points for the drop analysis, written into the configuration
power-sources: $(BUILD)/2_floorplan.odb flow/power_sources.py
	$(RUN) $(ODBPY) flow/power_sources.py $< $(CONFIG)
	signoff validate $(CONFIG)

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
place: $(BUILD)/3_place.odb

$(BUILD)/3_1_global_place.odb: $(BUILD)/2_floorplan.odb flow/global_place.tcl
	STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) -log $(LOGS)/3_1_global_place.log flow/global_place.tcl

$(BUILD)/3_2_scan.odb: $(BUILD)/3_1_global_place.odb flow/scan_stitch.py flow/flowdb.py
	$(RUN) $(ODBPY) -log $(LOGS)/3_2_scan.log flow/scan_stitch.py $< $@

$(BUILD)/3_place.odb: $(BUILD)/3_2_scan.odb flow/place.tcl flow/open.tcl flow/report.tcl constraints/*.sdc
	STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) -log $(LOGS)/3_3_place.log flow/place.tcl

# --------------------------------------------------------------------------
# Clock tree and routing
# --------------------------------------------------------------------------
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb flow/cts.tcl flow/open.tcl flow/report.tcl
	STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) -log $(LOGS)/4_cts.log flow/cts.tcl

$(BUILD)/5_1_global_route.odb: $(BUILD)/4_cts.odb flow/global_route.tcl flow/open.tcl flow/report.tcl
	STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) -log $(LOGS)/5_1_global_route.log flow/global_route.tcl

$(BUILD)/5_route.odb: $(BUILD)/5_1_global_route.odb flow/detail_route.tcl flow/open.tcl
	STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) -log $(LOGS)/5_2_detail_route.log flow/detail_route.tcl

$(BUILD)/6_final.odb: $(BUILD)/5_route.odb flow/finish.tcl flow/open.tcl flow/report.tcl
	STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) -log $(LOGS)/6_finish.log flow/finish.tcl

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb flow/stream_gds.py
	$(RUN) $(PYTHON_EXE) flow/stream_gds.py $(BUILD)/6_final.def $@

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
check-floorplan: $(BUILD)/3_place.odb
	$(RUN) $(ODBPY) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.py $<

early: $(BUILD)/3_place.odb
	signoff run $(CONFIG) --early $< --out build/signoff-early -j $(THREADS)

ci-place: $(BUILD)/3_place.odb
	$(MAKE) check-floorplan
	$(MAKE) early

signoff:
	rm -rf $(BUILD)
	$(MAKE) final gds check-floorplan
	signoff run $(CONFIG) -j $(THREADS)

bench:
	signoff run $(CONFIG) --only design,bench --out build/signoff-bench

model:
	model/murphi/run.sh

# The floorplan check must fail on a database with planted faults.
check-floorplan-faults: $(BUILD)/3_place.odb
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
runs/%.png: $(BUILD)/%.odb flow/picture_dump.py flow/picture.py
	$(RUN) $(ODBPY) flow/picture_dump.py $< $(BUILD)/$*.boxes
	$(RUN) $(PYTHON_EXE) flow/picture.py $(BUILD)/$*.boxes $@
