# ==========================================================================
# checks_power.mk: power ratio and Vt mix checks
# ==========================================================================

.PHONY: power-ratios power-ratios-fault vt-mix vt-mix-fault

POWER_OUT    = $(BUILD)/signoff-power
POWER_CASES := tests/cases/power_ratios
VT_CASES    := tests/cases/vt_mix

# --------------------------------------------------------------------------
# Power ratios
# --------------------------------------------------------------------------
# One power run of the sign-off command for each workload, over the window
# that its test marks with FIGURE lines
power-ratios: $(BUILD)/6_final.odb
	signoff run $(CONFIG) -D build=$(BUILD) --only power --out $(POWER_OUT)/full_load -j $(THREADS) \
	    -D workload=test=full_load -D window_start=steady_start_ns -D window_end=steady_end_ns
	signoff run $(CONFIG) -D build=$(BUILD) --only power --out $(POWER_OUT)/partial_load -j $(THREADS) \
	    -D workload=test=partial_load -D window_start=steady_start_ns -D window_end=steady_end_ns
	signoff run $(CONFIG) -D build=$(BUILD) --only power --out $(POWER_OUT)/idle -j $(THREADS) \
	    -D workload=test=idle -D window_start=idle_start_ns -D window_end=idle_end_ns
	python3 scripts/power_ratios.py $(POWER_OUT)/full_load $(POWER_OUT)/partial_load $(POWER_OUT)/idle

# Planted reports: idle over its limit and one SRAM enable toggling in idle
power-ratios-fault:
	@mkdir -p $(POWER_OUT)
	! python3 scripts/power_ratios.py $(POWER_CASES)/full_load $(POWER_CASES)/partial_load $(POWER_CASES)/idle \
	    > $(POWER_OUT)/fault.log 2>&1
	while read -r line; do grep -qF "$$line" $(POWER_OUT)/fault.log || \
	    { echo "missing: $$line"; exit 1; }; done < $(POWER_CASES)/expected.txt
	@echo "power_ratios caught every planted fault"

# --------------------------------------------------------------------------
# Vt mix
# --------------------------------------------------------------------------
# VT_MIX_DB=$(BUILD)/3_place.odb follows the mix before the final database exists.
VT_MIX_DB ?= $(BUILD)/6_final.odb
vt-mix: $(VT_MIX_DB)
	@mkdir -p $(LOGS)
	$(RUN) $(ODBPY) -log $(LOGS)/vt_mix.log scripts/vt_mix.py $<

vt-mix-fault:
	@mkdir -p $(BUILD)
	! python3 scripts/vt_mix.py $(VT_CASES)/slvt_heavy.v > $(BUILD)/vt_mix_fault.log 2>&1
	while read -r line; do grep -qF "$$line" $(BUILD)/vt_mix_fault.log || \
	    { echo "missing: $$line"; exit 1; }; done < $(VT_CASES)/expected.txt
	@echo "vt_mix caught the planted SLVT share"
