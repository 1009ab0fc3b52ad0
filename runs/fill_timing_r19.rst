Timing of layout r19 with the coupling of its fill
==================================================

The fill of layout r19 is drawn in the GDS alone (``runs/r19_fill.rst``).
The database and the DEF hold none of it, and sign-off extracts its
parasitics from a database that it builds from the DEF, so every timing
figure of sign-off leaves the fill's capacitance out. This record gives
the timing with that capacitance, from ``make fill-timing``, an analysis
that runs beside sign-off and is not part of ``make signoff`` or
``make ci``.

Extraction and fill in the database
-----------------------------------

Sign-off extracts with ``extract_parasitics`` and the kit's OpenRCX rules
(``IHP_rcx_patterns.rules``), after it sets the cut resistances (Cont
22.0, Via1 to Via4 20.0, TopVia1 4.0 and TopVia2 2.2 ohms), and scales the
capacitance of the one extraction by 1.12 at the slow corner and 0.88 at
the fast one. Its extraction log on r19 (sign-off run 14) counts 1,216,473
wires and 102,263 nets, which is the routed design alone.

``scripts/fill_probe.tcl`` tested which form of fill the extraction
reads. It took the 377 fillers of the GDS that lie inside the window
(2300, 700) to (2400, 800) um and added them to the database read from
the final DEF, once as ``dbFill`` shapes and once as boxes of a special
wire of VSS, then extracted as sign-off does. Its three runs (``PROBE_MODE``
none, fill and vss) were started by hand with openroad at 4 threads, and
each took 98 to 116 s and 0.61 GB.

.. list-table:: Fill of one window, added to the database in two forms
   :header-rows: 1

   * - Run
     - Wires extracted
     - Coupling capacitors
     - Total capacitance (fF)
     - ``_007691_`` (fF)
   * - no fill
     - 1,216,473
     - 1,300,709
     - 1,499,503.1
     - 65.90
   * - 377 ``dbFill`` shapes
     - 1,216,473
     - 1,300,709
     - 1,499,503.1
     - 65.90
   * - 377 boxes on VSS
     - 1,216,780
     - 1,300,566
     - 1,499,603.7
     - 67.08

With ``dbFill`` shapes the SPEF is the same as without them but for its
date line. The extraction skips fill, and a layout that carried its fill
as DEF ``FILLS`` would still be timed without it. Boxes of a supply net
are read as grounded neighbours. They add capacitance to ground and
take some coupling between signal nets away. The run without fill gave
the same capacitance as sign-off run 14's typical SPEF on every one of
the 102,262 nets.

Method
------

The analysis models every filler as a grounded box.

1. ``scripts/fill_shapes.py`` reads the final GDS and writes the fill as
   rectangles in database units. It takes the filler datatype (22) of
   Metal1 to Metal5, TopMetal1 and TopMetal2 from the top cell and the
   fill's own cells, and also takes any Metal5 drawn on datatype 0 in the
   top cell that touches no Via4, TopVia1 or pin, because every routed
   Metal5 wire reaches one of them. Such Metal5 fill may come with a
   later change to the reservation. Filler datatypes on other layers are
   listed as not modelled.
2. ``scripts/fill_extract.tcl`` reads the final DEF, sets sign-off's cut
   resistances, adds every rectangle as a box of one ``ROUTED`` special
   wire of VSS, and extracts with the kit's rules. The same script without
   fill gives the extraction for the comparison. The database with fill
   exists only in that session and is never written.
3. Each SPEF is scaled to the corner by its ``C_UNIT`` line, with the
   factors of ``flow/views.mk``.
4. ``scripts/fill_timing.tcl`` times mode func on the final DEF with the
   Liberty views that sign-off reads (``$FLOW_HOME/platforms/ihp-sg13g2``),
   the SDC ``constraints/vtu_func.sdc`` read after ``clock_tree_built``,
   propagated clocks, on-chip variation with the SDC's 5% derates, and
   recovery, removal and clock gating checks. The SPEF is read again after
   the SDC, so that the port loads are timed.
5. ``scripts/fill_report.py`` writes ``build/fill_timing/fill_timing.rpt``.
   It fails on a missing report or summary line, on a line that it cannot
   read, and on negative slack with fill.

``make fill-timing-bad`` runs the report on spoiled copies of the logs
(an unreadable summary line, a missing end report, a fill summary without
its Metal5 line and a negative slack) and expects each to fail, and runs
the shape reader on a GDS with one Metal5 filler on datatype 22, one on
datatype 0 and one drawn piece on a Via4. All five cases failed or
counted as expected on r19 (the two Metal5 fillers were taken and the
piece on the via was not).

Results
-------

``make -j2 -o build/layout/vtu_final.odb -o build/layout/vtu_final.def
-o build/layout/vtu_final.v -o build/layout/vtu_final.gds -o
build/layout/vtu_merged.gds fill-timing`` on layout r19 (final DEF
``74ed5f00...``) at commit ``4642d7d``, from an empty
``build/fill_timing``, followed by ``make fill-timing-bad``. A first run
of the same scripts gave the same report to the last digit.

.. code-block:: text

   fill shapes: Metal1     rectangles  174978  area    1395050.3 um2  on drawing datatype 0
   fill shapes: Metal2     rectangles  332512  area    1770836.5 um2  on drawing datatype 0
   fill shapes: Metal3     rectangles  190220  area    1365130.7 um2  on drawing datatype 0
   fill shapes: Metal4     rectangles  233102  area    1767040.9 um2  on drawing datatype 0
   fill shapes: Metal5     rectangles       0  area          0.0 um2  on drawing datatype 0
   fill shapes: TopMetal1  rectangles   34189  area    2188096.0 um2  on drawing datatype 0
   fill shapes: TopMetal2  rectangles       0  area          0.0 um2  on drawing datatype 0
   fill shapes: not modelled: 1/22 19155 shapes

   nets 102262, 1499.5 pF without fill, 1635.9 pF with (+9.10%)
   nets grown by over 10%: 29596, by over 5 fF: 6084

.. list-table:: Worst slack of mode func without and with the fill as grounded boxes
   :header-rows: 1

   * - Corner
     - Check
     - Without fill (ns)
     - With fill (ns)
     - Change (ns)
     - Sign-off run 14 (ns)
   * - slow
     - setup
     - +0.8093
     - +0.4353
     - -0.3740
     - +0.809
   * - slow
     - hold
     - +0.2930
     - +0.3050
     - +0.0120
     - +0.293
   * - fast
     - setup
     - +2.2833
     - +2.2536
     - -0.0297
     - +2.283
   * - fast
     - hold
     - +0.0878
     - +0.1026
     - +0.0148
     - +0.088

No endpoint fails with fill at either corner. The figures without fill
match sign-off run 14 (its ``setup_slack_ns`` and ``hold_slack_ns`` and,
for the other two, the worst slacks of its timing folders). The setup
and hold reports of both corners without fill are line for line those of
run 14, but for the unit of the capacitance column, so the script times
as sign-off does.

The worst setup path with fill runs from ``u_ig.u_tcmd.address[7]`` to
``u_ig.u_tcmd.rsp_rdata[21]`` through 40 cells and is the second worst
without fill (+0.8195 ns). The fill adds 0.365 ns to its data path and
0.097 ns to its launch clock, and moves its required time 0.078 ns later,
so it loses 0.384 ns. The worst hold endpoint at the fast corner moves from
``u_eg.u_spill.g_entry[0].value[76]`` (+0.0878 ns) to the scan data pin of
``u_eg.u_tcmd.finish[3]`` (+0.1026 ns). Grounded fill loads both the data
and the clock nets, so hold gains a little.

.. list-table:: Nets whose total capacitance grows most with fill (unit scale)
   :header-rows: 1

   * - Net
     - Without (fF)
     - With (fF)
     - Growth (fF)
     - Growth (%)
   * - ``scan_en_5_0``
     - 617.00
     - 681.24
     - 64.23
     - 10.4
   * - ``net57206``
     - 136.76
     - 198.94
     - 62.18
     - 45.5
   * - ``net49893``
     - 165.91
     - 227.11
     - 61.20
     - 36.9
   * - ``net32363``
     - 239.63
     - 298.83
     - 59.20
     - 24.7
   * - ``net58448``
     - 98.11
     - 157.02
     - 58.91
     - 60.1
   * - ``net57088``
     - 119.81
     - 176.25
     - 56.44
     - 47.1
   * - ``net56147``
     - 119.53
     - 171.18
     - 51.65
     - 43.2
   * - ``net57144``
     - 123.48
     - 174.86
     - 51.38
     - 41.6
   * - ``clk_sram_east_net``
     - 153.93
     - 204.54
     - 50.61
     - 32.9
   * - ``eg_cmd2_q[17]``
     - 169.98
     - 220.43
     - 50.45
     - 29.7
   * - ``net58181``
     - 84.23
     - 134.39
     - 50.16
     - 59.5
   * - ``net51723``
     - 199.42
     - 248.60
     - 49.18
     - 24.7
   * - ``net49901``
     - 172.08
     - 221.08
     - 49.00
     - 28.5
   * - ``net32431``
     - 203.92
     - 252.65
     - 48.73
     - 23.9
   * - ``u_ig.u_cutwalk.node_s3[33]``
     - 97.56
     - 146.10
     - 48.54
     - 49.8
   * - ``net51167``
     - 169.91
     - 218.44
     - 48.53
     - 28.6
   * - ``clk_sram_west_net``
     - 152.85
     - 201.36
     - 48.52
     - 31.7
   * - ``net57204``
     - 83.67
     - 131.82
     - 48.15
     - 57.5
   * - ``net57152``
     - 128.29
     - 176.10
     - 47.81
     - 37.3
   * - ``net57119``
     - 94.46
     - 142.12
     - 47.66
     - 50.5

Time and memory
---------------

Each step runs at 4 threads, and ``-j2`` runs two at once. The whole
target took 700 s of wall time at commit ``4642d7d`` (632 s in the first
run, on a less loaded machine), and the extraction with fill is the
longest step. No step held more than 1.46 GB, so two at once stay under
3 GB. The folder then holds about 1.1 GB, mostly SPEF files.
``build/fill_timing/logs/times.txt`` gets a line for each step.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall (s)
     - Peak (GB)
   * - fill shapes from the GDS
     - 35
     - 0.79
   * - extraction without fill
     - 151
     - 0.61
   * - extraction with fill
     - 508
     - 1.14
   * - timing, each of the four runs
     - 139 to 164
     - 1.46

What is modelled
----------------

- Fill on Metal1 to Metal4 and TopMetal1, as drawn in the GDS. Metal5 and
  TopMetal2 carry no fill on r19, and the reader would take it if they
  did.
- Every filler is tied to ground. Real fill floats, and a floating
  filler adds less capacitance to each neighbour than a grounded one, so
  the capacitance of every net lies between the two runs. Slack is not
  strictly bounded by them, because the fill slows the launch and capture
  clocks too. On the worst setup path the later capture (0.078 ns)
  makes up for most of the later launch (0.097 ns), and the loss
  is on the data path, so the run with fill is the pessimistic one for
  setup. Both runs pass hold.
- Activ fill (19,155 shapes on 1/22) is left out, because Activ is a
  layer of neither the technology LEF nor the extraction rules, which
  hold Metal1 to TopMetal2.
- The OpenRCX rules hold one process corner, and the corners differ only
  in their capacitance scale, as in sign-off. Crosstalk is not analysed,
  as in sign-off, and coupling capacitance is timed as if grounded.
- Only mode func is timed. Mode shift, with its 40 ns clocks, was not
  run with fill.
- The probe window is one of about 700 of its size on the die, and only
  ``dbFill`` and special wires of VSS were tried as forms of fill.

With the Metal5 lines
---------------------

The fill stage later gained floating Metal5 lines on the drawing datatype
between the reserved tracks (``runs/m5_density.rst``). ``make -j2
fill-timing`` ran again on that GDS (layout r19, the fill of ``b33494b``,
in the main build at ``eface74``) and took 581 s, with no step over
1.46 GB. It read 41,303 Metal5 rectangles of 2.46 mm2 beside the fill of
the other layers.

.. list-table:: Worst slack of mode func with and without the fill, Metal5 lines included
   :header-rows: 1

   * - Corner
     - Check
     - Without fill (ns)
     - With fill (ns)
     - Failing endpoints with fill
   * - slow
     - setup
     - +0.809
     - +0.351
     - 0
   * - slow
     - hold
     - +0.293
     - +0.282
     - 0
   * - fast
     - setup
     - +2.283
     - +2.229
     - 0
   * - fast
     - hold
     - +0.088
     - +0.081
     - 0

The total capacitance grows by 13.3% (1,499.5 to 1,698.4 pF), and 35,007
nets grow by more than 10%. The two SRAM clock branches grow most,
``clk_sram_east_net`` from 153.9 to 297.7 fF and ``clk_sram_west_net``
from 152.9 to 294.6 fF, since they run on Metal5 beside the new lines.
The worst setup path is still the ingress table command read-back into
``u_ig.u_tcmd.rsp_rdata[21]``, and the worst hold endpoint at the fast
corner is ``u_eg.u_tcmd.lane_select[1]`` (scan input, +0.081 ns). The
fill is grounded here, which bounds floating lines from above. Modes
``shift`` and ``capture`` were not timed with fill. Their setup slack
without fill is at least 6.5 ns, but their hold and removal margins with
fill are not known (the tightest without fill, the removal of
``core_rst_n`` in ``capture``, is +0.062 ns at the fast corner).
