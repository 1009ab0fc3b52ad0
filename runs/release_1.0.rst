Release 1.0
===========

Release 1.0 of ``vtu`` is commit ``f4d8b55``, layout r19
(``runs/r19_scan_order_margins.rst``). Three whole runs of
``make signoff`` from clean clones lead to it. Each built synthesis and the
layout to GDS, ran the project's own checks, built the hand-off views and
their checks, ran the whole sign-off and reported the slack by path
group. All three built the same final DEF, byte for byte.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Verdict
     - Time
   * - sign-off run 10
     - ``5325498``
     - ``make signoff SIGNOFF_ARGS=--record``
     - SIGNOFF PASS, 30 checks; renewed ``runs/signoff.csv``
     - 3,645 s
   * - sign-off run 11
     - ``24b3651``
     - ``make signoff SIGNOFF_ARGS=--release``
     - SIGNOFF PASS, 31 checks under the release bars, the record included
     - 3,748 s
   * - sign-off run 12, the release run
     - ``f4d8b55``
     - ``make signoff SIGNOFF_ARGS=--release``
     - SIGNOFF PASS, 31 checks under the release bars, the record included
     - 3,425 s

Run 11 was made on the first candidate, ``24b3651``. CI rehearsal 6 of
that commit then failed on one target, the failing copy of the scan check
on the final database: it looked for the last flop of chain 3 as the
driver of ``scan_out[3]``, where the scan order had left the port's
buffer. Every other target passed, the layout sign-off checks included
(2,938 s). The copy was mended in ``f04a50d``, and ``f4d8b55`` is the
release.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` in a clean clone of ``f4d8b55``
exited 0 after 3,425 s. Every check of the project's own passed, and the
whole sign-off gave SIGNOFF PASS in 31 checks with the release bars
(``report.json``: verdict PASS, release true), with ``signoff/pending``
empty. As at every release of over 10,000 cells, drc ran the kit's main
rules and left out the extra rules; density was not checked
(``runs/drc_full_r18.rst``). Excerpts::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 5 s
    PASS  slack        36 of 36 items passed, 729 s
    PASS  lvs          10 of 10 items passed, 2516 s
    PASS  drc          3 of 3 items passed, 2552 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS vtu: 31 passed; not applicable: frozen, levels, faults

Its figures equal those of sign-off run 10: worst setup or recovery
slack in mode func +0.809, +1.891 and +2.283 ns at slow, typical and fast, hold +0.293,
+0.183 and +0.088 ns in both modes, 101,969 placed cells, 2,344,831 um2
of cells, 81.49 mW on the workload and 1.39 mV of worst drop. The own
checks gave scan shift through all 16 chains, EQUIVALENT for the routed
netlist against the RTL, the rules report below, the clock report at
three corners and the views and their checks, all passing.

CI rehearsal 7, ``.ci/run`` from a clean clone of ``f4d8b55`` with an
empty home folder, exited 0 after 2,759 s.

Post-route rules report
-----------------------

The post-route rules report of the release layout is committed whole in
``runs/release_1.0_rules_report.txt``, as ``make rules-report``
(``scripts/rules_report.tcl``) printed it in the release run.
