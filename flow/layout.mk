# Each layout stage is a script that reads the database of the stage before and writes its
# own, as .odb and .def, in LAYOUT_DIR. A stage script finds its files in the environment:
# LAYOUT_IN, LAYOUT_OUT, LAYOUT_DIR, LAYOUT_NETLIST, LAYOUT_SDC and LAYOUT_THREADS.
LAYOUT_DIR     ?= build/layout
LAYOUT_NETLIST ?= build/synth/vtu.v
LAYOUT_SDC     ?= constraints/vtu_func.sdc
LAYOUT_PDN     ?= flow/pdn.tcl
LAYOUT_THREADS ?= 8
LAYOUT_RC_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
LAYOUT_HOOKS := tools/layout_hooks.tcl
OPENROAD       ?= openroad

LAYOUT_COMMON := flow/settings.tcl flow/netlist_query.tcl flow/layout_report.tcl \
	rules/padding.tcl rules/clock_layers.tcl rules/reserved_tracks.tcl flow/clock_targets.tcl tools/tools.mk $(LAYOUT_HOOKS)
LAYOUT_TIMING := $(LAYOUT_SDC) constraints/vtu.sdc

LAYOUT_STAGES := 2_floorplan 3_scan 3_pdn 4_place 5_stitch 6_dplace
LAYOUT_DBS    := $(foreach stage,$(LAYOUT_STAGES),$(LAYOUT_DIR)/$(stage).odb)
LAYOUT_KIT     = $(PDK_ROOT)/ihp-sg13g2/libs.ref
LAYOUT_LEFS    = $(LAYOUT_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
	$(LAYOUT_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(LAYOUT_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

$(LAYOUT_DBS) layout-check layout-check-bad: PNR_THREADS = $(LAYOUT_THREADS)
layout-check layout-check-bad: SHELL := /bin/bash

# $(call layout_stage,script,input database,output database)
define layout_stage
	@mkdir -p $(LAYOUT_DIR)/logs
	@echo "layout: $(notdir $(3))"
	@start=$$(date +%s); \
	LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_IN=$(2) LAYOUT_OUT=$(3) LAYOUT_NETLIST=$(LAYOUT_NETLIST) \
	LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_RC_RULES=$(LAYOUT_RC_RULES) \
	LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(PNR_CMD) $(1) < /dev/null > $(LAYOUT_DIR)/logs/$(basename $(notdir $(3))).log 2>&1 \
		|| { tail -20 $(LAYOUT_DIR)/logs/$(basename $(notdir $(3))).log; exit 1; }; \
	test -f $(3) || { echo "layout: $(1) wrote no $(3)"; exit 1; }; \
	echo "layout: $(notdir $(3)) took $$(( $$(date +%s) - start )) s" | tee -a $(LAYOUT_DIR)/logs/times.txt
endef

.PHONY: layout layout-picture layout-picture-clock layout-check layout-check-bad layout-ci clean-layout

layout: $(LAYOUT_DIR)/6_dplace.odb

$(LAYOUT_DIR)/2_floorplan.odb: flow/floorplan.tcl flow/pins.tcl $(LAYOUT_COMMON) $(LAYOUT_NETLIST)
	$(call layout_stage,flow/floorplan.tcl,-,$@)

$(LAYOUT_DIR)/3_scan.odb: flow/scan_replace.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/2_floorplan.odb
	$(call layout_stage,flow/scan_replace.tcl,$(LAYOUT_DIR)/2_floorplan.odb,$@)

# the power grid takes 3_scan.odb from LAYOUT_DIR and writes 3_pdn.odb there
$(LAYOUT_DIR)/3_pdn.odb: $(LAYOUT_PDN) $(LAYOUT_COMMON) $(LAYOUT_DIR)/3_scan.odb
	$(call layout_stage,$(LAYOUT_PDN),$(LAYOUT_DIR)/3_scan.odb,$@)

$(LAYOUT_DIR)/4_place.odb: flow/place.tcl $(LAYOUT_COMMON) $(LAYOUT_TIMING) $(LAYOUT_DIR)/3_pdn.odb
	$(call layout_stage,flow/place.tcl,$(LAYOUT_DIR)/3_pdn.odb,$@)

# also writes the chain list, scan_chains.txt
$(LAYOUT_DIR)/5_stitch.odb: flow/scan_stitch.tcl $(LAYOUT_COMMON) $(LAYOUT_TIMING) $(LAYOUT_DIR)/4_place.odb
	$(call layout_stage,flow/scan_stitch.tcl,$(LAYOUT_DIR)/4_place.odb,$@)

$(LAYOUT_DIR)/6_dplace.odb: flow/detail_place.tcl $(LAYOUT_COMMON) $(LAYOUT_TIMING) $(LAYOUT_DIR)/5_stitch.odb
	$(call layout_stage,flow/detail_place.tcl,$(LAYOUT_DIR)/5_stitch.odb,$@)

# picture of the placed design
layout-picture: $(LAYOUT_DIR)/vtu_place.png

$(LAYOUT_DIR)/vtu_place.png: flow/picture.tcl $(LAYOUT_DIR)/6_dplace.odb
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(LAYOUT_LEFS)" PICTURE_DEF=$(LAYOUT_DIR)/6_dplace.def \
		PICTURE_OUT=$@ $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl < /dev/null \
		> $(LAYOUT_DIR)/logs/picture.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/picture.log; exit 1; }

# picture of the routed design with its clock wires
layout-picture-clock: $(LAYOUT_DIR)/vtu_clock.png

$(LAYOUT_DIR)/vtu_clock.png: flow/picture.tcl $(LAYOUT_DIR)/vtu_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(LAYOUT_LEFS)" PICTURE_DEF=$(LAYOUT_DIR)/vtu_final.def \
		PICTURE_CLOCK=1 PICTURE_OUT=$@ $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl < /dev/null \
		> $(LAYOUT_DIR)/logs/picture_clock.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/picture_clock.log; exit 1; }

# floorplan and scan check of the placed design, and its run on a spoiled copy, which
# must fail on the pin, orientation, padding and layer checks
layout-check: $(LAYOUT_DIR)/6_dplace.odb scripts/check_floorplan.tcl
	CHECK_DB=$(LAYOUT_DIR)/6_dplace.odb CHECK_SETTINGS=flow/settings.tcl \
		$(PNR_CMD) scripts/check_floorplan.tcl < /dev/null > $(LAYOUT_DIR)/logs/check_floorplan.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|INFO|check_floorplan)' $(LAYOUT_DIR)/logs/check_floorplan.log; \
		scripts/open_items.sh check_floorplan $(LAYOUT_DIR)/logs/check_floorplan.log $$status

layout-check-bad: $(LAYOUT_DIR)/6_dplace.odb scripts/check_floorplan.tcl \
		tests/cases/floorplan_bad/settings.tcl tests/cases/floorplan_bad/edit.tcl
	@mkdir -p $(LAYOUT_DIR)/logs
	CHECK_DB=$(LAYOUT_DIR)/6_dplace.odb CHECK_SETTINGS=tests/cases/floorplan_bad/settings.tcl \
		CHECK_EDIT=tests/cases/floorplan_bad/edit.tcl $(PNR_CMD) scripts/check_floorplan.tcl \
		< /dev/null > $(LAYOUT_DIR)/logs/check_bad.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|INFO|check_floorplan)' $(LAYOUT_DIR)/logs/check_bad.log; \
		if [ $$status -eq 0 ]; then echo "layout-check-bad: the spoiled layout passed"; exit 1; fi; \
		for name in padding pin_sides macro_orientation routing_layers; do \
			grep -q "^FAIL $$name:" $(LAYOUT_DIR)/logs/check_bad.log \
				|| { echo "layout-check-bad: $$name did not fail"; exit 1; }; \
		done; \
		echo "layout-check-bad: failed as expected"

layout-ci: layout-check layout-check-bad

clean-layout:
	rm -rf $(LAYOUT_DIR)
include flow/route.mk

# the scan checks again on the final database, after the chains were ordered by leaf clock
# net, and on a copy whose chain 3 loses a link and a scan enable
scan-check scan-check-bad: PNR_THREADS = $(LAYOUT_THREADS)
scan-check scan-check-bad: SHELL := /bin/bash
.PHONY: scan-check scan-check-bad

scan-check: $(LAYOUT_DIR)/vtu_final.odb scripts/check_floorplan.tcl
	CHECK_DB=$(LAYOUT_DIR)/vtu_final.odb CHECK_SETTINGS=flow/settings.tcl CHECK_ONLY="scan_chains scan_enable" \
		$(PNR_CMD) scripts/check_floorplan.tcl < /dev/null > $(LAYOUT_DIR)/logs/check_scan.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|INFO|check_floorplan)' $(LAYOUT_DIR)/logs/check_scan.log; \
		scripts/open_items.sh check_floorplan $(LAYOUT_DIR)/logs/check_scan.log $$status

scan-check-bad: $(LAYOUT_DIR)/vtu_final.odb scripts/check_floorplan.tcl tests/cases/scan_bad/edit.tcl
	CHECK_DB=$(LAYOUT_DIR)/vtu_final.odb CHECK_SETTINGS=flow/settings.tcl CHECK_ONLY="scan_chains scan_enable" \
		CHECK_EDIT=tests/cases/scan_bad/edit.tcl $(PNR_CMD) scripts/check_floorplan.tcl \
		< /dev/null > $(LAYOUT_DIR)/logs/check_scan_bad.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|INFO|check_floorplan)' $(LAYOUT_DIR)/logs/check_scan_bad.log; \
		if [ $$status -eq 0 ]; then echo "scan-check-bad: the spoiled layout passed"; exit 1; fi; \
		for name in scan_chains scan_enable; do \
			grep -q "^FAIL $$name:" $(LAYOUT_DIR)/logs/check_scan_bad.log \
				|| { echo "scan-check-bad: $$name did not fail"; exit 1; }; \
		done; \
		echo "scan-check-bad: failed as expected"
