# Nantong-ACQ block reports and checks

REPORT_DB ?= $(BUILD_DIR)/final.odb
BLOCK_REPORT ?= $(basename $(REPORT_DB))_block_report.txt
POWER_IDLE ?= build/signoff/power_idle/report.json
POWER_CAPTURE ?= build/signoff/power_capture/report.json
POWER_WORKLOAD ?= build/signoff/power_workload/report.json
OWN_REPORTS_DIR ?= build/own_reports

# The bad-input tests change a copy of the database. Before routing they use the placed one.
BAD_INPUT_DB ?= $(firstword $(wildcard $(REPORT_DB) $(BUILD_DIR)/place.odb) $(REPORT_DB))

export OWN_REPORTS_DIR

.PHONY: block-report m7-check power-ratios power-table own-reports-bad

# Report instances, area, outline, Vt mix and clock gating
block-report:
	$(OPENROAD) -python -exit flow/report_block.py $(REPORT_DB) $(BLOCK_REPORT)

# Check the reserved M7 tracks and the power-only M8 and M9
m7-check:
	$(OPENROAD) -python -exit flow/check_m7.py $(REPORT_DB)

# Compare idle and capture power with the sustained search
power-ratios:
	python3 flow/power_ratios.py --idle $(POWER_IDLE) --capture $(POWER_CAPTURE) --workload $(POWER_WORKLOAD)

# Write the power table of the integration guide
# The table names the run that made the reports, so POWER_TABLE_RUN must say which (for example
# POWER_TABLE_RUN="run 013 (commit a9c222a)").
POWER_TABLE ?= doc/power_table.rst
power-table:
	@[ -n "$(POWER_TABLE_RUN)" ] || { echo "power-table: set POWER_TABLE_RUN to the run that made the reports"; exit 1; }
	python3 flow/power_table.py --idle $(patsubst %/report.json,%,$(POWER_IDLE)) \
	    --capture $(patsubst %/report.json,%,$(POWER_CAPTURE)) --workload $(patsubst %/report.json,%,$(POWER_WORKLOAD)) \
	    --limits signoff/$(DESIGN).limits.toml --run "$(POWER_TABLE_RUN)" --output $(POWER_TABLE)

# Run each script on bad inputs
# Every test runs, and the target fails if any of them failed.
own-reports-bad:
	@mkdir -p $(OWN_REPORTS_DIR)
	@failed=0; \
	step() { echo "== own-reports-bad: $$1"; shift; "$$@" || { failed=$$((failed + 1)); echo "== own-reports-bad: FAILED"; }; }; \
	step "block report on $(BAD_INPUT_DB)" bash tests/test_report_block.sh $(BAD_INPUT_DB); \
	step "M7 check on $(BAD_INPUT_DB)" bash tests/test_check_m7.sh $(BAD_INPUT_DB); \
	step "abstract check on $(BAD_INPUT_DB)" bash tests/test_check_abstract.sh $(BAD_INPUT_DB); \
	step "timing model check" bash tests/test_check_views.sh; \
	step "power ratios" bash tests/test_power_ratios.sh; \
	step "power table" bash tests/test_power_table.sh; \
	step "one-point-a-bump report" bash tests/test_ir_one_point.sh; \
	step "SPEF filter of the ECO" bash tests/test_spef_filter.sh; \
	[ $$failed -eq 0 ]
