# one capture edge in scan on the final netlist, compared flop by flop with the RTL, and the
# same run on a copy with two spoiled flops, which must fail on exactly those flops
CAPTURE_DIR     := build/scan_capture
CAPTURE_TIMEOUT := 600
CAPTURE_RTL     := $(filter-out rtl/vtu.sv,$(RTL_FILES))
CAPTURE_SOURCES := scripts/scan_capture_setup.py tb/scan_capture_tb.sv tools/tools.mk $(RTL_FILES)

.PHONY: scan-capture scan-capture-bad
scan-capture scan-capture-bad: SHELL := /bin/bash

# $(call scan_capture,netlist,folder) leaves the run's exit status in $$status, its seconds in
# $$seconds and its log in folder/capture.log
define scan_capture
	python3 scripts/scan_capture_setup.py $(1) $(SCAN_CHAINS) rtl/vtu.sv $(2) > $(2)/setup.log 2>&1 \
		|| { cat $(2)/setup.log; exit 1; }; \
	flops=$$(tail -n +2 $(SCAN_CHAINS) | awk '{ total += $$3 } END { print total }'); \
	start=$$(date +%s); status=0; \
	timeout -k 10 $(CAPTURE_TIMEOUT) $(SIM_GATES) scan_capture_tb $(2)/scan_capture_map.sv \
		tb/scan_capture_tb.sv $(2)/vtu_reference.sv $(CAPTURE_RTL) $(1) $(KIT_MODELS) \
		> $(2)/capture.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -E '^(pass|FAIL) pattern' $(2)/capture.log; \
	if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
		echo "FAIL scan capture: the simulator was stopped after $(CAPTURE_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] && ! grep -q '^BENCH FAIL' $(2)/capture.log; then \
		tail -20 $(2)/capture.log; echo "FAIL scan capture: the simulator ended with $$status"; exit 1; fi; \
	patterns=$$(grep -cE '^(pass|FAIL) pattern' $(2)/capture.log); \
	planned=$$(sed -n 's/^scan capture: \([0-9]*\) patterns, .*/\1/p' $(2)/capture.log); \
	changed=$$(sed -n 's/^flops given a new value by a capture: \([0-9]*\) of \([0-9]*\)$$/\1/p' $(2)/capture.log); \
	both=$$(sed -n 's/^flops that captured both 0 and 1: \([0-9]*\) of \([0-9]*\)$$/\1/p' $(2)/capture.log); \
	if [ -z "$$planned" ] || [ $$patterns -ne $$planned ] || [ -z "$$changed" ] || [ -z "$$both" ]; then \
		tail -20 $(2)/capture.log; \
		echo "FAIL scan capture: $$patterns of $${planned:-?} patterns or no flop count in $(2)/capture.log"; exit 1; fi; \
	if grep -q '^FAIL reference register' $(2)/capture.log; then \
		grep '^FAIL reference register' $(2)/capture.log; exit 1; fi
endef

scan-capture: $(SCAN_NETLIST) $(SCAN_CHAINS) $(CAPTURE_SOURCES) $(KIT_MODELS)
	@rm -rf $(CAPTURE_DIR)/final
	@mkdir -p $(CAPTURE_DIR)/final
	@$(call scan_capture,$(SCAN_NETLIST),$(CAPTURE_DIR)/final); \
	log=$(CAPTURE_DIR)/final/capture.log; \
	if [ $$status -ne 0 ] || grep -q '^FAIL' $$log || ! grep -qx 'BENCH PASS' $$log; then \
		grep '^FAIL' $$log | head -20; echo "FAIL scan capture: see $$log"; exit 1; fi; \
	if ! grep -q "^pass pattern [0-9]*: .*, $$flops flops, " $$log; then \
		echo "FAIL scan capture: the log does not compare the $$flops flops of the chain list"; exit 1; fi; \
	core=$$(grep -c '^pass pattern [0-9]*: core_clk' $$log); \
	bus=$$(grep -c '^pass pattern [0-9]*: hclk' $$log); \
	echo "scan-capture: $$flops flops match the RTL in $$patterns patterns ($$core core_clk, $$bus hclk)," \
		"$$changed took a new value and $$both captured both 0 and 1, in $$seconds s"

# spoiled copy: a core_clk flop whose D is its scan input, and the hclk flop of the bus reset
# with D tied low
scan-capture-bad: $(SCAN_NETLIST) $(SCAN_CHAINS) $(CAPTURE_SOURCES) $(KIT_MODELS) \
		tests/cases/scan_capture_bad/spoil.py
	@rm -rf $(CAPTURE_DIR)/bad
	@mkdir -p $(CAPTURE_DIR)/bad
	@python3 tests/cases/scan_capture_bad/spoil.py $(SCAN_NETLIST) $(CAPTURE_DIR)/bad/vtu_final_bad.v \
		$(CAPTURE_DIR)/bad/expected.txt > $(CAPTURE_DIR)/bad/spoil.log 2>&1 \
		|| { cat $(CAPTURE_DIR)/bad/spoil.log; exit 1; }
	@$(call scan_capture,$(CAPTURE_DIR)/bad/vtu_final_bad.v,$(CAPTURE_DIR)/bad); \
	log=$(CAPTURE_DIR)/bad/capture.log; \
	if [ $$status -eq 0 ]; then echo "scan-capture-bad: the spoiled netlist passed"; exit 1; fi; \
	spoiled=$$(grep -c . $(CAPTURE_DIR)/bad/expected.txt); \
	if ! grep -qx "BENCH FAIL $$spoiled flops" $$log; then \
		tail -20 $$log; echo "scan-capture-bad: no failure count of $$spoiled flops"; exit 1; fi; \
	sed -n 's/^FAIL \(flop\|sram\|outputs\)\( [^:]*\)\?:.*/\1\2/p' $$log | sort -u > $(CAPTURE_DIR)/bad/failed.txt; \
	if ! diff <(sed 's/^/flop /' $(CAPTURE_DIR)/bad/expected.txt | sort) $(CAPTURE_DIR)/bad/failed.txt; then \
		echo "scan-capture-bad: the failing flops are not exactly those spoiled"; exit 1; fi; \
	echo "scan-capture-bad: failed as expected on $$spoiled flops ($$(paste -sd ' ' $(CAPTURE_DIR)/bad/expected.txt))" \
		"in $$patterns patterns, in $$seconds s"
