# Power reports

POWER_REPORTS := $(CURDIR)/build/power_reports

.PHONY: power-reports

# Extract the parasitics in a sign-off run of their own, so that the reports never read those of an older layout
power-reports: $(BUILD)/final.odb
	signoff run signoff/tau_slice.toml --only parasitics -j $(NUM_CORES) --out $(POWER_REPORTS)/signoff
	python3 scripts/power.py --odb $(BUILD)/final.odb --spef $(POWER_REPORTS)/signoff/parasitics/SS.spef \
	  --out $(POWER_REPORTS) --threads $(NUM_CORES)
