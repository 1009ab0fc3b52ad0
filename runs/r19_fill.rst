Fill of layout r19
==================

The kit's density rules found 123 markers on r18 (``runs/drc_full_r18.rst``),
all of them minimum densities, because the block carried no fill. The
placed and routed layout r19 is unchanged (its final DEF has the same
SHA-256, ``74ed5f00...``, in every run below). What changed is a new
stage after the GDS merge, ``flow/fill.py``, which draws fill on the
kit's filler datatypes in the top cell of the GDS, and the abstract,
which now closes TopMetal1 between the supply straps over that fill
(design plan, Fill).

Density before fill
-------------------

The whole deck on r19 without fill (``signoff/vtu_drc_full.toml``, ``--only
drc``, in a clean checkout of ``c3ffa0e``, started 07:45) gave the same 123
density markers as r18 in 2,459 s. Its other parts are listed under Extra
rules below.

First fill
----------

The first fill drew squares only: 4.0 um and then 1.5 um on Activ, 3.0 um
then 1.0 x 4.0 um bars along the routing direction then 1.0 um on Metal1
to Metal4, and 8.0 um on TopMetal1. Sign-off's drc and lvs checks with
density turned on (``--only drc,lvs`` on r19 with that GDS) gave:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 2818 s
   FAIL  drc          3 of 9 items passed, 4412 s
           fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio ...: 25.00' at (2400.00, 800.00) in vtu
           fail rule/M3Fil.h: 1 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio ...: 25.00' at (2400.00, 800.00) in vtu
           fail rule/M4Fil.h: 1 of '5.18. M4Fil.h: Min. Metal4 and Metal4:filler coverage ratio ...: 25.00' at (2400.00, 800.00) in vtu
           fail rule/M5.j: 1 of '5.17. M5.j: Min. global Metal5 density [%]: 35.00.' at (1680.00, 1054.62) in vtu
           fail rule/M5Fil.h: 40 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio ...: 25.00' at (400.00, 1709.24) in vtu, ...
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1680.00, 1054.62) in vtu

The main rules, including every filler rule of the main deck, gave no
marker, and LVS passed with the fill in place. Every global density was
met but Metal5 and TopMetal2. One 800 x 800 um window, from (2000, 400)
to (2800, 1200) in the egress pipeline's main band, stayed under 25% on
Metal2 (23.6%), Metal3 (24.7%) and Metal4 (23.0%).

That window is densely routed. On Metal3 its wires cover 19.8%, but they
are spread so evenly that only 6.9% of the window lies in gaps wide enough
for a 1.0 um filler with 0.45 um on each side, and squares on a grid
caught 4.9% of it. Smaller squares and more passes gained 0.3 points.

Fill of the free space
----------------------

The fill now places 3.0 um squares first and then fills the rest of the
free space on Metal1 to Metal4 as it lies. The free space is cut across
the routing direction every 5.45 um (and along it where a piece is still
wider than 5.0 um), parts under 1.0 um wide are removed, and every piece
that breaks the 1.0 um width or the 0.45 um spacing is dropped. In the
window above this gives 29.3% on Metal2, 25.5% on Metal3 and 25.8% on
Metal4 (measured on the GDS with KLayout, not by sign-off). The fill
stage's log in sign-off run 13, which built the same fill:

.. code-block:: text

   TopMetal1  drawn   5.8%  fill  30.9%  total  36.6%  fill shapes 34189  51 s
   Metal4     drawn  20.1%  fill  25.1%  total  45.3%  fill shapes 194011  130 s
   Metal3     drawn  20.3%  fill  19.4%  total  39.7%  fill shapes 153804  188 s
   Activ      drawn  33.2%  fill   2.8%  total  36.0%  fill shapes 19155  193 s
   Metal2     drawn  17.1%  fill  25.1%  total  42.2%  fill shapes 213233  310 s
   Metal1     drawn  28.4%  fill  19.7%  total  48.1%  fill shapes 145238  752 s
   fill: build/layout/vtu_final.gds in 794 s

.. image:: img/r19_fill_m2.png

Metal2 (blue) and its fill (red) at the foot of an SRAM, 120 x 80 um from
(1100, 1240), drawn by ``scripts/fill_picture.py`` from the GDS of the
mended fill (``cf918a2``).
The squares stand in the open space and the cut pieces in the channels
between wires.

The whole deck on the second fill
---------------------------------

``signoff/vtu_drc_full.toml --only drc`` on r19 with the second fill,
started at 11:02 beside sign-off run 13, gave:

.. list-table::
   :header-rows: 1

   * - Part
     - Result
     - Time
   * - density
     - M5.j 5.78%, M5Fil.h in all 40 windows, TM2.c 0%, and nothing else:
       every other global, window and maximum density rule met
     - 2,941 s
   * - LU.a
     - 0 markers
     - 1,839 s
   * - LU.d
     - 0 markers
     - 3,533 s
   * - metal extra rules, filler width and spacing included (M1Fil.a1
       to M5Fil.a1, M1Fil.b to M5Fil.b)
     - 0 markers
     - 2,101 s
   * - wells
     - 0 markers
     - 863 s
   * - main rules, Metal1 to TopMetal2
     - 17,859 markers of MFil.a2 (see below)
     - 
   * - LBE, MIM and the rest (part 0), LU.c and LU.c1
     - ended by hand at 11:33 to leave memory to sign-off run 13, not judged
     - 
   * - LU.d1, front-end main rules
     - ended when the machine ran short of memory beside sign-off run 13,
       not judged
     - 

The run's verdict is an error, from the parts that were ended.

Sign-off run 13 and the filler width
------------------------------------

Sign-off run 13 is ``make signoff SIGNOFF_ARGS=--record`` from a clean
clone of ``b18c422``, started at 11:08. The layout came out the same
(final DEF ``74ed5f00...``), the fill stage's log was the one above, and
every check of the project's own passed. Sign-off failed only in drc,
after 4,779 s:

.. code-block:: text

   FAIL  drc          3 of 7 items passed, 2986 s
           fail rule/M1Fil.a2: 104 of '5.18. M1Fil.a2 : Max. Metal1:filler width is 5.0 um' ...
           fail rule/M2Fil.a2: 7812 of '5.18. M2Fil.a2 : Max. Metal2:filler width is 5.0 um' ...
           fail rule/M3Fil.a2: 3656 of '5.18. M3Fil.a2 : Max. Metal3:filler width is 5.0 um' ...
           fail rule/M4Fil.a2: 6287 of '5.18. M4Fil.a2 : Max. Metal4:filler width is 5.0 um' ...
   SIGNOFF FAIL vtu (not signed off): 29 passed; failed: drc; not applicable: frozen, levels, faults, record

Every other figure equals sign-off run 10's: worst setup or recovery
slack +0.809, +1.891 and +2.283 ns and hold +0.293, +0.183 and +0.088 ns in mode func at slow,
typical and fast, 101,969 placed cells, 2,344,831 um2 of cells, 81.49 mW,
IR drop 1.388 mV, and lvs passed with the fill in place (2,833 s).

The markers are pieces of the free-space fill up to 6.1 um wide. The
fill cuts the free space across the routing direction every 5.45 um, and
was meant to cut a piece that is still too wide along it too. KLayout's
bounding-box filters with two arguments select exactly one size, not a
range, so no piece was found too wide and none was cut, and the final
filter that should have dropped such a piece dropped nothing. The fill
now passes the range with a third argument (``cf918a2``). A count of
the merged filler polygons over 5.0 um on the GDS (KLayout, not
sign-off) finds 84, 7,552, 3,572 and 6,051 on Metal1 to Metal4 in
run 13's GDS, among them a 1,293 um strip of Metal1 in the die's east
margin, and none in the mended fill. The mended fill's log:

.. code-block:: text

   TopMetal1  drawn   5.8%  fill  30.9%  total  36.6%  fill shapes 34189  43 s
   Metal4     drawn  20.1%  fill  24.9%  total  45.1%  fill shapes 199794  103 s
   Metal3     drawn  20.3%  fill  19.3%  total  39.6%  fill shapes 157323  150 s
   Activ      drawn  33.2%  fill   2.8%  total  36.0%  fill shapes 19155  156 s
   Metal2     drawn  17.1%  fill  25.0%  total  42.1%  fill shapes 221492  305 s
   Metal1     drawn  28.4%  fill  19.7%  total  48.0%  fill shapes 147279  813 s

In the densest window, from (2000, 400) to (2800, 1200), Metal2 to Metal4
reach 29.2%, 25.5% and 25.8% (KLayout on the GDS).

Sign-off's drc of the mended fill (main rules and density, ``--only drc``
with density on, in a checkout of ``c3ffa0e`` with the GDS of
``cf918a2``, started at 12:46) found no marker in the main rules: front
end, back end (MFil.a2 included, 1,413 s) and wells. Its density part
was ended with the working session, before it had a result.

Density of the mended fill
--------------------------

``signoff/vtu_drc_full.toml --only drc`` in the working tree of
``c92788c`` (the GDS of the mended fill; the fill stage of sign-off run
14 drew the same shapes, its log above with the same counts), started
at 14:27 beside sign-off run 14. Its density part ran to the end in
2,738 s, and gave markers only for the three rules that stand in
``signoff/pending``:

.. code-block:: text

   Activ      Density % = 35.99%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 22.80%  [Min = 15.00%]
   Metal1     Density % = 48.05%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 42.07%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 39.61%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 45.08%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % =  5.78%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 36.64%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
   LBE        Density % =  0.00%  [Max = 20.00%]
   markers (the lyrdb): M5.j 1, M5Fil.h 40, TM2.c 1; none for the other 34 rules

Every window rule of Metal1 to Metal4 (MxFil.h, MxFil.k) is met, the
window from (2000, 400) to (2800, 1200) included. LU.a gave no marker
(1,740 s). The other extra-rule parts and one main-rule part were ended
when the machine ran short of memory beside sign-off run 14, so the run's
verdict is an error (exit 1 after 4,392 s); the extra rules were run
again alone (below).

The whole deck on the mended fill
---------------------------------

The same configuration in the clean clone of sign-off run 14
(``c92788c``, its GDS), started at 15:45 after that run, shared the
machine only with CI rehearsal 9. Each part is one KLayout job on one
core; the times are KLayout's own.

.. list-table::
   :header-rows: 1

   * - Part
     - Result
     - Time
   * - density
     - M5.j 1, M5Fil.h 40, TM2.c 1, nothing else (the figures above again)
     - 2,516 s
   * - LU.a
     - 0 markers
     - 1,386 s
   * - LU.d
     - 0 markers
     - 3,211 s
   * - LU.d1
     - 0 markers
     - 2,850 s
   * - LU.c, LU.c1
     - 0 markers
     - 6,962 s
   * - metal extra rules: Metal1 to Metal5 and filler widths, spacings
       and slits (M1.c to M5Fil.d, Slt.*, TM1Fil.*, TM2Fil.*, V1.b1 to
       V4.c1)
     - 0 markers
     - 1,544 s
   * - main rules: front end
     - 0 markers
     - 1,039 s
   * - main rules: Metal1 to TopMetal2, the filler rules included
     - 0 markers
     - 1,225 s
   * - main rules: wells
     - 0 markers
     - 784 s
   * - LBE, MIM, seal ring, pads, bipolar devices, resistors and the
       remaining extra rules (179 rules)
     - 0 markers
     - 9,388 s

The run ended by itself with exit 0 after 10,086 s, every part finished,
and its verdict lists only the three rules that stand in
``signoff/pending``:

.. code-block:: text

   OPEN  drc          3 of 6 items passed, 10086 s
           fail rule/M5.j: 1 of '5.17. M5.j: Min. global Metal5 density [%]: 35.00.' ... [open: ...]
           fail rule/M5Fil.h: 40 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio ...: 25.00' ... [open: ...]
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: ...]
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   SIGNOFF PARTIAL vtu_drc_full (not signed off): 0 passed; open: drc; not run: ...

So every rule of the kit's deck, main, extra and density, was judged on
the filled layout, and only Metal5 and TopMetal2 density fail. The last
part also holds the Activ and GatPoly filler rules
(AFil, GFil) and extra rules of Activ, contacts, gates and implants
(Act, Cnt, CntB, Gat, pSD, nSDB and more).

Sign-off run 14
---------------

Sign-off run 14 is ``make signoff SIGNOFF_ARGS=--record`` from a clean
clone of ``c92788c``, started at 14:27. It built the layout from the
RTL again (final DEF ``74ed5f00...``), drew the fill with the counts of
the mended fill's log above, passed every check of the project's own
(views and their checks, scan shift, equivalence, clock report, rules
report) and exited 0 after 4,204 s:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 2070 s
   PASS  ir           2 of 2 items passed, 2280 s
   PASS  lvs          10 of 10 items passed, 2647 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 2771 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vtu: 30 passed; not applicable: frozen, levels, faults, record

The record it wrote is byte for byte the committed one of sign-off run
10, so ``runs/signoff.csv`` did not change. Sign-off run 15, ``make signoff``
from a clean clone of ``f589624``, compared that record and passed it
(``PASS record 21 of 21 items``; ``SIGNOFF PASS vtu: 31 passed``, exit 0
after 3,446 s). Its slack items in mode func
(ns; shift mode has the same hold figures and setup +6.540, +7.139 and
+7.467):

.. list-table::
   :header-rows: 1

   * - Item
     - slow
     - typical
     - fast
   * - setup
     - +0.809
     - +2.628
     - +3.337
   * - recovery
     - +1.225
     - +1.891
     - +2.283
   * - output setup
     - +1.947
     - +3.054
     - +3.687
   * - hold
     - +0.293
     - +0.183
     - +0.088
   * - removal
     - +0.407
     - +0.230
     - +0.130
   * - output hold
     - +0.471
     - +0.258
     - +0.143

At slow the worst setup path is the egress table command read-back
(``u_eg.u_tcmd.address[6]`` to ``rsp_rdata[11]``); at typical and fast
the worst late check is recovery at the core reset synchronizer
(``hresetn`` to ``u_both_rst_core.stage2_q``). Earlier records give
+1.891 and +2.283 ns as setup; they are these recovery figures. Cells
101,969 placed, 2,344,831 um2 of cells, 81.49 mW on the workload, worst
static drop 1.388 mV. Slack by path group (the run's slack-group report):
core_clk +0.809, hclk +5.752, crossings +1.225, key inputs +1.974, action
outputs +3.025, AHB ports +1.353 ns.

What is not covered
-------------------

The SRAMs are the kit's black boxes in every DRC part above and in LVS.

The database holds no fill, so extraction and every timing figure leave
out its coupling. Fill keeps 0.45 um from every wire of its layer, against
0.42 um in the rules. Metal5 is not filled (design plan, Fill), so its two
density rules fail and stand in ``signoff/pending`` for the whole deck's
run, with TopMetal2's.
