Sign-off run 3: the whole make signoff from a clean clone
==========================================================

``make signoff`` ran in a fresh clone of commit ``1417548`` with an empty
build folder: synthesis, the layout to GDS, the project's own checks, and
then a whole ``signoff run signoff/vtu.toml``. The layout came out figure
for figure as run r14b, from which its scripts had been taken (same skew,
lead, hold cell counts and rules report), so the flow repeats from
committed files. The whole run took 67 minutes, of which the sign-off
command took 52.

Own checks
----------

.. code-block:: text

   xcheck: pass
   pass  +test=workload +seed=1  (and the nine other bench runs)
   check_floorplan: 0 failed
   PASS clock_layers: 1619 trunk nets on Metal4-Metal5, 0 wires or vias off it on 0 nets
   PASS hold_budget: 0 hold cells on the way into 3408 SRAM inputs against a budget of 800
   rules_report: 0 failed
   sram_reset_check: 0 failed
   equiv: build/layout/vtu_final.v exit 0 after 75 s
   scan-shift: 16 chains pass in 9 s
   PASS skew_core_clk: slow, spread 0.180 ns against 0.20 ns
   PASS sram_lead: slow, 12 SRAMs lead the register mean of 2.281 ns by 1.043 to 1.061 ns
   PASS skew_core_clk: typical, spread 0.127 ns against 0.20 ns
   PASS skew_core_clk: fast, spread 0.130 ns against 0.20 ns
   power-sources-check: pass

Sign-off
--------

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 10 (all): rtl/vtu_rst_sync.sv:11: u_both_rst_ahb.stage1_q stuck at 1
           note: survivor 13 (all): rtl/vtu_sync.sv:13: u_rsp_fifo.u_wptr_sync.stage2_q is never reset
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 616 points of power.sources; VSS at the 616 points of power.sources
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   FAIL  record       15 of 18 items passed
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw
           fail cell_area_um2: 2.3747e+06, recorded as 2.3217e+06 (within 4.64e+04)
           fail setup_slack_ns: 0.52099, recorded as 0.21765 (within 0.16)
   SIGNOFF FAIL vtu (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every design check passed. The record check failed because the figures of
``runs/signoff.csv``, written by sign-off run 2, no longer describe the
layout: the diodes, the skew trim and repair at the new estimates added
2.3% of cell area, and the setup slack rose from +0.218 to +0.521 ns. The
file is renewed with a whole run under ``--record`` (sign-off run 4).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
   * - worst setup slack
     - +0.218 ns
     - +0.521 ns
   * - worst hold slack
     - +0.084 ns
     - +0.050 ns (fast corner)
   * - cell area
     - 2,321,670 um2
     - 2,374,696 um2
   * - wire length
     - not recorded
     - 10,379,467 um, 935,838 vias
   * - power on the workload
     - 80.8 mW (r06)
     - 82.2 mW
   * - IR drop, worst rail
     - 0.16%, fed over the whole straps (r06)
     - 0.12%, fed at the chip-strap crossings
   * - antenna nets over the ratio
     - 1 (r06)
     - 0

Not checked: the kit's extra DRC rules and metal density (left out by the
sign-off configuration for a design of this size, and fill density is the
chip's), the inside of the SRAM macros (the kit's black boxes), glitch
power, and scan capture.

Sign-off runs 4 and 5
---------------------

Sign-off run 4 was a whole ``signoff run signoff/vtu.toml --record`` on
the same layout, at commit ``e15fa48``. It wrote the new figures to
``runs/signoff.csv`` and passed every check:

.. code-block:: text

   SIGNOFF PASS vtu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off run 5 was ``make signoff`` of commit ``556f676``, which holds the
renewed record, in the same clone. The layout was up to date, so the
project's own checks and the whole sign-off run ran again. The own checks
gave the same lines as in run 3.

The sign-off command then passed every check, the record included:

.. code-block:: text

   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS vtu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: synth_cells=75935 die_area_um2=7.087e+06 cell_area_um2=2.3747e+06
   wire_length_um=1.0379e+07 power_mw=82.187 setup_slack_ns=0.52099 hold_slack_ns=0.049866
