Runs
====

Each row is one run of the flow at full size that decided something. The
records beside this table give the paths, the diagnosis and the change
that followed. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV
and the specification's uncertainties. Before the clock tree, clocks are
ideal and wires are estimated from the placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS core_clk (ns)
     - TNS core_clk (ns)
     - WNS hclk (ns)
     - Hold
     - Overflow
     - Router DRC
     - Cell area (um2)
   * - r01
     - 65cd22d
     - synthesis
     - -0.654
     - 
     - -0.455
     - not timed
     - 
     - 
     - 1,515,171
   * - r02
     - 475f230
     - synthesis
     - -0.742
     - 
     - -0.277
     - not timed
     - 
     - 
     - 1,727,810
   * - r03
     - 475f230
     - detailed placement
     - -0.069
     - -0.099
     - 0.000 (worst +1.463)
     - not timed
     - 
     - 
     - 2,192,895
   * - r04
     - 3145f11
     - GDS, sign-off run 1
     - +0.17 (routed estimate)
     - 0.000
     - +1.38
     - +0.06 ns fast
     - 47 tracks
     - 0
     - 2,290,689 before fill
   * - run 2
     - 4a18e14 to 82004d4
     - GDS, sign-off run 2
     - +0.218 (sign-off)
     - 0.000
     - met
     - +0.084 ns (sign-off)
     - not recorded
     - 0
     - 2,321,670 (sign-off)
   * - CI rehearsal
     - 843ecbb
     - GDS, layout sign-off checks
     - +0.099 (sign-off)
     - 0.000
     - met
     - +0.090 ns (sign-off)
     - not recorded
     - 0
     - 2,325,900 (sign-off)
   * - r06
     - 411abe9
     - GDS, rules report
     - +0.064 (routed estimate)
     - 0.000
     - +1.11
     - met at the flow's fast corner
     - 42 tracks
     - 0
     - 2,296,885 after repair
   * - r10
     - 5b4a278
     - GDS, clock report
     - +0.417 (global route estimate)
     - 0.000
     - +1.28
     - met at the flow's fast corner
     - 59 tracks
     - 0
     - 2,335,380 after repair
   * - r13
     - 70487bb
     - GDS, sign-off timing checks
     - met (sign-off, 36 of 36 slack items)
     - 0.000
     - met
     - met (sign-off)
     - 59 tracks
     - 0
     -
   * - r14b
     - 1417548
     - GDS, clock report, rules report
     - +0.244 (routed estimate)
     - 0.000
     - +1.28
     - met at the flow's fast corner
     - 1 track
     - 0
     - 2,369,721 after fill (cells only)
   * - sign-off run 3
     - 1417548
     - make signoff from a clean clone, GDS and whole sign-off run
     - +0.521 (sign-off)
     - 0.000
     - met
     - +0.050 ns (sign-off, fast)
     - 1 track
     - 0
     - 2,374,696 (sign-off)
   * - sign-off runs 4 and 5
     - e15fa48, 556f676
     - whole sign-off runs on the layout of run 3, with --record and without
     - +0.521 (sign-off)
     - 0.000
     - met
     - +0.050 ns (sign-off, fast)
     - 1 track
     - 0
     - 2,374,696 (sign-off)
   * - CI rehearsal 2
     - f4972ee
     - make ci from a clean clone, layout sign-off checks
     - met (sign-off)
     - 0.000
     - met
     - met (sign-off)
     - 1 track
     - 0
     -
   * - r16
     - 5918cf7, 642ae3d
     - GDS stages through the skew trim, own checks; sign-off slack, electrical and routing
     - +0.914 (sign-off)
     - 0.000
     - met
     - +0.090 ns (sign-off)
     - 0
     - 0
     - 2,362,648 (clock report, fill and antenna cells left out)
   * - r17
     - fa72a41
     - clock tree to GDS; sign-off slack, electrical, routing and clocks
     - +0.789 (sign-off)
     - 0.000
     - met
     - +0.096 ns (sign-off, fast)
     - 0
     - 0
     - 2,352,074 (clock report)
   * - sign-off run 6
     - fa72a41
     - make signoff steps from a clean clone, whole sign-off run with --record
     - +0.789 (sign-off)
     - 0.000
     - met
     - +0.096 ns (sign-off, fast)
     - 0
     - 0
     - 2,357,060 (sign-off)
   * - r18
     - 44ffe3b
     - global route to GDS; sign-off antenna, slack, electrical, routing and clocks
     - +0.490 (sign-off)
     - 0.000
     - met
     - +0.067 ns (sign-off, fast)
     - 0
     - 0
     - 2,375,625 (clock report)
   * - sign-off run 7
     - 44ffe3b
     - make signoff steps from a clean clone, whole sign-off run with --record: SIGNOFF PASS
     - +0.490 (sign-off)
     - 0.000
     - met
     - +0.067 ns (sign-off, fast)
     - 0
     - 0
     - 2,380,611 (sign-off)
   * - CI rehearsal 3
     - 44ffe3b
     - make ci from a clean clone, layout sign-off checks
     - met (sign-off)
     - 0.000
     - met
     - met (sign-off)
     - 0
     - 0
     -
   * - sign-off run 8
     - 04e3414
     - make signoff from a clean clone: SIGNOFF PASS, record included
     - +0.490 (sign-off)
     - 0.000
     - met
     - +0.067 ns (sign-off, fast)
     - 0
     - 0
     - 2,380,611 (sign-off)
   * - strict antenna check
     - 4c0a24c
     - GDS of sign-off run 8 (r18), strict antenna check: 0 violations
     - +0.490 (sign-off run 8)
     - 0.000
     - met
     - +0.067 ns (sign-off run 8)
     - 0
     - 0
     - 
   * - CI rehearsal 4
     - 5f806ac
     - make ci from a clean clone, with the strict antenna check's failing copy
     - met (sign-off)
     - 0.000
     - met
     - met (sign-off)
     - 0
     - 0
     - 
   * - sign-off run 9
     - 5f806ac
     - make signoff from a clean clone, strict antenna check beside: SIGNOFF PASS, record included, strict check 0 violations
     - +0.490 (sign-off)
     - 0.000
     - met
     - +0.067 ns (sign-off, fast)
     - 0
     - 0
     - 2,380,611 (sign-off)
   * - r19a
     - d088143
     - GDS; sign-off layout checks: electrical fails on five scan outputs left without their port buffer
     - +1.046 (sign-off)
     - 0.000
     - met
     - +0.083 ns (sign-off, fast)
     - 0
     - 0
     - 
   * - r19
     - a75e5a9
     - GDS; 14 sign-off layout checks pass (``runs/r19_scan_order_margins.rst``)
     - +0.809 (sign-off)
     - 0.000
     - met
     - +0.088 ns (sign-off, fast)
     - 0
     - 0
     - 2,344,831 (sign-off)
   * - whole DRC deck, r18
     - 9160028
     - density and extra rules on the GDS of sign-off run 9: density 123 markers (no fill), LU.a and LU.d clean, four extra parts stopped (``runs/drc_full_r18.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - CI rehearsal 5
     - 9cf87b8
     - make ci from a clean clone with an empty home folder: every target passed up to the layout sign-off checks, which were stopped after 1,718 s to leave memory to sign-off run 10 (the same checks passed on r19 at a75e5a9)
     - 
     - 
     - 
     - 
     - 0
     - 0
     - 
   * - sign-off run 10
     - 5325498
     - make signoff SIGNOFF_ARGS=--record from a clean clone, r19: SIGNOFF PASS in 30 checks, every own check passing, 3,645 s; renewed the record
     - +0.809 (sign-off)
     - 0.000
     - +5.752
     - +0.088 ns (sign-off, fast)
     - 0
     - 0
     - 2,344,831 (sign-off)
   * - sign-off run 11
     - 24b3651
     - make signoff SIGNOFF_ARGS=--release from a clean clone, r19: SIGNOFF PASS in 31 checks under the release bars, record included, 3,748 s
     - +0.809 (sign-off)
     - 0.000
     - +5.752
     - +0.088 ns (sign-off, fast)
     - 0
     - 0
     - 2,344,831 (sign-off)
   * - CI rehearsal 6
     - 24b3651
     - make ci from a clean clone with an empty home folder: exit 2 after 2,938 s, the scan check's failing copy did not run on r19 (mended in f04a50d); every other target passed
     - met (sign-off)
     - 0.000
     - met
     - met (sign-off)
     - 0
     - 0
     - 
   * - CI rehearsal 7
     - f4d8b55
     - make ci from a clean clone with an empty home folder: exit 0 after 2,759 s
     - met (sign-off)
     - 0.000
     - met
     - met (sign-off)
     - 0
     - 0
     - 
   * - sign-off run 12, release 1.0
     - f4d8b55
     - make signoff SIGNOFF_ARGS=--release from a clean clone (``runs/release_1.0.rst``): SIGNOFF PASS in 31 checks under the release bars, record included, every own check passing, 3,425 s
     - +0.809 (sign-off)
     - 0.000
     - +5.752
     - +0.088 ns (sign-off, fast)
     - 0
     - 0
     - 2,344,831 (sign-off)
   * - whole DRC deck, r19
     - c3ffa0e
     - density and extra rules on the GDS of r19 without fill: density 123 markers as on r18, LU.a, LU.d, LU.d1, the metal extra rules, the wells and the front-end main rules clean; stopped at 09:32 for the fill (``runs/r19_fill.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - r19 with squares of fill
     - c3ffa0e, with a first version of the fill stage
     - drc with density and lvs on r19 with square fill: lvs passes, main rules clean, density fails only on Metal5, TopMetal2 and one window of Metal2 to Metal4 (``runs/r19_fill.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - whole DRC deck, r19 with fill
     - e5bee11
     - density and extra rules on the final GDS: the second fill: density fails only on M5.j, M5Fil.h and TM2.c (pending); LU.a, LU.d, metal extra rules and wells clean; main rules find 17,859 fillers over 5.0 um (MFil.a2); five parts ended for memory (``runs/r19_fill.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - sign-off run 13
     - b18c422
     - make signoff SIGNOFF_ARGS=--record from a clean clone, r19 with the second fill: every own check passes, SIGNOFF FAIL in drc only (MFil.a2 on 17,859 fillers, mended in cf918a2), lvs passes, 4,779 s; record not renewed
     - +0.809 (sign-off)
     - 0.000
     - +5.752
     - +0.088 ns (sign-off, fast)
     - 0
     - 0
     - 2,344,831 (sign-off)
   * - drc of the mended fill
     - cf918a2
     - sign-off drc with density on, r19 with the mended fill: main rules (front end, back end, wells) clean; density ended with the working session, no result (``runs/r19_fill.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - whole DRC deck, mended fill
     - c92788c
     - density and extra rules beside sign-off run 14: density fails only on M5.j, M5Fil.h and TM2.c (pending), 2,738 s; LU.a clean; other parts ended for memory (``runs/r19_fill.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - sign-off run 14
     - c92788c
     - make signoff SIGNOFF_ARGS=--record from a clean clone, r19 with the mended fill: SIGNOFF PASS in 30 checks, every own check passing, 4,204 s; record written, equal to run 10's
     - +0.809 (sign-off)
     - 0.000
     - +5.752
     - +0.088 ns (sign-off, fast)
     - 0
     - 0
     - 2,344,831 (sign-off)
   * - CI rehearsal 9
     - d7b2deb
     - make ci from a clean clone with an empty home folder, beside the whole deck's run on the mended fill: exit 0 after 3,069 s
     - met (sign-off)
     - 0.000
     - met
     - met (sign-off)
     - 0
     - 0
     - 
   * - whole DRC deck, mended fill, alone
     - c92788c
     - density, extra rules and main rules on the GDS of sign-off run 14, every part to the end: only M5.j, M5Fil.h and TM2.c (pending) fail; LBE/MIM part 0 (9,388 s), LU.c and LU.c1 0 (6,962 s), every other part 0; 10,086 s (``runs/r19_fill.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - sign-off run 15
     - f589624
     - make signoff from a clean clone, r19 with the mended fill: SIGNOFF PASS in 31 checks, the record compared (21 of 21 items), every own check passing, 3,446 s
     - +0.809 (sign-off)
     - 0.000
     - +5.752
     - +0.088 ns (sign-off, fast)
     - 0
     - 0
     - 2,344,831 (sign-off)
   * - r19 with Metal5 fill
     - b33494b
     - GDS of r19 with Metal5 fill lines; sign-off's drc and lvs (``--only drc,lvs``): drc pass (590 rules, 0 markers), lvs pass (10 of 10 items), 2,215 s; the kit's density deck on the GDS's Metal5 gives 40.53% and no Metal5 marker (``runs/m5_density.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - Metal5 straps, trial
     - b33494b with Metal5 straps in the grid, not kept
     - routed database from 3_pdn on; sign-off's ir check 1.351 mV; slow setup 66 ps worse than r19 in the flow's timing (``runs/m5_density.rst``)
     - +0.393 (routed estimate)
     - 0.000
     - +1.22
     - met at the flow's fast corner
     - 1 track
     - 0
     - 
   * - capture mode, timing alone
     - 61f7b0e (main build, r19)
     - ``signoff run --only sdc,constrained,exceptions,slack,crossings`` in three rounds: reset pins and scan_en against both clocks failed removal and hold across the clocks (-1.164 ns), false paths across them left crossings unbounded, then core_clk alone for the test pins and a capture crossing entry: all pass, worst removal +0.062 ns fast
     - +0.809 (sign-off)
     - 0.000
     - +5.752
     - +0.062 ns (removal, capture, fast)
     - 
     - 
     - 
   * - fill timing with the Metal5 lines
     - eface74 (main build)
     - ``make -j2 fill-timing``, 581 s: func with every filler as a grounded wire, setup slow +0.351 ns, hold fast +0.081 ns, no failing endpoint (``runs/fill_timing_r19.rst``)
     - +0.351 (with fill)
     - 0.000
     - 
     - +0.081 ns (with fill, fast)
     - 
     - 
     - 
   * - main and density rules
     - eface74 (main build)
     - ``signoff run signoff/vtu_density.toml --only drc``, 2,754 s beside sign-off run 16: OPEN, only TM2.c (pending, the chip's layer); Metal5 40.53% (``runs/m5_density.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - sign-off run 16
     - eface74
     - make signoff SIGNOFF_ARGS=--record from a clean clone, r19 with the Metal5 lines, modes func, shift and capture: SIGNOFF PASS in 30 checks, every own check passing, record renewed, 3,590 s
     - +0.809 (sign-off)
     - 0.000
     - +5.752
     - +0.062 ns (sign-off, removal in capture, fast)
     - 0
     - 0
     - 2,344,831 (sign-off)
   * - sign-off run 17, release 1.1
     - 62180f4
     - make signoff SIGNOFF_ARGS=--release from a clean clone: SIGNOFF PASS in 31 checks under the release bars, the record compared, every own check passing, 3,403 s (``runs/release_1.1.rst``)
     - +0.809 (sign-off)
     - 0.000
     - +5.752
     - +0.062 ns (sign-off, removal in capture, fast)
     - 0
     - 0
     - 2,344,831 (sign-off)
   * - CI rehearsal 10
     - 898b57f
     - .ci/run from a clean clone with an empty home folder, scan-capture and scan-capture-bad included: exit 0, 2,687 s
     - met (sign-off)
     - 0.000
     - met
     - met (sign-off)
     - 0
     - 0
     - 
   * - whole DRC deck with the Metal5 lines
     - 4f2d35c (main build)
     - ``signoff run signoff/vtu_drc_full.toml --only drc``, 6,597 s alone: OPEN, only TM2.c (pending, the chip's layer); every main and extra rule clean, M5.d included (``runs/m5_density.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - CI rehearsal 11
     - 8a1e25a
     - .ci/run from a clean clone with an empty home folder, with the mended failing copies (sram-reset-check-bad on u_eg.u_tcmd.command_write, equiv-bad differs at hresp alone, views-check-bad): exit 0, 2,022 s; layout sign-off subset SIGNOFF PARTIAL, 13 passed, setup +0.809 ns, hold +0.062 ns
     - met (sign-off)
     - 0.000
     - met
     - met (sign-off)
     - 0
     - 0
     - 

Sign-off of r18
---------------

Run r18 is recorded in ``runs/r17_r18_channels.rst`` (commits
``fa72a41`` and ``44ffe3b``, with the netlist, floorplan and placement of
run r16). Sign-off run 7 built it from a clean clone of ``44ffe3b`` to GDS,
passed every check of the project's own, and gave SIGNOFF PASS in a whole
``signoff run --record`` (29 checks; frozen, rebuilt, levels and faults do
not apply, and record is not judged in a run that writes it). It renewed
``runs/signoff.csv``. The CI command passed on the same commit from a
clean clone with an empty home folder (2,680 s). Sign-off run 8 is
``make signoff`` in a clean clone of ``04e3414``, which adds only
documents and the renewed record: it exited 0 after 3,365 s with every
check of the project's own passing and SIGNOFF PASS in 30 checks, the
record included. The design was signed off at that commit.

After sign-off run 8 the same layout passed a strict antenna check on the
merged GDS, SRAMs included, which counts a diode for a layer only if the
net reaches it by that layer (0 violations over 6,576,435 gates), and the
worst setup path was traced (``runs/r18_strict_antenna_setup.rst``).
Neither changed the layout. Sign-off run 9, ``make signoff`` in a clean
clone of ``5f806ac`` with the strict check beside the others, rebuilt the
same layout and exited 0 after 5,351 s: every own check passed, the
strict check among them, and SIGNOFF PASS in 30 checks, the record
included; the design was signed off at that commit too. Runs 7 to 9 gave the same figures.

Two faults that the whole runs found were fixed on the way. The leaf
buffers of the registers inside the SRAM channels had been legalized below
the SRAM band, and 16 register clock pins read 159 ps at the typical
corner against 150 (r16); they now join the channel, and the worst reads
70 ps. Long Metal2 runs into SRAM inputs met the gate before their diode
(antenna ratio 403.68 against 200 in r17); those nets now route on Metal3
to Metal5.

Whole sign-off runs of r17 and r18:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - sign-off run 6, r17 (``fa72a41``)
     - 28 checks pass; antenna failed on one SRAM address net (ratio 403.68 against 200), fixed in r18
   * - sign-off run 7, r18 (``44ffe3b``), with ``--record``
     - SIGNOFF PASS, 29 checks; frozen, rebuilt, levels and faults do not apply
   * - sign-off run 8, r18 (``04e3414``), ``make signoff``
     - SIGNOFF PASS, 30 checks, the record included; frozen, rebuilt, levels and faults do not apply
   * - sign-off run 9, r18 (``5f806ac``), ``make signoff``
     - SIGNOFF PASS, 30 checks, the record included, same figures as run 8; strict antenna check 0 violations
   * - own checks, every run
     - four-state check, bench, floorplan and scan check, rules report, SRAM fan-in reset check, equivalence proof (74 s), scan shift (16 chains), clock report at three corners and the feed point comparison all pass
   * - strict antenna check, r18 (``4c0a24c`` on sign-off run 8's GDS)
     - pass, 0 violations, 5,293 s on one core (``runs/r18_strict_antenna_setup.rst``)

Failing copies
--------------

A failing copy must fail on the fault it was spoiled with and on nothing
else. Three were found to pass on other failures, and were mended
(``0ba7119``, ``df0ffda``). Each was run before and after the mend on a
layout built from the inputs of ``4f2d35c`` in the main checkout (the same
layout as r19: the views made from it equal the release views in every line
but the commit they name).

.. list-table::
   :header-rows: 1

   * - Target and case
     - Before the mend
     - After the mend
   * - ``sram-reset-check-bad``, the committed edit
     - passes
     - passes, on ``u_eg.u_tcmd.command_write``
   * - the same, an edit script that stops with an error
     - passes ("failed as expected", make exits 0)
     - fails: the edit spoiled no register
   * - the same, a second register spoiled as well
     - (not run; the old recipe took any non-zero exit)
     - fails: expected FAIL line missing (the check counts 2 registers)
   * - ``equiv-bad``, the committed edit
     - passes (exit 1)
     - passes, differs at ``hresp`` alone (92 s)
   * - the same, ``hreadyout``'s driver spoiled as well
     - the check ends with 1, which the old recipe took as a pass
     - fails: the report stops at ``hresp`` with more differences (101 s)
   * - ``views-check-bad``, the committed spoil script
     - passes
     - passes
   * - the same, a spoil script that stops before writing
     - passes on the spoiled files of the run before it
     - fails: the abstract could not be spoiled

Every other failing copy in the Makefile, ``flow/``, ``scripts/`` and
``formal/`` was read: each tests its expected lines in a statement whose
status stops the recipe, and each writes its spoiled copy or log afresh.
