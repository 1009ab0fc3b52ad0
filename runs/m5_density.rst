Metal5 density of layout r19
============================

Layout r19 is unchanged (final DEF ``74ed5f00...``). What changed is the
fill stage, which now draws Metal5 as well (``b33494b``).

Cause
-----

The kit's whole deck on the mended fill (``runs/r19_fill.rst``) failed
only on M5.j (Metal5 at 5.78% over the block against 35%), M5Fil.h (all
40 windows of 800 x 800 um under 25%) and TM2.c. Metal5 had no fill,
because the kit's filler does not fit between the reserved tracks: a
filler of 1.0 um with 0.42 um to the chip's 0.20 um wire on each side
needs 2.04 um, and the tracks are 1.68 um apart. That bound belongs to
the filler datatype alone. Metal5 on its drawing datatype follows the
drawing rules (0.20 um width, 0.21 um spacing, 0.24 um beside a shape
wider than 0.39 um over a parallel run of more than 1.0 um, 0.60 um
beside one wider than 10 um, 0.144 um2 of area), and those leave room.

Fix
---

The fill stage draws one floating line, 0.80 um wide, along the middle of
each band between two reserved tracks, on Metal5's drawing datatype in
the top cell of the GDS. Each line is cut back 0.24 um from every shape
of the block's Metal5 (signal wires, via landings, supply straps and pin
shapes), from Via4 and TopVia1, and 0.60 um from Metal5 wider than 10 um.
Pieces narrower than 0.20 um or under 0.144 um2 are dropped, and the
lines stay 2.0 um inside the die edge. The line stands 0.44 um from each
reserved centre, so it keeps 0.34 um from the edge of the chip's 0.20 um
wire, where the wide spacing asks for 0.24 um. The width is derived in
the design plan (Fill): 1.00 um would keep the wide spacing exactly but
brings Metal5 over 60% once the chip's wires are added, and 0.70 um left
only 1.2 points over the minimum.

The GDS was made by ``make build/layout/vtu_final.gds`` (589 s) with the
fill script of ``b33494b`` but for one line, which counted the chip's
wires inside the 2.0 um margin only. The committed script, run again
into a copy, drew the same shapes (the XOR of the two GDS files is
empty on the fill datatypes and on Metal5), and its log gives:

.. code-block:: text

   Metal5     drawn   5.8%  fill  34.7%  total  40.5%  fill shapes 32006  115 s
   Metal5     800 um windows 31.5% to 46.1%; with the chip's wires 52.4% global, windows 43.4% to 58.0%

The other layers' lines equal those of the mended fill. A count on the
GDS (KLayout, the difference of Metal5 between the filled and the merged
GDS) finds 32,006 pieces, none under 0.144 um2, none under 0.20 um wide,
none within 0.24 um of each other or of the block's Metal5, none within
0.34 um of a chip wire and none within 2.0 um of the die edge.

.. image:: img/m5_fill.png

Metal5 of the block (blue) and the fill lines (red), 24 x 16 um from
(1500, 600), drawn by ``scripts/fill_picture.py`` (``PIC_GDS`` the
filled GDS, ``PIC_BEFORE`` the merged GDS, ``PIC_BOX=1500,600,24,16``,
``PIC_LAYER=67``), which moves what the filled GDS adds on Metal5 to
datatype 22 for its colour. The open strips between the lines are the
reserved tracks' clearances. Two rail stacks land in the middle of their
bands and the lines stop short of them. Where a signal wire takes a
track of a band, the line of that band gives way.

The guard was run once on a spoiled input: with a copy of
``rules/reserved_tracks.tcl`` whose first centre lies at 1.68 um instead
of 1.26 um, the block's own wires and rail stacks fall into the moved
clearances, and the stage stopped as it must (exit 1):

.. code-block:: text

   fill: Metal5 failed: the block's metal5 reaches into a reserved track's clearance
   fill: Metal5 ended with 1

Density before and after
------------------------

The global figures and the markers come from the kit's density deck
(``density.drc`` of the kit, run in place by KLayout in batch) on a copy
of each GDS that holds only its Metal5 and a boundary box of the die. The
deck then also marks every emptied layer, and those markers are not
counted here. On the GDS before this fill it gave 5.78% and the same
markers as the whole deck (M5.j 1, M5Fil.h 40), in 17 s. The window
figures are the fill stage's own count over windows stepped by 400 um
from the die's corner, the last row and column flush with the die's
edges; for r19 before fill they were counted the same way on the GDS.

.. list-table::
   :header-rows: 1

   * - Figure
     - r19, mended fill (``cf918a2``)
     - lines of 0.70 um (trial)
     - lines of 0.80 um (``b33494b``)
   * - Metal5 over the block (kit's deck)
     - 5.78%
     - 36.23%
     - 40.53%
   * - markers M5.j, M5.k, M5Fil.h, M5Fil.k
     - 1, 0, 40, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - 800 x 800 um windows
     - 2.4% to 12.5%
     - 29.2% to 40.6%
     - 31.5% to 46.1%
   * - with the chip's wires, over the block (kit's deck)
     - 17.7%
     - 
     - 52.43%, no marker
   * - with the chip's wires, windows
     - 14.3% to 24.4%
     - 
     - 43.4% to 58.0%

The chip's wires are 0.20 um wide on all 1,255 reserved centres, across
the whole die.

Sign-off's DRC and LVS
----------------------

``signoff run signoff/vtu.toml --only drc,lvs --out
build/signoff/m5_drc_lvs`` on the new GDS (the main rules, density and
the extra rules off as in the main configuration), 2,215 s beside the
other runs of this record:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 2114 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 2212 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked

The deck ran 590 rules, M5.a, M5.b, M5.e and M5.f among them, and gave no
marker. LVS compared 360,441 instances, 102,265 nets and 622 ports with
no open and no short, so the floating lines touch no net.

Metal5 supply straps over the rows
----------------------------------

Metal5 straps that the grid adds between the reserved tracks were tried
in a copy of the build, from ``3_pdn`` on, with the other stages run
again (6 threads), at ``b33494b`` with the change to ``flow/pdn.tcl``
described here, which was not committed. After the jogs of the rail stacks,
the grid drew a strap of 0.80 um along every fourth band in which rail
stacks of its net land, so that it meets those stacks under every
TopMetal1 strap of its net. A strap stops 2 um short of each SRAM, and a
piece that meets no stack is left out. That gave 398 pieces, one VDD and
one VSS strap every 30.24 um, and ``check_power_grid`` found both nets in
one piece.

.. list-table::
   :header-rows: 1

   * - Figure (the flow's own reports)
     - r19
     - with Metal5 straps
   * - Metal5 routing resources after reduction
     - 1,367,078
     - 1,259,012 (-7.9%)
   * - global route overflow
     - 1 track on 1 gcell edge
     - 1 track on 1 gcell edge
   * - router violations after detailed routing and after the skew trim
     - 0, 0
     - 0, 0
   * - wire length, of it on Metal5
     - 10,411,317 um, 1,697,740 um
     - 10,375,699 um, 1,565,715 um
   * - worst setup, core_clk slow
     - +0.46 ns
     - +0.39 ns
   * - worst setup, hclk slow
     - +1.16 ns
     - +1.22 ns
   * - worst hold, core_clk slow and fast
     - +0.30, +0.04 ns
     - +0.25, +0.07 ns
   * - Metal5 added by the straps
     - 
     - 3.7% of the die
   * - worst static drop (sign-off's ir check)
     - 1.388 mV (0.116%, VSS), VDD 1.05 mV
     - 1.351 mV (0.113%, VSS), VDD 1.14 mV

The drop is sign-off's, from ``signoff run signoff/vtu.toml --only ir
-D layout=LAYOUT_DIR/vtu_final --out build/signoff/m5_straps_ir`` on the
trial's database (1,677 s), against the same check on r19 (``--out
build/signoff/m5_r19_ir``, 1,618 s). The worst drop fell by 37 uV on VSS
and rose by 90 uV on VDD, where the repair had placed other cells. It was
already under a twentieth of its limit of 36 mV.

The straps take the place of fill lines, since both stand in the middle
of a band, so with the fill Metal5 gains almost nothing over the fill
alone. The layout stayed clean, but the worst setup slack at the slow
corner fell by 66 ps and the worst hold at slow by 50 ps, so the straps
were not kept.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Time
   * - fill stage with lines of 0.70 um, into a copy outside the build
     - 466 s
   * - fill stage with lines of 0.80 um, ``make build/layout/vtu_final.gds``
     - 589 s
   * - kit's density deck on the Metal5 copies (before, 0.70 um, 0.80 um, 0.80 um with the chip's wires)
     - 17 to 30 s each
   * - layout flow with Metal5 straps, ``3_pdn`` to ``vtu_final`` (6 threads)
     - 383 s
   * - ``make views views-check views-check-bad`` (the final layout held by ``-o``)
     - 90 s; views-check passes, views-check-bad fails in every section as it must
   * - fill stage on the spoiled track file, into a copy outside the build
     - 570 s, exit 1 as above
   * - the committed fill stage again, into a copy outside the build
     - 606 s, the same shapes
   * - sign-off's drc and lvs on the new GDS
     - 2,215 s
   * - sign-off's ir on r19 and on the trial
     - 1,618 s and 1,677 s

Density in sign-off
-------------------

``signoff run signoff/vtu_density.toml --only drc --out
build/signoff/density16`` ran sign-off's drc with the kit's main rules
and density rules (extra rules off) on the GDS of ``eface74`` in the main
build, the same fill as above, beside sign-off run 16. It ended OPEN after
2,754 s, with the GDS held to the database, 590 rules and density run,
and one marker only, TM2.c, which its pending row keeps open as the
chip's layer. Its density report::

    Activ      Density % = 35.99%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 22.80%  [Min = 15.00%]
    Metal1     Density % = 48.05%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 42.07%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 39.61%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 45.08%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 40.53%  [Min = 35.00%,  Max = 60.00%]

Sign-off run 16 (``make signoff SIGNOFF_ARGS=--record`` from a clean clone
of ``eface74``) rebuilt the same GDS and passed drc and lvs with it.

The whole deck
--------------

``signoff run signoff/vtu_drc_full.toml --only drc --out
build/signoff/drcfull_m5`` ran the kit's main rules, extra rules and
density rules on the GDS with the Metal5 lines, built in the main
checkout from the inputs of ``4f2d35c`` (final DEF ``74ed5f00...``, the
layout of r19; GDS ``f2945975...``), alone on the machine. Every part ran
to the end: the front-end and back-end main rules, the wells, the
density part, and the six extra parts (the extra front-end rules; LU.a;
LU.d; LU.d1; LU.c and LU.c1; the metal extra rules with M1.c to M5.d and
the Fil rules). It ended OPEN after 6,597 s with one marker, TM2.c, which
its pending row keeps open as the chip's layer; every extra rule, the
Metal5 minimum area (M5.d) among them, gave no marker. The report::

    OPEN  drc          3 of 4 items passed, 6597 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1680.00, 1054.62) in vtu [open: TopMetal2 is the chip's layer and the block draws nothing on it; the chip meets its density over the whole die.]
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)

with the items ``gds/wires`` (0 shapes of the database missing from the
GDS), ``gds/cells`` (0 cells differ) and ``deck`` (862 KLayout rules and
density) passing. Marker databases: 0 items in each of the back, front,
wells and six extra parts, 1 in the density part (TM2.c).

TopMetal2 density (TM2.c) stays open as the chip's layer, and density
stays out of ``signoff/vtu.toml`` for that reason, since a release run
allows nothing open.
