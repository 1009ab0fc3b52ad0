# timing with the coupling of the GDS fill, beside sign-off and outside it
FILL_TIMING_DIR     ?= build/fill_timing
FILL_TIMING_THREADS := 4
FILL_TIMING_CORNERS := slow_1p08V_125C fast_1p32V_m40C
FILL_TIMING_RULES   ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
FILL_TIMING_TOP     := 20
FILL_TIMING_TIME    := /usr/bin/time -f '%e s wall, %M kB peak'

# sign-off's cut resistances in ohms, as for its ir check
FILL_TIMING_CUTS := Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2

# the Liberty views that sign-off reads
FILL_TIMING_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
FILL_TIMING_LIBS_slow_1p08V_125C = $(FILL_TIMING_PLATFORM)/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(FILL_TIMING_PLATFORM)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
FILL_TIMING_LIBS_fast_1p32V_m40C = $(FILL_TIMING_PLATFORM)/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(FILL_TIMING_PLATFORM)/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib

FILL_TIMING_VARIANTS := without with
FILL_TIMING_RUNS := $(foreach variant,$(FILL_TIMING_VARIANTS),$(foreach corner,$(FILL_TIMING_CORNERS),$(variant)_$(corner)))
FILL_TIMING_LOGS := $(foreach run,$(FILL_TIMING_RUNS),$(FILL_TIMING_DIR)/$(run)/sta.log)

.PHONY: fill-timing fill-timing-bad fill-shapes-bad

# $(call fill_timing_run,command,log), timed into the log folder
define fill_timing_run
	@mkdir -p $(FILL_TIMING_DIR)/logs
	@echo "fill-timing: $(patsubst $(FILL_TIMING_DIR)/%,%,$(2))"
	$(FILL_TIMING_TIME) -o $(2).time $(1) < /dev/null > $(2) 2>&1 || { tail -20 $(2); exit 1; }
	@echo "fill-timing: $(patsubst $(FILL_TIMING_DIR)/%,%,$(2)) took $$(cat $(2).time)" | tee -a $(FILL_TIMING_DIR)/logs/times.txt
endef

fill-timing: $(FILL_TIMING_DIR)/fill_timing.rpt
	@cat $<

$(FILL_TIMING_DIR)/fill_timing.rpt: scripts/fill_report.py scripts/fill_caps.py $(FILL_TIMING_LOGS) \
		$(FILL_TIMING_DIR)/without.spef $(FILL_TIMING_DIR)/with.spef
	python3 scripts/fill_report.py $(FILL_TIMING_DIR) $(FILL_TIMING_TOP) > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@

# the fill of the final GDS, as rectangles in database units
$(FILL_TIMING_DIR)/fill_shapes.txt: scripts/fill_shapes.py $(LAYOUT_DIR)/vtu_final.gds
	$(call fill_timing_run,env FILL_GDS=$(LAYOUT_DIR)/vtu_final.gds FILL_OUT=$@ $(PYTHON_EXE) scripts/fill_shapes.py,$(FILL_TIMING_DIR)/logs/fill_shapes.log)

# one extraction without fill and one with it, both at unit scale
$(FILL_TIMING_DIR)/without.spef: scripts/fill_extract.tcl $(LAYOUT_DIR)/vtu_final.def
	$(call fill_timing_run,env FILL_LEFS="$(LAYOUT_LEFS)" FILL_DEF=$(LAYOUT_DIR)/vtu_final.def \
		FILL_CUT_OHMS="$(FILL_TIMING_CUTS)" FILL_SHAPES= FILL_RC_RULES=$(FILL_TIMING_RULES) FILL_OUT=$@ \
		$(OPENROAD) -no_init -no_splash -threads $(FILL_TIMING_THREADS) -exit scripts/fill_extract.tcl,$(FILL_TIMING_DIR)/logs/extract_without.log)

$(FILL_TIMING_DIR)/with.spef: scripts/fill_extract.tcl $(LAYOUT_DIR)/vtu_final.def $(FILL_TIMING_DIR)/fill_shapes.txt
	$(call fill_timing_run,env FILL_LEFS="$(LAYOUT_LEFS)" FILL_DEF=$(LAYOUT_DIR)/vtu_final.def \
		FILL_CUT_OHMS="$(FILL_TIMING_CUTS)" FILL_SHAPES=$(FILL_TIMING_DIR)/fill_shapes.txt \
		FILL_RC_RULES=$(FILL_TIMING_RULES) FILL_OUT=$@ \
		$(OPENROAD) -no_init -no_splash -threads $(FILL_TIMING_THREADS) -exit scripts/fill_extract.tcl,$(FILL_TIMING_DIR)/logs/extract_with.log)

# Each corner scales the capacitance by sign-off's factor (views.mk), through the C_UNIT line.
define fill_timing_corner
$(FILL_TIMING_DIR)/$(1)_$(2)/parasitics.spef: $(FILL_TIMING_DIR)/$(1).spef
	@mkdir -p $$(@D)
	@grep -m1 '^\*C_UNIT' $$< | grep -qx '\*C_UNIT 1 PF' || { echo "fill-timing: $$< is not in picofarads"; exit 1; }
	sed '0,/^\*C_UNIT /s/^\*C_UNIT .*/*C_UNIT $(VIEWS_CAP_$(2)) PF/' $$< > $$@
	@grep -m1 -qx '\*C_UNIT $(VIEWS_CAP_$(2)) PF' $$@ || { echo "fill-timing: $$@ has no scale"; exit 1; }

$(FILL_TIMING_DIR)/$(1)_$(2)/sta.log: scripts/fill_timing.tcl $(FILL_TIMING_DIR)/$(1)_$(2)/parasitics.spef \
		$(LAYOUT_DIR)/vtu_final.def $(FUNC_SDC) constraints/vtu.sdc
	$$(call fill_timing_run,env FILL_LIBS="$(FILL_TIMING_LIBS_$(2))" FILL_LEFS="$(LAYOUT_LEFS)" \
		FILL_DEF=$(LAYOUT_DIR)/vtu_final.def FILL_SPEF=$(FILL_TIMING_DIR)/$(1)_$(2)/parasitics.spef \
		FILL_SDC=$(FUNC_SDC) FILL_REPORTS=$(FILL_TIMING_DIR)/$(1)_$(2) FILL_LABEL="$(2) $(1)" \
		$(OPENROAD) -no_init -no_splash -threads $(FILL_TIMING_THREADS) -exit scripts/fill_timing.tcl,$$@)
endef
$(foreach variant,$(FILL_TIMING_VARIANTS),$(foreach corner,$(FILL_TIMING_CORNERS),$(eval $(call fill_timing_corner,$(variant),$(corner)))))

# The report must fail on a summary line that it cannot read, on a missing report, on a
# fill summary without its layers and on negative slack. Each case spoils a copy of the logs, and the large files are linked.
FILL_TIMING_BAD := $(FILL_TIMING_DIR)/bad

define fill_timing_bad_case
	rm -rf $(FILL_TIMING_BAD)/$(1)
	for run in $(FILL_TIMING_RUNS); do \
		mkdir -p $(FILL_TIMING_BAD)/$(1)/$$run; \
		cp $(FILL_TIMING_DIR)/$$run/sta.log $(FILL_TIMING_DIR)/$$run/*.rpt $(FILL_TIMING_BAD)/$(1)/$$run/; \
	done
	mkdir -p $(FILL_TIMING_BAD)/$(1)/logs
	cp $(FILL_TIMING_DIR)/logs/fill_shapes.log $(FILL_TIMING_BAD)/$(1)/logs/
	ln -s $(abspath $(FILL_TIMING_DIR))/without.spef $(abspath $(FILL_TIMING_DIR))/with.spef $(FILL_TIMING_BAD)/$(1)/
	$(2)
	if python3 scripts/fill_report.py $(FILL_TIMING_BAD)/$(1) $(FILL_TIMING_TOP) > $(FILL_TIMING_BAD)/$(1).rpt; then \
		echo "fill-timing-bad: $(1) passed"; exit 1; fi
	grep -q '$(3)' $(FILL_TIMING_BAD)/$(1).rpt || { tail -3 $(FILL_TIMING_BAD)/$(1).rpt; exit 1; }
	@echo "fill-timing-bad: $(1) failed as expected: $$(tail -1 $(FILL_TIMING_BAD)/$(1).rpt)"
endef

fill-timing-bad: $(FILL_TIMING_DIR)/fill_timing.rpt
	$(call fill_timing_bad_case,unparsed,sed -i 's/^\(fill timing: .* hold worst\) /\1 about /' \
		$(FILL_TIMING_BAD)/unparsed/with_fast_1p32V_m40C/sta.log,cannot read)
	$(call fill_timing_bad_case,missing,rm $(FILL_TIMING_BAD)/missing/with_slow_1p08V_125C/setup_ends.rpt,missing or empty)
	$(call fill_timing_bad_case,negative,sed -i 's/^\(fill timing: .* setup worst\) [0-9.]*/\1 -0.0100/' \
		$(FILL_TIMING_BAD)/negative/with_slow_1p08V_125C/sta.log,a path fails with the fill)
	$(call fill_timing_bad_case,layers,sed -i '/^fill shapes: Metal5 /d' $(FILL_TIMING_BAD)/layers/logs/fill_shapes.log,6 layer lines)
	$(MAKE) --no-print-directory fill-shapes-bad

# Metal5 fill, on its filler datatype or drawn on datatype 0 away from every via, must be
# taken, and a drawn piece on a via must not. The spoiled GDS holds one of each.
fill-shapes-bad: $(FILL_TIMING_DIR)/fill_shapes.txt tests/cases/fill_timing_bad/metal5.py
	@mkdir -p $(FILL_TIMING_BAD)
	SPOIL_IN=$(LAYOUT_DIR)/vtu_final.gds SPOIL_OUT=$(FILL_TIMING_BAD)/metal5.gds \
		$(PYTHON_EXE) tests/cases/fill_timing_bad/metal5.py
	FILL_GDS=$(FILL_TIMING_BAD)/metal5.gds FILL_OUT=$(FILL_TIMING_BAD)/metal5.txt \
		$(PYTHON_EXE) scripts/fill_shapes.py > $(FILL_TIMING_BAD)/metal5.log 2>&1 || { cat $(FILL_TIMING_BAD)/metal5.log; exit 1; }
	@before=$$(grep -c '^Metal5 ' $(FILL_TIMING_DIR)/fill_shapes.txt); \
	after=$$(grep -c '^Metal5 ' $(FILL_TIMING_BAD)/metal5.txt); \
	grep -q '^fill shapes: Metal5 .* on drawing datatype [0-9]' $(FILL_TIMING_BAD)/metal5.log \
		|| { echo "fill-shapes-bad: no Metal5 summary"; exit 1; }; \
	if [ $$after -ne $$(( before + 2 )) ]; then \
		echo "fill-shapes-bad: $$after Metal5 rectangles with the spoiled GDS, $$before without"; exit 1; fi; \
	echo "fill-shapes-bad: both Metal5 fillers taken, the piece on a via left out ($$before, then $$after rectangles)"
