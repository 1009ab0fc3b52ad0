# kit
set kit_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit_root/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_root/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_lef $kit_root/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
set slow_libs [list \
    $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit_root/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set top vtu

# floorplan
set target_utilization 0.56
set aspect_ratio 1.6

# The outline was fixed at RTL freeze, from the scan-replaced netlist and the SRAMs at the
# target utilization and aspect ratio (core 3329.28 x 2079.00 um, die 3360.00 x 2109.24 um).
set frozen_core_sites 6936
set frozen_core_rows 550

# The core stands 32 sites (15.36 um) in from the west and east die edges and 4 rows
# (15.12 um) in from the south and north ones, so that it stays on the placement grid.
# The strip lets the pins' wires spread along the edge before they reach the rows, and
# holds a ring should the power grid take one. It costs about 2% of the die.
set core_margin_sites 32
set core_margin_rows 4

# SRAM pairs from each half's outer edge inward
set pipes {u_ig u_eg}
set pairs {{lane0 lane1} {l3 action} {lane2 lane3}}
set pin_halo_sites 10
set min_pair_gap 10.0

# A channel's wires may take half of the vertical tracks at its mouth, and its cells half
# of its sites.
set channel_track_share 0.5
set channel_density 0.5
set sram_hold_budget 800
set hold_cells_per_data_pin [expr {$sram_hold_budget / 768.0}]

# hold cells outside the SRAM inputs, as derived in the design plan (Timing repair)
set scan_hold_budget 800
set functional_hold_budget 400
set hold_cell sg13g2_dlygate4sd3_1
set input_driver sg13g2_buf_2

# pins
set south_pin_layer Metal2
set south_pin_tracks 4
set west_pin_layer Metal3
set west_pin_tracks 8
set key_fields {key_valid key_port key_da key_sa key_outer key_inner key_etype}
set action_fields {act_valid act_hit act_op act_tpid act_outer_tci act_inner_tci act_pcp act_ptr}

# routing
set signal_layers Metal1-Metal5
# Nets into an SRAM input route on Metal3 to Metal5, reaching the pin and its diode from
# above: see hold_sram_inputs in flow/netlist_query.tcl.
set sram_input_layers Metal3-Metal5
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_x_pitch 0.48
set track_y_pitch 0.42

# placement
# Timing-driven global placement is used although the stock flow turns it off for scan on
# this kit. Here the flops are swapped before it and the chains stitched after it, so it
# never meets a half-built chain, and it met both clocks where the plain placer missed
# core_clk by about 1 ns.
set density_margin 0.10
set place_timing_driven 1

# electrical repair
# Repaired to the bare limits, the SRAM data inputs read 0.39 ns at sign-off against
# their fast-corner limit of 0.38 ns, so the repairs after the tree keep 20% of every slew
# and capacitance limit in hand.
set repair_slew_margin 20
set repair_cap_margin 20

# scan
set chain_count 16
set hclk_chain 15
set scan_clocks {core_clk hclk}
