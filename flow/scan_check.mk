# shift through every scan chain of the final netlist, and the same run on a copy with five
# broken chains, which must fail on exactly those chains
SCAN_DIR      := build/scan_shift
SCAN_NETLIST  := $(LAYOUT_DIR)/vtu_final.v
SCAN_CHAINS   := $(LAYOUT_DIR)/scan_chains.txt
SCAN_TIMEOUT  := 600
SCAN_SOURCES  := scripts/scan_shift_setup.py tb/scan_shift_tb.sv tools/tools.mk

.PHONY: scan-shift scan-shift-bad
scan-shift scan-shift-bad: SHELL := /bin/bash

# $(call scan_shift,netlist,folder) leaves the run's exit status in $$status and its log
# in folder/shift.log
define scan_shift
	python3 scripts/scan_shift_setup.py $(SCAN_CHAINS) $(2)/scan_chains_pkg.sv > $(2)/setup.log 2>&1 \
		|| { cat $(2)/setup.log; exit 1; }; \
	chains=$$(tail -n +2 $(SCAN_CHAINS) | grep -c .); \
	start=$$(date +%s); status=0; \
	timeout -k 10 $(SCAN_TIMEOUT) $(SIM_GATES) scan_shift_tb $(2)/scan_chains_pkg.sv tb/scan_shift_tb.sv \
		$(1) $(KIT_MODELS) > $(2)/shift.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -E '^(pass|FAIL) chain' $(2)/shift.log; \
	if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
		echo "FAIL scan shift: the simulator was stopped after $(SCAN_TIMEOUT) s"; exit 1; fi
endef

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_SOURCES) $(KIT_MODELS)
	@rm -rf $(SCAN_DIR)/final
	@mkdir -p $(SCAN_DIR)/final
	@$(call scan_shift,$(SCAN_NETLIST),$(SCAN_DIR)/final); \
	log=$(SCAN_DIR)/final/shift.log; \
	if [ $$status -ne 0 ] && ! grep -q '^BENCH FAIL' $$log; then \
		tail -20 $$log; echo "FAIL scan shift: the simulator ended with $$status"; exit 1; fi; \
	if [ $$status -ne 0 ] || grep -q '^FAIL' $$log || ! grep -qx 'BENCH PASS' $$log; then \
		echo "FAIL scan shift: see $$log"; exit 1; fi; \
	passed=$$(grep -c '^pass chain' $$log); \
	if [ $$passed -ne $$chains ]; then \
		echo "FAIL scan shift: $$passed of $$chains chains reported"; exit 1; fi; \
	echo "scan-shift: $$chains chains pass in $$seconds s"

# spoiled copy: a flop left out of chain 3, chain 6 clocked by hclk, an inverter in chain 9,
# an open scan input in chain 12 and a scan input tied low in chain 15
scan-shift-bad: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_SOURCES) $(KIT_MODELS) tests/cases/scan_shift_bad/spoil.py
	@rm -rf $(SCAN_DIR)/bad
	@mkdir -p $(SCAN_DIR)/bad
	@python3 tests/cases/scan_shift_bad/spoil.py $(SCAN_NETLIST) $(SCAN_DIR)/bad/vtu_final_bad.v \
		$(SCAN_DIR)/bad/expected.txt > $(SCAN_DIR)/bad/spoil.log 2>&1 \
		|| { cat $(SCAN_DIR)/bad/spoil.log; exit 1; }
	@$(call scan_shift,$(SCAN_DIR)/bad/vtu_final_bad.v,$(SCAN_DIR)/bad); \
	log=$(SCAN_DIR)/bad/shift.log; \
	if [ $$status -eq 0 ]; then echo "scan-shift-bad: the spoiled netlist passed"; exit 1; fi; \
	spoiled=$$(grep -c . $(SCAN_DIR)/bad/expected.txt); \
	if ! grep -qx "BENCH FAIL $$spoiled chains" $$log; then \
		tail -20 $$log; echo "scan-shift-bad: no failure count of $$spoiled chains"; exit 1; fi; \
	while read -r line; do \
		grep -qxF "$$line" $$log || { echo "scan-shift-bad: no line '$$line'"; exit 1; }; \
	done < $(SCAN_DIR)/bad/expected.txt; \
	passed=$$(grep -c '^pass chain' $$log); \
	if [ $$passed -ne $$(( chains - spoiled )) ]; then \
		echo "scan-shift-bad: $$passed chains pass, not $$(( chains - spoiled ))"; exit 1; fi; \
	echo "scan-shift-bad: failed as expected on $$spoiled chains in $$seconds s"
