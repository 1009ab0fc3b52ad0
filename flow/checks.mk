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
# and a copy with one such register reset from the core reset pin must fail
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
		status=$$?; grep -E '^(FAIL|sram_reset_check)' $(LAYOUT_DIR)/logs/sram_reset_check_bad.log; \
		if [ $$status -eq 0 ]; then echo "sram-reset-check-bad: the spoiled layout passed"; exit 1; fi; \
		grep -q '^FAIL sram_reset: 1 registers with an asynchronous reset' $(LAYOUT_DIR)/logs/sram_reset_check_bad.log; \
		echo "sram-reset-check-bad: failed as expected"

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

# strict antenna check on the merged GDS: the kit's antenna deck, changed at run time so that
# a diode counts for a layer only if the net reaches it by that layer (scripts/antenna_strict.py).
# It reads the whole layout, SRAMs included, and takes about 85 minutes on one core.
# The failing copy runs it on two small layouts with a 400 um Metal2 wire on an inverter's
# input, one with no diode and one whose diode joins only on Metal3; both must fail.
STRICT_DIR := $(LAYOUT_DIR)/antenna_strict
KIT_CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds

.PHONY: antenna-strict antenna-strict-bad

antenna-strict: $(LAYOUT_DIR)/vtu_final.gds scripts/antenna_strict.py
	@mkdir -p $(STRICT_DIR)
	rm -f $(STRICT_DIR)/vtu.lyrdb $(STRICT_DIR)/vtu.log
	python3 scripts/antenna_strict.py deck $(STRICT_DIR)/strict.drc
	klayout -b -r $(STRICT_DIR)/strict.drc -rd input=$(abspath $(LAYOUT_DIR)/vtu_final.gds) \
		-rd topcell=$(TOP) -rd report=$(abspath $(STRICT_DIR)/vtu.lyrdb) -rd threads=$(LAYOUT_THREADS) \
		> $(STRICT_DIR)/vtu.log 2>&1 || { tail -20 $(STRICT_DIR)/vtu.log; exit 1; }
	python3 scripts/antenna_strict.py judge $(STRICT_DIR)/vtu.lyrdb $(STRICT_DIR)/vtu.log

antenna-strict-bad: scripts/antenna_strict.py tests/cases/antenna_bad/make_gds.py
	@mkdir -p $(STRICT_DIR)/bad
	rm -f $(STRICT_DIR)/bad/*
	python3 scripts/antenna_strict.py deck $(STRICT_DIR)/bad/strict.drc
	klayout -b -r tests/cases/antenna_bad/make_gds.py -rd cells=$(KIT_CELL_GDS) \
		-rd out=$(abspath $(STRICT_DIR)/bad)
	for case in no_diode late_diode; do \
		klayout -b -r $(STRICT_DIR)/bad/strict.drc -rd input=$(abspath $(STRICT_DIR)/bad)/$$case.gds \
			-rd topcell=$$case -rd report=$(abspath $(STRICT_DIR)/bad)/$$case.lyrdb -rd threads=2 \
			> $(STRICT_DIR)/bad/$$case.log 2>&1 || { tail -20 $(STRICT_DIR)/bad/$$case.log; exit 1; }; \
		if python3 scripts/antenna_strict.py judge $(STRICT_DIR)/bad/$$case.lyrdb \
			$(STRICT_DIR)/bad/$$case.log > $(STRICT_DIR)/bad/$$case.judge; then \
			cat $(STRICT_DIR)/bad/$$case.judge; echo "antenna-strict-bad: $$case passed"; exit 1; fi; \
		grep -q '^antenna_strict: Ant.b_Metal2 [1-9]' $(STRICT_DIR)/bad/$$case.judge \
			|| { cat $(STRICT_DIR)/bad/$$case.judge; echo "antenna-strict-bad: $$case not failed on Metal2"; exit 1; }; \
		echo "antenna-strict-bad: $$case failed as expected"; \
	done
