r17 and r18: clock buffers and SRAM input nets in the channels
===============================================================

Runs r17 and r18 reran the layout from the clock tree with the netlist
and placement of r16 (RTL unchanged since the freeze at ``475f230``).
r17 (commit ``fa72a41``) answers the one sign-off check that failed on
the r16 layout when the layout sign-off first ran on it, ``clocks``.
r18 (commit ``44ffe3b``) answers the one check that failed in the whole
sign-off run on r17, ``antenna``.

r17: clock buffers
------------------

Diagnosis
~~~~~~~~~

Read on r16's final layout, with sign-off's typical-corner SPEF:

- ``clocks`` failed ``slew/func/typ_1p20V_25C`` and
  ``slew/shift/typ_1p20V_25C``: 159.37 ps against at most 150 ps, at
  ``u_ig.u_bucket.g_capture[1].word[53]$_DFF_P_/CLK``, 16 of 24,101
  register clock pins over the limit. They sit on two leaf nets,
  ``clknet_leaf_5__000775_`` (162 ps, 8 registers) and
  ``clknet_leaf_3__000784_`` (155 ps, 8 registers); a third,
  ``clknet_leaf_6__000778_``, read 141 ps.
- Each of those leaf buffers (``sg13g2_buf_4``) stood at y = 1,293 to
  1,300 um, just below the SRAM band, while its eight registers stood
  in an SRAM channel at y = 1,879 to 1,977 um: 620 um of leaf wire (693
  to 699 um routed). 664 leaf nets were longer than 300 um.
- The tree builder sets each buffer amid its loads, but the channels are
  fenced regions and the new buffers belong to no group, so legalization
  moved every buffer of channel registers out to the nearest free row,
  below the channel's mouth. The tree builder's slew bound (0.22 ns at
  the slow corner) held on the positions it chose, not on the ones that
  legalization gave; the routed slew at the slow corner was 0.244 ns.
- The cause was there in r14b too; r16's placement only pushed two leaf
  nets over the limit.

Change
~~~~~~

After the tree is built, a clock buffer whose loads all stand in one
fenced region (registers, or buffers that have already joined it) joins
that region's group and is set at the middle of its loads; the pass
repeats until no buffer joins. A buffer that a clock gate drives stays
at the mouth beside the gate. A first try moved those too: the gate
(``sg13g2_slgcp_1``) then drove 370 um of wire at a slew of 0.43 ns and
the registers spread 0.51 ns at the tree; a second try that moved only
leaf buffers left ``sg13g2_buf_2`` parents at the mouth driving 560 um
(spread 0.275 ns). Neither was kept.

Results
~~~~~~~

From the layout flow's logs of ``build/layout_rd`` (the same scripts as
commit ``fa72a41``) and ``signoff run --only
slack,electrical,routing,clocks`` on that layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - r16
     - r17
   * - clock buffers that join a fenced region
     - 0
     - 228
   * - core_clk register spread at the tree (slow, estimate)
     - 0.199 ns
     - 0.177 ns
   * - register clock pins over 0.11 ns at the slow corner (tree estimate)
     - 460 (worst 0.224 ns)
     - 0 (worst 0.105 ns)
   * - worst register clock-pin slew, typical corner (sign-off)
     - 159.37 ps
     - 68.95 ps
   * - final global route, edges over the cut capacity
     - 0 (7 rounds)
     - 0 (12 rounds)
   * - tightest area
     - 110%, ``u_eg`` lane2/lane3 mouth
     - 113%, same place
   * - router violations, detailed route and ECO
     - 0, 0
     - 0, 0
   * - worst core_clk slack at global route (estimate)
     - +0.671 ns
     - +0.426 ns
   * - trim buffers
     - 16
     - 20
   * - sign-off setup / hold slack, worst over modes and corners
     - +0.914 / +0.090 ns
     - +0.789 / +0.096 ns
   * - sign-off clock skew figure
     - not run
     - 0.192 ns

Sign-off excerpt (``--only slack,electrical,routing,clocks``)::

    PASS  electrical   19 of 19 items passed, 511 s
    PASS  slack        36 of 36 items passed, 514 s
    PASS  routing      6 of 6 items passed, 921 s
    PASS  clocks       16 of 16 items passed, 1284 s
    figures: wire_length_um=1.0296e+07 period_ns=8 setup_slack_ns=0.78855 hold_slack_ns=0.095798

The SRAM clock pins are not among the register pins that the slew item
judges; on sign-off's typical SPEF they read 113 to 133 ps.

Sign-off run 6, the whole run on r17
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clean clone of ``fa72a41`` was built to GDS (synthesis and layout in
288 s; the final DEF is byte for byte the one of ``build/layout_rd``),
its own checks all passed (four-state check, bench, floorplan and scan
check, rules report, SRAM fan-in reset check, equivalence proof of the
routed netlist, scan shift through 16 chains, clock report, feed point
comparison), and ``signoff run --record`` ran for 3,353 s::

    FAIL  antenna      0 of 1 items passed, 261 s
            fail nets: 1 nets break an antenna rule: net55761 on Metal2 at u_eg.u_bucket.u_lane_ram1.u_macro/A_ADDR[2] (ratio 403.68, at most 200.00)
    PASS  clocks       16 of 16 items passed, 1399 s
    PASS  ir           2 of 2 items passed, 2269 s
    PASS  lvs          10 of 10 items passed, 2672 s
    PASS  drc          3 of 3 items passed, 2768 s
    SIGNOFF FAIL vtu (not signed off): 28 passed; failed: antenna; not applicable: frozen, rebuilt, levels, faults, record

Setup slack was +0.789 / +1.887 / +2.277 ns in mode func at the slow,
typical and fast corners and +6.475 / +7.105 / +7.448 ns in mode shift;
hold slack +0.305 / +0.188 / +0.096 ns in both modes. IR drop 1.10 mV
(0.09%) at 81.7 mW. The mutation check caught 28 of 30 over all modules
and 19 of 20 in control logic: a new draw left mutant 108 alive
(``rtl/vtu_tcmd.sv``, ``!ahb_rst`` stuck at 1 in ``stage_now``), see
the testbench notes.

r18: SRAM input nets
--------------------

Diagnosis
~~~~~~~~~

The SRAM abstract gives each input its gate area on Metal3, so the
router's own antenna check does not count the pin at Metal2 and finds
nothing; sign-off's check counts it from Metal2 up. The failing net runs
from a buffer below the SRAM band 400 um up the channel on Metal2
(x = 3023.04 um) to the pin at y = 1704.1 um. The diode stands 6.5 um
from the pin, but the router joined the pin to the run by a Metal1 jog
and the diode by a Metal3 one, so when Metal2 is etched the run meets the
gate without the diode. The same shape was in every earlier layout: in
r17, 266 of the 545 nets into SRAM inputs carried more than 60 um of
Metal2, up to 826 um, and sign-off passed in r14b only because the jogs
happened to fall the other way.

Change
~~~~~~

Nets into SRAM inputs that no tie cell holds (553 in r18) are held to
Metal3 to Metal5 at global route, detailed route and the ECO, so they
reach pin and diode from Metal3, where both are joined, and carry only
the short Metal2 pieces of pin access. The held nets put two gcell edges
one track over their cut capacity at the band's lower edge, on the
horizontal layers; Metal2 now carries less there, so the Metal3 cut
eases from 0.25 to 0.2, and the final route ends with none.

Results
~~~~~~~

From the layout flow's logs of ``build/layout_re`` (the scripts of
commit ``44ffe3b``) and ``signoff run --only
antenna,slack,electrical,routing,clocks`` on that layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - r17
     - r18
   * - Metal2 on nets into SRAM inputs, longest net
     - 825.6 um (266 nets over 60 um)
     - 4.95 um
   * - sign-off antenna
     - 1 net, ratio 403.68 against 200
     - pass
   * - final global route, edges over the cut capacity
     - 0
     - 0 (Metal3 cut 0.2)
   * - tightest area
     - 113%
     - 112%
   * - router violations, detailed route and ECO
     - 0, 0
     - 0, 0
   * - worst core_clk slack at global route (estimate)
     - +0.426 ns
     - +0.189 ns
   * - trim buffers
     - 20
     - 294
   * - core_clk register spread slow / typical / fast (clock report)
     - 0.180 / 0.125 / 0.119 ns
     - 0.180 / 0.129 / 0.109 ns
   * - SRAM lead at slow
     - 1.020 to 1.044 ns
     - 1.039 to 1.058 ns
   * - hold cells: into SRAMs, on scan inputs, functional
     - 0, 2,153, 275
     - 0, 2,119, 266
   * - cells, routed utilization (fill and antenna cells left out)
     - 102,725, 60.01%
     - 104,446, 60.35%
   * - sign-off setup slack, mode func, slow / typical / fast
     - +0.789 / +1.887 / +2.277 ns
     - +0.490 / +1.887 / +2.278 ns
   * - sign-off hold slack, slow / typical / fast
     - +0.305 / +0.188 / +0.096 ns
     - +0.307 / +0.172 / +0.067 ns
   * - worst register clock-pin slew at typical, sign-off clock skew figure
     - 68.9 ps, 0.192 ns
     - 69.6 ps, 0.204 ns

The setup margin at the slow corner shrinks by 0.30 ns, and the hold
margin at the fast corner by 0.03 ns; the paths behind the change were
not traced. Sign-off's clock skew figure
(0.204 ns) spans every register of both modes and is not judged against
a limit; the clock report's core_clk spread, which the design plan
bounds at 0.20 ns, is 0.180 ns.


Sign-off run 7, the whole run on r18
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clean clone of ``44ffe3b`` was built to GDS in 340 s (the final DEF is
byte for byte the one of ``build/layout_re``), its own checks all passed,
and ``signoff run --record`` gave SIGNOFF PASS after 2,884 s and renewed
``runs/signoff.csv``::

    PASS  antenna      1 of 1 items passed, 343 s
    PASS  mutants      2 of 2 items passed, 662 s
    PASS  slack        36 of 36 items passed, 810 s
    PASS  clocks       16 of 16 items passed, 1593 s
    PASS  ir           2 of 2 items passed, 2330 s
    PASS  lvs          10 of 10 items passed, 2761 s
    PASS  drc          3 of 3 items passed, 2859 s
    SIGNOFF PASS vtu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

IR drop is 1.12 mV (0.09%) at 82.6 mW. Coverage is 99.4% of lines and
97.1% of branches; the mutation check caught 28 of 30 mutants over all
modules (survivors 10 and 13, as before) and 20 of 20 in control logic.
Mutant 108 was not left alive in this run; the testbench notes give the
argument that it is equivalent at the ports.

The CI command, ``.ci/run`` from a clean clone of ``44ffe3b`` with an
empty home folder, passed in 2,680 s.

Sign-off run 8 is ``make signoff`` in a clean clone of ``04e3414``, which
adds the renewed ``runs/signoff.csv`` and documents to ``44ffe3b``. It
exited 0 after 3,365 s, with every check of the project's own passing::

    PASS  mutants      2 of 2 items passed, 623 s
            note: survivor 10 (all): rtl/vtu_rst_sync.sv:11: u_both_rst_ahb.stage1_q stuck at 1
            note: survivor 13 (all): rtl/vtu_sync.sv:13: u_rsp_fifo.u_wptr_sync.stage2_q is never reset
    PASS  ir           2 of 2 items passed, 2197 s
    PASS  drc          3 of 3 items passed, 2751 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vtu: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. image:: img/r18_clock.png
   :width: 600

The picture shows the routed clock wires of run r18 on Metal4 (vertical)
and Metal5 (horizontal) over the placed cells. The leaf wires of the
channel registers run inside the six channels along the north edge.
