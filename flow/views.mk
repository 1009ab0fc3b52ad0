# hand-off views of the final layout for the chip, in VIEWS_DIR
VIEWS_DIR      ?= build/views
VIEWS_THREADS  := 4
VIEWS_DB       := $(LAYOUT_DIR)/vtu_final.odb
VIEWS_CORNERS  := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES    := func shift capture
VIEWS_RC_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Sign-off extracts once and scales each corner's capacitance by these factors (the C_UNIT of
# its SPEF files); resistance is the same at every corner.
VIEWS_CAP_slow_1p08V_125C := 1.12
VIEWS_CAP_typ_1p20V_25C   := 1
VIEWS_CAP_fast_1p32V_m40C := 0.88

VIEWS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
VIEWS_LIBS_slow_1p08V_125C = $(VIEWS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(VIEWS_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
VIEWS_LIBS_typ_1p20V_25C = $(VIEWS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(VIEWS_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
VIEWS_LIBS_fast_1p32V_m40C = $(VIEWS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(VIEWS_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib

# A view names the last commit that changed what it is made from, so that a commit that only
# adds views or documents gives the same files. The file below changes only with that commit.
# The tool notes (tools/README.rst) are documents, not inputs.
VIEWS_INPUTS := rtl constraints flow rules tools ':(exclude)tools/README.rst' signoff/vtu_common.toml
VIEWS_COMMIT  = $(shell git log -1 --abbrev=12 --format=%h -- $(VIEWS_INPUTS))
VIEWS_STAMP  := $(VIEWS_DIR)/commit.txt

VIEWS_GDS     := $(VIEWS_DIR)/vtu.gds
VIEWS_LEF     := $(VIEWS_DIR)/vtu.lef
VIEWS_LOGICAL := $(VIEWS_DIR)/vtu.v
VIEWS_PHYSICAL := $(VIEWS_DIR)/vtu_physical.v
VIEWS_SPEFS   := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/vtu_$(corner).spef)
VIEWS_LIBERTY := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/vtu_$(corner).lib)
VIEWS_SDCS    := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/vtu_$(mode).sdc)
VIEWS_ALL     := $(VIEWS_GDS) $(VIEWS_LEF) $(VIEWS_LOGICAL) $(VIEWS_PHYSICAL) $(VIEWS_SPEFS) \
	$(VIEWS_LIBERTY) $(VIEWS_SDCS)

$(VIEWS_DIR)/%: PNR_THREADS = $(VIEWS_THREADS)
views-check views-check-bad: SHELL := /bin/bash

# $(call views_run,script,log name,environment), timed into the log folder
define views_run
	@mkdir -p $(VIEWS_DIR)/logs
	@start=$$(date +%s); \
	$(3) $(PNR_CMD) $(1) < /dev/null > $(VIEWS_DIR)/logs/$(2).log 2>&1 \
		|| { tail -20 $(VIEWS_DIR)/logs/$(2).log; exit 1; }; \
	echo "views: $(2) took $$(( $$(date +%s) - start )) s" | tee -a $(VIEWS_DIR)/logs/times.txt
endef

.PHONY: views views-force

views: $(VIEWS_ALL)
	@ls -l $(VIEWS_ALL)

$(VIEWS_STAMP): views-force
	@mkdir -p $(VIEWS_DIR)
	@commit="$(VIEWS_COMMIT)"; \
	if [ -z "$$commit" ]; then echo "views: no commit found for $(VIEWS_INPUTS)"; exit 1; fi; \
	if [ "$$(cat $@ 2>/dev/null)" != "$$commit" ]; then echo "$$commit" > $@; fi

# layout and netlists
$(VIEWS_GDS): $(LAYOUT_DIR)/vtu_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_LOGICAL): $(LAYOUT_DIR)/vtu_final.v
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_PHYSICAL): flow/views_netlist.tcl $(VIEWS_DB)
	$(call views_run,flow/views_netlist.tcl,netlist,VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$@)

# abstract
$(VIEWS_LEF): flow/views_abstract.tcl flow/views_lef.py flow/settings.tcl rules/reserved_tracks.tcl \
		$(VIEWS_DB) $(VIEWS_STAMP)
	$(call views_run,flow/views_abstract.tcl,abstract,VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$@.raw \
		VIEWS_TRACKS=$(VIEWS_DIR)/reserved_tracks.txt)
	python3 flow/views_lef.py $@.raw $(VIEWS_DIR)/reserved_tracks.txt $@ $$(cat $(VIEWS_STAMP))
	rm -f $@.raw

# parasitics, one extraction and a copy for each corner with its capacitance scale
$(VIEWS_DIR)/vtu_extracted.spef: flow/views_spef.tcl $(VIEWS_DB)
	$(call views_run,flow/views_spef.tcl,extraction,VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$@ \
		VIEWS_RC_RULES=$(VIEWS_RC_RULES))

$(VIEWS_DIR)/vtu_%.spef: $(VIEWS_DIR)/vtu_extracted.spef
	@grep -m1 '^\*C_UNIT' $< | grep -qx '\*C_UNIT 1 PF' \
		|| { echo "views: $< is not in picofarads"; exit 1; }
	sed '0,/^\*C_UNIT /s/^\*C_UNIT .*/*C_UNIT $(VIEWS_CAP_$*) PF/' $< > $@
	@grep -m1 '^\*C_UNIT' $@

# constraints for the chip, one file a mode
$(VIEWS_DIR)/vtu_%.sdc: flow/views_sdc.tcl constraints/vtu.sdc $(VIEWS_STAMP)
	@mkdir -p $(VIEWS_DIR)
	tclsh flow/views_sdc.tcl $* constraints/vtu.sdc $@ $$(cat $(VIEWS_STAMP))

# timing views in mode func, one session a corner, from the hand-off SDC with the clocks
# propagated on the routed tree
$(VIEWS_DIR)/vtu_%.lib: flow/views_liberty.tcl $(VIEWS_DIR)/vtu_%.spef $(VIEWS_DIR)/vtu_func.sdc $(VIEWS_DB) \
		$(VIEWS_STAMP)
	$(call views_run,flow/views_liberty.tcl,liberty_$*,VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$@ VIEWS_CORNER=$* \
		VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_SDC=$(VIEWS_DIR)/vtu_func.sdc VIEWS_SPEF=$(VIEWS_DIR)/vtu_$*.spef \
		VIEWS_COMMIT=$$(cat $(VIEWS_STAMP)))

.SECONDARY: $(VIEWS_DIR)/vtu_extracted.spef

# Checks of the views that sign-off does not make: the abstract against the final DEF, and
# each corner's Liberty against the block's own timing of its ports at that corner, on the
# view's SPEF, with every input at a slew of 96.6 ps (a point of the view's tables) and every
# output driving 20 fF. The Liberty figures must agree within 20 ps; at the slow corner the
# two agreed within 12 ps, and 20 ps is well under the 50 ps hold uncertainty. The reset pins
# are left out, because their paths are bounded by set_max_delay -ignore_clock_latency or cut
# for hold towards some registers, which an arc of the view cannot carry.
VIEWS_CHECK_DIR    := $(VIEWS_DIR)/check
VIEWS_CHECK_SLEW   := 0.0966
VIEWS_CHECK_LOAD   := 0.020
VIEWS_TOLERANCE    := 0.020
VIEWS_CHECK_EXCEPT := core_rst_n hresetn
VIEWS_BAD_CORNER   := slow_1p08V_125C
VIEWS_LEF_SECTIONS := size pins reserved_tracks obstructions
VIEWS_LIB_SECTIONS := arcs setup hold clock_to_output

# the block's own port timing at one corner, from the final layout and the view's SPEF
$(VIEWS_CHECK_DIR)/timing_%.tsv: scripts/check_views_timing.tcl $(VIEWS_DIR)/vtu_%.spef $(VIEWS_DIR)/vtu_func.sdc \
		$(VIEWS_DB)
	@mkdir -p $(VIEWS_CHECK_DIR)
	@start=$$(date +%s); \
	CHECK_DB=$(VIEWS_DB) CHECK_LIBS="$(VIEWS_LIBS_$*)" CHECK_SDC=$(VIEWS_DIR)/vtu_func.sdc \
		CHECK_SPEF=$(VIEWS_DIR)/vtu_$*.spef CHECK_SLEW=$(VIEWS_CHECK_SLEW) CHECK_LOAD=$(VIEWS_CHECK_LOAD) \
		CHECK_OUT=$@.part $(PNR_CMD) scripts/check_views_timing.tcl < /dev/null > $(VIEWS_CHECK_DIR)/timing_$*.log 2>&1 \
		|| { tail -20 $(VIEWS_CHECK_DIR)/timing_$*.log; rm -f $@.part; exit 1; }; \
	mv $@.part $@; \
	echo "views-check: port timing at $* took $$(( $$(date +%s) - start )) s"

.PHONY: views-check views-check-bad

# The final DEF is written with the final database, which stands for both here.
views-check: $(VIEWS_LEF) $(VIEWS_LIBERTY) $(VIEWS_DB) scripts/check_views.py rules/reserved_tracks.tcl \
		$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK_DIR)/timing_$(corner).tsv)
	@status=0; \
	python3 scripts/check_views.py lef $(VIEWS_LEF) $(LAYOUT_DIR)/vtu_final.def rules/reserved_tracks.tcl \
		> $(VIEWS_CHECK_DIR)/lef.log 2>&1 || status=1; \
	cat $(VIEWS_CHECK_DIR)/lef.log; \
	for corner in $(VIEWS_CORNERS); do \
		python3 scripts/check_views.py liberty $(VIEWS_DIR)/vtu_$$corner.lib $(VIEWS_CHECK_DIR)/timing_$$corner.tsv \
			$$corner $(VIEWS_CHECK_SLEW) $(VIEWS_CHECK_LOAD) $(VIEWS_TOLERANCE) $(VIEWS_CHECK_EXCEPT) \
			> $(VIEWS_CHECK_DIR)/liberty_$$corner.log 2>&1 || status=1; \
		cat $(VIEWS_CHECK_DIR)/liberty_$$corner.log; \
	done; \
	if [ $$status -ne 0 ]; then echo "views-check: failed"; exit 1; fi; \
	echo "views-check: pass"

# The same checks on spoiled copies (tests/cases/views_bad/spoil.py): an abstract 1 um too
# tall, with one pin moved a track, a reserved track blocked, Metal3 left open and one gap
# between TopMetal1 straps open, and a Liberty view with one input's setup and hold and one
# output's delay 0.1 ns late and one hold arc dropped. Every section must fail, and name
# what was spoiled. The spoiled copies are made afresh in an empty folder, and the target
# stops if either cannot be made.
views-check-bad: $(VIEWS_LEF) $(VIEWS_DIR)/vtu_$(VIEWS_BAD_CORNER).lib $(VIEWS_DB) \
		scripts/check_views.py tests/cases/views_bad/spoil.py $(VIEWS_CHECK_DIR)/timing_$(VIEWS_BAD_CORNER).tsv
	@bad=$(VIEWS_CHECK_DIR)/bad; rm -rf $$bad; mkdir -p $$bad; \
	python3 tests/cases/views_bad/spoil.py lef $(VIEWS_LEF) $$bad/vtu.lef > $$bad/spoiled_lef.txt \
		|| { cat $$bad/spoiled_lef.txt; echo "views-check-bad: the abstract could not be spoiled"; exit 1; }; \
	python3 tests/cases/views_bad/spoil.py liberty $(VIEWS_DIR)/vtu_$(VIEWS_BAD_CORNER).lib $$bad/vtu.lib \
		> $$bad/spoiled_liberty.txt \
		|| { cat $$bad/spoiled_liberty.txt; echo "views-check-bad: the Liberty view could not be spoiled"; exit 1; }; \
	if python3 scripts/check_views.py lef $$bad/vtu.lef $(LAYOUT_DIR)/vtu_final.def rules/reserved_tracks.tcl \
		> $$bad/lef.log 2>&1; then cat $$bad/lef.log; echo "views-check-bad: the spoiled abstract passed"; exit 1; fi; \
	if python3 scripts/check_views.py liberty $$bad/vtu.lib $(VIEWS_CHECK_DIR)/timing_$(VIEWS_BAD_CORNER).tsv \
		$(VIEWS_BAD_CORNER) $(VIEWS_CHECK_SLEW) $(VIEWS_CHECK_LOAD) $(VIEWS_TOLERANCE) $(VIEWS_CHECK_EXCEPT) \
		> $$bad/liberty.log 2>&1; then cat $$bad/liberty.log; echo "views-check-bad: the spoiled Liberty passed"; exit 1; fi; \
	cat $$bad/lef.log $$bad/liberty.log; \
	for name in $(VIEWS_LEF_SECTIONS) $(VIEWS_LIB_SECTIONS); do \
		log=$$bad/lef.log; case " $(VIEWS_LIB_SECTIONS) " in *" $$name "*) log=$$bad/liberty.log;; esac; \
		grep -q "^FAIL $$name: " $$log || { echo "views-check-bad: $$name did not fail"; exit 1; }; \
		if grep -q "^FAIL $$name: could not be evaluated" $$log; then \
			echo "views-check-bad: $$name could not be evaluated"; exit 1; fi; \
	done; \
	for item in "hsel shapes differ" "y 1000.86" "TopMetal1 covers" "hsel hclk setup" "hsel hclk hold" "hresp hclk output_max" "hwrite hclk hold"; do \
		grep '^FAIL ' $$bad/lef.log $$bad/liberty.log | grep -qF "$$item" \
			|| { echo "views-check-bad: no failed section names $$item"; exit 1; }; \
	done; \
	echo "views-check-bad: failed as expected"
