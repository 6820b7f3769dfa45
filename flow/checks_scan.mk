# ==========================================================================
# checks_scan.mk: scan shift and four-state simulation checks
# ==========================================================================

SHIFT_NETLIST  ?= $(BUILD)/6_final.v
SHIFT_CHAINS   ?= $(BUILD)/3_2_scan.chains
SHIFT_DIR      ?= $(BUILD)/scan_shift
FOUR_STATE_DIR ?= $(BUILD)/four_state
FOUR_STATE_RTL ?= rtl

.PHONY: scan-shift scan-shift-fault four-state four-state-fault

# --------------------------------------------------------------------------
# Scan shift
# --------------------------------------------------------------------------
# Both files are written by their stage beside its database
$(BUILD)/6_final.v: $(BUILD)/6_final.odb ;
$(BUILD)/3_2_scan.chains: $(BUILD)/3_2_scan.odb ;

scan-shift: $(SHIFT_NETLIST) $(SHIFT_CHAINS)
	$(RUN) python3 scripts/scan_shift.py $(SHIFT_NETLIST) $(SHIFT_CHAINS) $(SHIFT_DIR)

# One run on a netlist with a chain cut and the FSS write enable ungated,
# one on a listing that lacks a flop. The second reuses the compiled
# netlist of scan-shift.
SHIFT_FAULTS := $(SHIFT_DIR)/faults
scan-shift-fault: $(SHIFT_NETLIST) $(SHIFT_CHAINS)
	@mkdir -p $(SHIFT_FAULTS)
	$(RUN) python3 tests/cases/scan_shift/plant.py $(SHIFT_NETLIST) $(SHIFT_CHAINS) $(SHIFT_FAULTS)
	! $(RUN) python3 scripts/scan_shift.py $(SHIFT_FAULTS)/planted.v $(SHIFT_CHAINS) $(SHIFT_FAULTS)/planted \
	    > $(SHIFT_FAULTS)/planted.log 2>&1
	! $(RUN) python3 scripts/scan_shift.py $(SHIFT_NETLIST) $(SHIFT_FAULTS)/short.chains $(SHIFT_FAULTS)/short \
	    --model $(SHIFT_DIR)/model > $(SHIFT_FAULTS)/short.log 2>&1
	while IFS='|' read -r log line; do grep -F "FAIL  " $(SHIFT_FAULTS)/$$log.log | grep -qF "$$line" || \
	    { echo "missing in $$log.log: $$line"; exit 1; }; done < tests/cases/scan_shift/expected.txt
	@echo "scan_shift caught the cut chain, the ungated SRAM enable and the short listing"

# --------------------------------------------------------------------------
# Four-state reset check
# --------------------------------------------------------------------------
four-state:
	$(RUN) python3 scripts/four_state.py $(FOUR_STATE_DIR) --rtl $(FOUR_STATE_RTL)

# Every sed script in the case folder removes one reset from the RTL file
# of its own name. The planted copy must fail with the expected lines.
FOUR_STATE_CASES := $(wildcard tests/cases/four_state/*.sed)
four-state-fault:
	@test -n "$(FOUR_STATE_CASES)" || { echo "no planted cases in tests/cases/four_state"; exit 1; }
	@mkdir -p $(FOUR_STATE_DIR)
	@for plant in $(FOUR_STATE_CASES); do \
	    name=$$(basename $$plant .sed); \
	    echo "four_state: planted $$plant"; \
	    ! $(RUN) python3 scripts/four_state.py $(FOUR_STATE_DIR)/$$name --rtl $(FOUR_STATE_RTL) --plant $$plant \
	        > $(FOUR_STATE_DIR)/$$name.log 2>&1 || { echo "four_state passed with $$plant"; exit 1; }; \
	    grep -q "^$$name|" tests/cases/four_state/expected.txt || { echo "no expected lines for $$name"; exit 1; }; \
	    grep "^$$name|" tests/cases/four_state/expected.txt | cut -d'|' -f2- | while read -r line; do \
	        grep -F "FAIL " $(FOUR_STATE_DIR)/$$name.log | grep -qF "$$line" || \
	            { echo "missing in $$name.log: $$line"; exit 1; }; done || exit 1; \
	done
	@echo "four_state caught every planted reset fault"
