# clock report of the final layout, one session a corner, and its spoiled copy
CLOCK_DIR      ?= build/clock_report
CLOCK_CORNERS  := slow typical fast
CLOCK_THREADS  := 4
CLOCK_TARGETS  := flow/clock_targets.tcl
CLOCK_RC_RULES ?= $(LAYOUT_RC_RULES)
CLOCK_INPUTS   := $(LAYOUT_DIR)/vtu_final.odb scripts/clock_report.tcl $(CLOCK_TARGETS) \
	flow/settings.tcl flow/netlist_query.tcl $(LAYOUT_TIMING)

# The spoiled copy runs at the corner where every section is judged, and each judged section
# must fail and name the register or SRAM that the edit delayed.
CLOCK_BAD_CORNER := slow
CLOCK_BAD_JUDGED := skew_core_clk skew_hclk sram_lead

# $(call clock_run,corner,run name,edit script), with the run's log and SPEF in CLOCK_DIR
define clock_run
CLOCK_DB=$(LAYOUT_DIR)/vtu_final.odb CLOCK_SDC=$(LAYOUT_SDC) CLOCK_CORNER=$(1) \
	CLOCK_TARGETS=$(CLOCK_TARGETS) CLOCK_RC_RULES=$(CLOCK_RC_RULES) \
	CLOCK_SPEF=$(CLOCK_DIR)/$(2).spef CLOCK_EDIT=$(3) \
	$(PNR_CMD) scripts/clock_report.tcl < /dev/null > $(CLOCK_DIR)/$(2).log 2>&1
endef

clock-report clock-report-bad: PNR_THREADS = $(CLOCK_THREADS)
clock-report clock-report-bad: SHELL := /bin/bash

.PHONY: clock-report clock-report-bad

clock-report: $(CLOCK_INPUTS)
	@mkdir -p $(CLOCK_DIR)
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
		log=$(CLOCK_DIR)/clock_report_$$corner.log; \
		start=$$(date +%s); \
		$(call clock_run,$$corner,clock_report_$$corner,); \
		run=$$?; \
		grep -E '^(PASS|FAIL|INFO|clock_report)' $$log; \
		grep -q '^clock_report:' $$log || tail -3 $$log; \
		echo "clock-report: $$corner corner took $$(( $$(date +%s) - start )) s"; \
		scripts/open_items.sh clock_report $$log $$run || status=1; \
	done; \
	exit $$status

clock-report-bad: $(CLOCK_INPUTS) tests/cases/clock_report_bad/edit.tcl
	@mkdir -p $(CLOCK_DIR)
	@log=$(CLOCK_DIR)/clock_report_bad.log; \
	$(call clock_run,$(CLOCK_BAD_CORNER),clock_report_bad,tests/cases/clock_report_bad/edit.tcl); \
	status=$$?; grep -E '^(PASS|FAIL|INFO|clock_report)' $$log; \
	if [ $$status -eq 0 ]; then echo "clock-report-bad: the spoiled layout passed"; exit 1; fi; \
	grep -q '^clock_report: [0-9]* failed' $$log \
		|| { tail -3 $$log; echo "clock-report-bad: the run did not finish"; exit 1; }; \
	for name in $(CLOCK_BAD_JUDGED); do \
		grep -q "^FAIL $$name:" $$log || { echo "clock-report-bad: $$name did not fail"; exit 1; }; \
		if grep -qE "^FAIL $$name: [a-z]+, (could not be evaluated|gave no result)" $$log; then \
			echo "clock-report-bad: $$name could not be evaluated"; exit 1; fi; \
	done; \
	spoiled=$$(grep -c '^spoiled ' $$log); \
	if [ "$$spoiled" -ne $(words $(CLOCK_BAD_JUDGED)) ]; then \
		echo "clock-report-bad: the edit named $$spoiled items"; exit 1; fi; \
	while read -r item; do \
		grep '^FAIL ' $$log | grep -qF "$$item" \
			|| { echo "clock-report-bad: no failed section names $$item"; exit 1; }; \
	done < <(sed -n 's/^spoiled //p' $$log); \
	echo "clock-report-bad: failed as expected"
