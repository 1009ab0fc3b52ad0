include tools/tools.mk

TOP        := vtu
RTL_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC   := constraints/vtu_func.sdc
CONFIG     := signoff/vtu.toml

SYNTH_DIR   := build/synth
SIGNOFF_DIR := build/signoff
NETLIST     := $(SYNTH_DIR)/$(TOP).v

.PHONY: all synth early validate signoff-design signoff-function signoff signoff-layout bench xcheck xcheck-bad ci clean-synth record-picture

all: synth

# synthesis
synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(FUNC_SDC) constraints/vtu.sdc design.json $(SYNTH_SCRIPT) tools/tools.mk
	mkdir -p $(SYNTH_DIR)
	rm -f $@
	$(SYNTH_CMD) top=$(TOP) out=$(SYNTH_DIR) sdc=$(FUNC_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/cell_count.rpt

# sign-off, each run in its own folder because a run empties it first
validate:
	signoff validate $(CONFIG)

# the early check runs on the placed layout, once its scan ports are stitched
early: build/layout/6_dplace.odb
	signoff run $(CONFIG) --early build/layout/6_dplace.def --out $(SIGNOFF_DIR)/early

signoff-design:
	signoff run $(CONFIG) --only lock,design --out $(SIGNOFF_DIR)/design

signoff-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/function

# the whole sign-off from a clean checkout: the layout to GDS, the project's own checks, then
# every check of the sign-off command; it fails if either part fails. SIGNOFF_ARGS passes
# --record or --release on.
signoff: build/layout/vtu_final.gds
	status=0; \
	$(MAKE) --keep-going xcheck bench layout-check scan-check rules-report sram-reset-check equiv \
		scan-shift scan-capture clock-report power-sources-check views views-check || status=1; \
	signoff run $(CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/full || status=1; \
	$(MAKE) slack-groups || status=1; \
	exit $$status

# testbench runs
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
MODEL_FILES := model/vtu_model_pkg.sv
BENCH_DIR   := build/tb

# every run of the testbench, as design.json lists them, each ending on BENCH PASS
bench: $(BENCH_DIR)/obj/vtu_tb
	@python3 -c 'import json; [print(run) for run in json.load(open("design.json"))["bench"]["plusargs"]]' | \
	while read -r run; do \
		$(BENCH_DIR)/obj/vtu_tb $$run +period_ns=8 > $(BENCH_DIR)/run.log 2>&1; \
		if grep -qx 'BENCH PASS' $(BENCH_DIR)/run.log && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/run.log; \
		then echo "pass  $$run"; \
		else echo "FAIL  $$run"; tail -5 $(BENCH_DIR)/run.log; exit 1; fi; \
	done

$(BENCH_DIR)/obj/vtu_tb: $(MODEL_FILES) tb/vtu_tb.sv $(RTL_FILES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 --top-module vtu_tb -Wno-fatal -Wno-lint -Wno-style \
		-Wno-TIMESCALEMOD -DFUNCTIONAL --Mdir $(BENCH_DIR)/obj -o vtu_tb \
		$(MODEL_FILES) tb/vtu_tb.sv $(RTL_FILES) $(KIT_MODELS) > $(BENCH_DIR)/build.log 2>&1 \
		|| { tail -20 $(BENCH_DIR)/build.log; exit 1; }

# four-state run after reset with no key: no control or action output unknown
xcheck:
	mkdir -p $(BENCH_DIR)
	$(SIM_FOUR_STATE) xcheck_tb tb/xcheck_tb.sv $(RTL_FILES) $(KIT_MODELS) > $(BENCH_DIR)/xcheck.log 2>&1 \
		|| { tail -20 $(BENCH_DIR)/xcheck.log; exit 1; }
	tail -1 $(BENCH_DIR)/xcheck.log | grep -qx 'BENCH PASS'
	@echo "xcheck: pass"

# the same run on a copy whose ingress and egress hit outputs lose their reset, which must fail
XBAD_DIR := $(BENCH_DIR)/xcheck_bad
xcheck-bad:
	mkdir -p $(XBAD_DIR)
	sed -f tests/cases/xcheck_bad/unreset_hit.sed rtl/vtu_resolve.sv > $(XBAD_DIR)/vtu_resolve.sv
	! cmp -s rtl/vtu_resolve.sv $(XBAD_DIR)/vtu_resolve.sv
	if $(SIM_FOUR_STATE) xcheck_tb tb/xcheck_tb.sv $(patsubst rtl/vtu_resolve.sv,$(XBAD_DIR)/vtu_resolve.sv,$(RTL_FILES)) \
		$(KIT_MODELS) > $(XBAD_DIR)/xcheck.log 2>&1; then \
		echo "xcheck-bad: the output without reset passed"; exit 1; fi
	grep -q 'BENCH FAIL action outputs unknown' $(XBAD_DIR)/xcheck.log
	@echo "xcheck-bad: failed as expected"

# continuous integration
# the routed layout's own checks: legal placement and macros, supplies, routing with the
# router's rules, antennas, slack and electrical limits in both modes
signoff-layout: build/layout/vtu_final.odb
	signoff run $(CONFIG) --only placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,constrained,sdc,exceptions \
		--out $(SIGNOFF_DIR)/layout

ci:
	$(MAKE) --keep-going validate signoff-function xcheck xcheck-bad synth layout-ci early \
		route scan-check scan-check-bad pin-table-check pin-table-check-bad rules-report rules-report-bad \
		sram-reset-check sram-reset-check-bad equiv-ci \
		scan-shift scan-shift-bad scan-capture scan-capture-bad clock-report clock-report-bad \
		power-sources-check power-sources-check-bad views views-check views-check-bad signoff-layout

clean-synth:
	rm -rf $(SYNTH_DIR)

-include flow/layout.mk

# layout picture for a run record, scaled down
RUN ?= latest
record-picture: build/layout/vtu_place.png
	convert $< -resize 900x -colors 64 runs/img/$(RUN)_placed.png
include flow/equiv.mk
include flow/scan_check.mk
include flow/scan_capture.mk
include flow/clock_report.mk
include flow/views.mk
include scripts/fill_timing.mk
include flow/docs.mk
include formal/formal.mk
