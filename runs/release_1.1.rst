Release 1.1
===========

Release 1.1 of ``vtu`` is layout r19 with its fill on Activ, Metal1 to
Metal5 and TopMetal1, signed off in the modes ``func``, ``shift`` and
``capture``. The RTL and the routed database are those of release 1.0.
Two whole runs of ``make signoff`` from clean clones lead to it. Each built
synthesis and the layout to GDS, ran the project's own checks, built the
hand-off views and their checks, ran the whole sign-off and reported the
slack by path group.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Verdict
     - Time
   * - sign-off run 16
     - ``eface74``
     - ``make signoff SIGNOFF_ARGS=--record``
     - SIGNOFF PASS, 30 checks; renewed ``runs/signoff.csv``
     - 3,590 s
   * - sign-off run 17, the release run
     - ``62180f4`` (tag ``v1.1``)
     - ``make signoff SIGNOFF_ARGS=--release``
     - SIGNOFF PASS, 31 checks under the release bars, the record included
     - 3,403 s

Sign-off run 16
---------------

Every own check passed: the four-state check, the bench, the floorplan
and scan checks, the rules report, the SRAM fan-in reset check, the
equivalence proof (EQUIVALENT), the scan shift check (16 chains), the scan
capture check, the clock report, the feed point comparison, and the views
and their checks. Sign-off gave SIGNOFF PASS in 30 checks. Excerpts::

    scan-shift: 16 chains pass in 4 s
    scan-capture: 24101 flops match the RTL in 137 patterns (124 core_clk, 13 hclk), 24100 took a new value and 24101 captured both 0 and 1, in 67 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  crossings    10 of 10 items passed, 440 s
    PASS  slack        57 of 57 items passed, 702 s
    PASS  power        4 of 4 items passed, 1251 s
    PASS  lvs          10 of 10 items passed, 2307 s
    PASS  drc          3 of 3 items passed, 2404 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS vtu: 30 passed; not applicable: frozen, levels, faults, record

It built the same final DEF as the main build, byte for byte, and a GDS
whose records differ only in their dates.

.. list-table:: Worst slack by mode and corner, sign-off run 16 (ns)
   :header-rows: 1

   * - Mode
     - Check
     - Slow
     - Typical
     - Fast
   * - func
     - setup
     - +0.809
     - +2.628
     - +3.337
   * - func
     - hold
     - +0.293
     - +0.183
     - +0.088
   * - func
     - recovery
     - +1.225
     - +1.891
     - +2.283
   * - func
     - removal
     - +0.407
     - +0.230
     - +0.130
   * - shift
     - setup
     - +6.540
     - +7.139
     - +7.467
   * - shift
     - hold
     - +0.293
     - +0.183
     - +0.088
   * - capture
     - setup
     - +6.540
     - +7.139
     - +7.467
   * - capture
     - hold
     - +0.293
     - +0.183
     - +0.088
   * - capture
     - recovery
     - +25.902
     - +27.310
     - +28.114
   * - capture
     - removal
     - +0.273
     - +0.140
     - +0.062

Mode ``shift`` holds both reset pins, so it has no recovery or removal
check. The slack by path group at the slow corner (``make slack-groups``)
is unchanged from release 1.0: core_clk +0.809, hclk +5.752, crossings
+1.225, key inputs +1.974, action outputs +3.025 and AHB ports +1.353 ns.
Placed cells 101,969, cell area 2,344,831 um2, workload power 81.49 mW,
worst drop 1.39 mV (VSS).

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` in a clean clone of ``62180f4``
(the release commit, tag ``v1.1``) exited 0 after 3,403 s. Every check of
the project's own passed, and the whole sign-off gave SIGNOFF PASS in 31
checks with the release bars (``report.json``: verdict PASS, release
true), the record compared in 21 of 21 items. ``signoff/pending`` holds
rows only for the runs of ``signoff/vtu_drc_full.toml`` and
``signoff/vtu_density.toml`` (TopMetal2 density, the chip's layer), none
for ``vtu``. As at every release of over 10,000 cells, drc ran the kit's
main rules and left out the extra rules, and the main configuration
checks no density (``runs/m5_density.rst`` has the density run).
Excerpts::

    scan-shift: 16 chains pass in 4 s
    scan-capture: 24101 flops match the RTL in 137 patterns (124 core_clk, 13 hclk), 24100 took a new value and 24101 captured both 0 and 1, in 66 s
    views-check: pass
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  crossings    10 of 10 items passed, 378 s
    PASS  slack        57 of 57 items passed, 708 s
    PASS  power        4 of 4 items passed, 1132 s
    PASS  ir           2 of 2 items passed, 1778 s
    PASS  lvs          10 of 10 items passed, 2111 s
    PASS  drc          3 of 3 items passed, 2234 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS vtu: 31 passed; not applicable: frozen, levels, faults

Its slack in every mode and corner equals that of sign-off run 16 (table
above), and it built the same final DEF byte for byte and a GDS whose
records differ from run 16's only in their dates. The slack by path group
is the same as well.

.. image:: img/r19_clock.png
   :width: 450

.. image:: img/m5_fill.png
   :width: 450

The pictures show the release layout: the routed clock wires of r19 over
the placed cells (``make layout-picture-clock``), and a window of the
Metal5 fill lines between the reserved tracks (``runs/m5_density.rst``).

CI rehearsal 10, ``.ci/run`` from a clean clone of ``898b57f`` (the
release run's record, documents only after the release commit) with an
empty home folder, exited 0 after 2,687 s. It ran the scan capture
check and its failing copy among the others::

    scan-capture: 24101 flops match the RTL in 137 patterns (124 core_clk, 13 hclk), 24100 took a new value and 24101 captured both 0 and 1, in 62 s
    scan-capture-bad: failed as expected on 2 flops (ahb_srst_n$_DFF_P_ u_ig.key_s4[59]$_DFF_P_) in 137 patterns, in 78 s

Post-route rules report
-----------------------

The post-route rules report of the release layout is committed whole in
``runs/release_1.1_rules_report.txt``, as ``make rules-report``
(``scripts/rules_report.tcl``) printed it in the release run. Its lines
equal those of release 1.0, since the routed database is the same.
