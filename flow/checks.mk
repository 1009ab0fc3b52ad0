# rules report of the final layout, and its run on a spoiled copy, which must fail in
# each of its sections
RULES_SECTIONS := clock_layers reserved_tracks padding hold_budget groute_overflow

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

# no register in the fan-in of an SRAM's enables, address or data has an asynchronous reset,
# and a copy with one such register reset from the core reset pin must fail on that register
# alone: the target fails unless the edit names the register it spoiled and the check's FAIL
# line counts one register and names that one (in braces where Tcl quotes the name)
.PHONY: sram-reset-check sram-reset-check-bad
sram-reset-check sram-reset-check-bad: PNR_THREADS = $(LAYOUT_THREADS)
sram-reset-check sram-reset-check-bad: SHELL := /bin/bash

sram-reset-check: $(LAYOUT_DIR)/vtu_final.odb scripts/sram_reset_check.tcl
	@mkdir -p $(LAYOUT_DIR)/logs
	CHECK_DB=$(LAYOUT_DIR)/vtu_final.odb $(PNR_CMD) scripts/sram_reset_check.tcl < /dev/null \
		> $(LAYOUT_DIR)/logs/sram_reset_check.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|sram_reset_check)' $(LAYOUT_DIR)/logs/sram_reset_check.log; \
		scripts/open_items.sh sram_reset_check $(LAYOUT_DIR)/logs/sram_reset_check.log $$status

sram-reset-check-bad: $(LAYOUT_DIR)/vtu_final.odb scripts/sram_reset_check.tcl tests/cases/sram_reset_bad/edit.tcl
	@mkdir -p $(LAYOUT_DIR)/logs
	CHECK_DB=$(LAYOUT_DIR)/vtu_final.odb CHECK_EDIT=tests/cases/sram_reset_bad/edit.tcl \
		$(PNR_CMD) scripts/sram_reset_check.tcl < /dev/null > $(LAYOUT_DIR)/logs/sram_reset_check_bad.log 2>&1; \
		status=$$?; log=$(LAYOUT_DIR)/logs/sram_reset_check_bad.log; grep -E '^(edit|FAIL|sram_reset_check)' $$log; \
		if [ $$status -eq 0 ]; then echo "sram-reset-check-bad: the spoiled layout passed"; exit 1; fi; \
		spoiled=$$(sed -n 's/^edit: \(.*\) reset from core_rst_n$$/\1/p' $$log); \
		if [ -z "$$spoiled" ]; then tail -3 $$log; echo "sram-reset-check-bad: the edit spoiled no register"; exit 1; fi; \
		expected="FAIL sram_reset: 1 registers with an asynchronous reset, such as"; \
		grep -qxF -e "$$expected $$spoiled" -e "$$expected {$$spoiled}" $$log \
			|| { tail -3 $$log; echo "sram-reset-check-bad: expected FAIL line missing"; exit 1; }; \
		echo "sram-reset-check-bad: failed as expected on $$spoiled"

# the ir check's feed points in the sign-off configuration are a copy of those that the
# power grid stage writes, and a copy with one point moved must fail the comparison
.PHONY: power-sources-check power-sources-check-bad

power-sources-check: $(LAYOUT_DIR)/3_pdn.odb
	cmp $(LAYOUT_DIR)/pdn_sources.toml signoff/power_sources.toml \
		|| { echo "power-sources-check: signoff/power_sources.toml differs from the grid's feed points"; exit 1; }
	@echo "power-sources-check: pass"

power-sources-check-bad: $(LAYOUT_DIR)/3_pdn.odb tests/cases/power_sources_bad/move_point.sed
	@mkdir -p $(LAYOUT_DIR)/logs
	sed -f tests/cases/power_sources_bad/move_point.sed signoff/power_sources.toml > $(LAYOUT_DIR)/logs/power_sources_bad.toml
	if cmp -s $(LAYOUT_DIR)/pdn_sources.toml $(LAYOUT_DIR)/logs/power_sources_bad.toml; then \
		echo "power-sources-check-bad: the moved point passed"; exit 1; fi
	@echo "power-sources-check-bad: failed as expected"

# worst setup slack by path group at the slow corner, mode func, on the parasitics that the
# whole sign-off run extracted and with the Liberty views that it reads
GROUPS_SPEF := $(SIGNOFF_DIR)/full/parasitics/slow_1p08V_125C.spef
GROUPS_LIBS  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: slack-groups

slack-groups: $(LAYOUT_DIR)/vtu_final.odb scripts/slack_groups.tcl $(LAYOUT_TIMING)
	@mkdir -p $(LAYOUT_DIR)/reports
	GROUPS_DEF=$(LAYOUT_DIR)/vtu_final.def GROUPS_SPEF=$(GROUPS_SPEF) GROUPS_LIBS="$(GROUPS_LIBS)" \
		GROUPS_LEFS="$(LAYOUT_LEFS)" GROUPS_SDC=$(FUNC_SDC) \
		$(OPENROAD) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit scripts/slack_groups.tcl < /dev/null \
		> $(LAYOUT_DIR)/logs/slack_groups.log 2>&1 || { tail -5 $(LAYOUT_DIR)/logs/slack_groups.log; exit 1; }
	sed -n '/^group /,$$p' $(LAYOUT_DIR)/logs/slack_groups.log | tee $(LAYOUT_DIR)/reports/slack_groups.rpt
