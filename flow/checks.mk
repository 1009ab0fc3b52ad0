# rules report of the final layout, and its run on a spoiled copy, which must fail in
# each of its sections
RULES_SECTIONS := clock_layers reserved_tracks padding

rules-report rules-report-bad: PNR_THREADS = $(LAYOUT_THREADS)
rules-report rules-report-bad: SHELL := /bin/bash

.PHONY: rules-report rules-report-bad

rules-report: $(LAYOUT_DIR)/vtu_final.odb scripts/rules_report.tcl $(LAYOUT_COMMON) $(LAYOUT_TIMING)
	@mkdir -p $(LAYOUT_DIR)/logs
	RULES_DB=$(LAYOUT_DIR)/vtu_final.odb RULES_SDC=$(LAYOUT_SDC) \
		$(PNR_CMD) scripts/rules_report.tcl < /dev/null > $(LAYOUT_DIR)/logs/rules_report.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|INFO|rules_report)' $(LAYOUT_DIR)/logs/rules_report.log; \
		grep -q '^rules_report:' $(LAYOUT_DIR)/logs/rules_report.log || tail -3 $(LAYOUT_DIR)/logs/rules_report.log; \
		scripts/open_items.sh rules_report $(LAYOUT_DIR)/logs/rules_report.log $$status

rules-report-bad: $(LAYOUT_DIR)/vtu_final.odb scripts/rules_report.tcl $(LAYOUT_COMMON) $(LAYOUT_TIMING) \
		tests/cases/rules_bad/edit.tcl
	@mkdir -p $(LAYOUT_DIR)/logs
	RULES_DB=$(LAYOUT_DIR)/vtu_final.odb RULES_SDC=$(LAYOUT_SDC) RULES_EDIT=tests/cases/rules_bad/edit.tcl \
		$(PNR_CMD) scripts/rules_report.tcl < /dev/null > $(LAYOUT_DIR)/logs/rules_report_bad.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|INFO|rules_report)' $(LAYOUT_DIR)/logs/rules_report_bad.log; \
		if [ $$status -eq 0 ]; then echo "rules-report-bad: the spoiled layout passed"; exit 1; fi; \
		for name in $(RULES_SECTIONS); do \
			grep -q "^FAIL $$name:" $(LAYOUT_DIR)/logs/rules_report_bad.log \
				|| { echo "rules-report-bad: $$name did not fail"; exit 1; }; \
			if grep -qE "^FAIL $$name: (could not be evaluated|gave no result)" $(LAYOUT_DIR)/logs/rules_report_bad.log; then \
				echo "rules-report-bad: $$name could not be evaluated"; exit 1; fi; \
		done; \
		echo "rules-report-bad: failed as expected"
