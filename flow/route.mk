# clock tree, repair, routing and the final database, in the same LAYOUT_DIR
LAYOUT_FAST_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
export LAYOUT_FAST_LIBS

ROUTE_STAGES := 7_cts 7_scan_order 8_repair 9_groute 10_droute 11_eco
ROUTE_DBS    := $(foreach stage,$(ROUTE_STAGES),$(LAYOUT_DIR)/$(stage).odb) $(LAYOUT_DIR)/vtu_final.odb
ROUTE_COMMON := $(LAYOUT_COMMON)

$(ROUTE_DBS): PNR_THREADS = $(LAYOUT_THREADS)

.PHONY: cts scan-order repair groute droute eco route gds

cts: $(LAYOUT_DIR)/7_cts.odb
scan-order: $(LAYOUT_DIR)/7_scan_order.odb
repair: $(LAYOUT_DIR)/8_repair.odb
groute: $(LAYOUT_DIR)/9_groute.odb
droute: $(LAYOUT_DIR)/10_droute.odb
eco: $(LAYOUT_DIR)/11_eco.odb
route: $(LAYOUT_DIR)/vtu_final.odb
gds: $(LAYOUT_DIR)/vtu_final.gds

$(LAYOUT_DIR)/7_cts.odb: flow/cts.tcl $(ROUTE_COMMON) $(LAYOUT_TIMING) $(LAYOUT_DIR)/6_dplace.odb
	$(call layout_stage,flow/cts.tcl,$(LAYOUT_DIR)/6_dplace.odb,$@)

# chains ordered again by leaf clock net; also writes the chain list again
$(LAYOUT_DIR)/7_scan_order.odb: flow/scan_order.tcl $(ROUTE_COMMON) $(LAYOUT_TIMING) $(LAYOUT_DIR)/7_cts.odb
	$(call layout_stage,flow/scan_order.tcl,$(LAYOUT_DIR)/7_cts.odb,$@)

$(LAYOUT_DIR)/8_repair.odb: flow/repair.tcl $(ROUTE_COMMON) $(LAYOUT_TIMING) $(LAYOUT_DIR)/7_scan_order.odb
	$(call layout_stage,flow/repair.tcl,$(LAYOUT_DIR)/7_scan_order.odb,$@)

$(LAYOUT_DIR)/9_groute.odb: flow/groute.tcl $(ROUTE_COMMON) $(LAYOUT_TIMING) $(LAYOUT_DIR)/8_repair.odb
	$(call layout_stage,flow/groute.tcl,$(LAYOUT_DIR)/8_repair.odb,$@)

$(LAYOUT_DIR)/10_droute.odb: flow/droute.tcl $(ROUTE_COMMON) $(LAYOUT_DIR)/9_groute.odb
	$(call layout_stage,flow/droute.tcl,$(LAYOUT_DIR)/9_groute.odb,$@)

# clock skew trim on the extracted routed layout
$(LAYOUT_DIR)/11_eco.odb: flow/eco_clock.tcl $(ROUTE_COMMON) $(LAYOUT_TIMING) $(LAYOUT_DIR)/10_droute.odb
	$(call layout_stage,flow/eco_clock.tcl,$(LAYOUT_DIR)/10_droute.odb,$@)

$(LAYOUT_DIR)/vtu_final.odb: flow/finish.tcl $(ROUTE_COMMON) $(LAYOUT_TIMING) $(LAYOUT_DIR)/11_eco.odb
	$(call layout_stage,flow/finish.tcl,$(LAYOUT_DIR)/11_eco.odb,$@)

# The cells and SRAMs are merged from the kit's own GDS by the kit's layer map, so the
# repository holds no copy of either.
$(LAYOUT_DIR)/vtu_merged.gds: flow/gds.py $(LAYOUT_DIR)/vtu_final.odb
	GDS_DEF=$(LAYOUT_DIR)/vtu_final.def GDS_OUT=$@ GDS_LEFS="$(LAYOUT_LEFS)" \
		klayout -b -r flow/gds.py > $(LAYOUT_DIR)/logs/gds.log 2>&1 \
		|| { tail -20 $(LAYOUT_DIR)/logs/gds.log; exit 1; }

# fill in the GDS alone, in the top cell; the database holds none
$(LAYOUT_DIR)/vtu_final.gds: flow/fill.py rules/reserved_tracks.tcl $(LAYOUT_DIR)/vtu_merged.gds
	FILL_IN=$(LAYOUT_DIR)/vtu_merged.gds FILL_OUT=$@ FILL_TRACKS=rules/reserved_tracks.tcl \
		klayout -b -r flow/fill.py > $(LAYOUT_DIR)/logs/fill.log 2>&1 \
		|| { tail -20 $(LAYOUT_DIR)/logs/fill.log; exit 1; }
	cat $(LAYOUT_DIR)/logs/fill.log

include flow/checks.mk
