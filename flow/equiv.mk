EQUIV_LIBS    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_HINTS  ?= $(SYNTH_DIR)/stages
EQUIV_BAD    := tests/cases/equiv_bad/edit.tcl

# Functional mode only: scan is held off and the stitched scan_out ports, which the RTL
# ties low, are taken off both sides.
EQUIV_ARGS    = top=$(TOP) libs="$(EQUIV_LIBS)" clocks="core_clk hclk" \
	held="scan_en=0 scan_mode=0" removed=scan_out stages=$(EQUIV_HINTS) $(RTL_FILES)

# $(call final_netlist,edit script or empty,output)
define final_netlist
	@mkdir -p $(LAYOUT_DIR)/logs
	rm -f $(2)
	LAYOUT_IN=$(LAYOUT_DIR)/vtu_final.odb LAYOUT_OUT=$(2) NETLIST_EDIT=$(1) \
		$(PNR_CMD) flow/netlist.tcl < /dev/null > $(LAYOUT_DIR)/logs/$(basename $(notdir $(2)))_netlist.log 2>&1 \
		|| { tail -20 $(LAYOUT_DIR)/logs/$(basename $(notdir $(2)))_netlist.log; rm -f $(2); exit 1; }
	@test -s $(2) || { echo "final-netlist: flow/netlist.tcl wrote no $(2)"; exit 1; }
endef

.PHONY: final-netlist equiv equiv-bad equiv-ci

final-netlist: $(LAYOUT_DIR)/vtu_final.v

$(LAYOUT_DIR)/vtu_final.v: flow/netlist.tcl $(LAYOUT_DIR)/vtu_final.odb
	$(call final_netlist,,$@)

$(LAYOUT_DIR)/vtu_final_bad.v: flow/netlist.tcl $(EQUIV_BAD) $(LAYOUT_DIR)/vtu_final.odb
	$(call final_netlist,$(EQUIV_BAD),$@)

# the routed netlist against the RTL
equiv: $(LAYOUT_DIR)/vtu_final.v $(RTL_FILES) $(EQUIV_SCRIPT)
	$(EQUIV_RTL_CMD) work=$(LAYOUT_DIR)/equiv netlist=$< $(EQUIV_ARGS)

# the same check on a copy with two inputs of the gate at hresp swapped, which must end
# as not equivalent (1), not as undecided or refused, with hresp the one output that differs
EQUIV_BAD_OUTPUT := hresp

equiv-bad: $(LAYOUT_DIR)/vtu_final_bad.v $(RTL_FILES) $(EQUIV_SCRIPT)
	@mkdir -p $(LAYOUT_DIR)/logs
	@log=$(LAYOUT_DIR)/logs/equiv_bad.log; status=0; \
		$(EQUIV_RTL_CMD) work=$(LAYOUT_DIR)/equiv_bad netlist=$< $(EQUIV_ARGS) > $$log 2>&1 || status=$$?; \
		cat $$log; \
		if [ $$status -ne 1 ]; then echo "equiv-bad: ended with $$status, not 1"; exit 1; fi; \
		differs=$$(sed -n 's/^equiv: differs at //p' $$log | paste -sd ' ' -); \
		if [ "$$differs" != "$(EQUIV_BAD_OUTPUT)" ] || grep -q '^equiv: more differences' $$log; then \
			echo "equiv-bad: differs at '$$differs', not at $(EQUIV_BAD_OUTPUT) alone"; exit 1; fi; \
		echo "equiv-bad: failed as expected, differs at $(EQUIV_BAD_OUTPUT) alone"

equiv-ci: equiv equiv-bad
