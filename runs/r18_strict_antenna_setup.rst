r18 after sign-off: strict antenna check and the worst setup path
=================================================================

Two looks at the r18 layout after it was signed off (sign-off run 8):
an antenna check on the merged GDS that is stricter than both sign-off's
and the kit's deck, and a trace of the worst setup path at the slow
corner, whose slack had fallen from r17 to r18 without a known cause.
Neither changed the layout.

Strict antenna check
--------------------

Why
~~~

Sign-off's antenna check reads the routed database, where each SRAM is
an abstract with only pins and obstructions. The kit's antenna deck
reads the GDS, but gives a net the limit of a protected gate (20,000)
as soon as the net reaches any diffusion, even where that diffusion
joins the net only on a higher metal and so does not protect the gate
while the lower metals are etched. The r17 fault (an SRAM address net
that met its gate on Metal2 and its diode only on Metal3) was of that
kind.

Check
~~~~~

``make antenna-strict`` (``scripts/antenna_strict.py``, commit
``4c0a24c``) makes a copy of the kit's antenna deck at run time in the
build folder, changed in three places: each layer's ratio is counted only
while the net, joined up to that layer, reaches no diffusion larger than
the kit's smallest diode (0.16 um2); no net takes the protected limit;
and the copy reads the rule values from the kit's folder. Each change
must match the kit's deck exactly once, or the check stops. The run is
judged from its report and log: any violation fails, and so does a log
that does not reach the deck's last rule or shows no gate read.

Its failing copy, ``make antenna-strict-bad``, writes two small layouts
from the kit's cells: an ``sg13g2_inv_1`` whose input is a 400 um Metal2
wire, 1 um wide, with no diffusion on the net (``no_diode``), and the
same wire joined to an ``sg13g2_antennanp`` diode only through Metal3
(``late_diode``). Both fail, as they must::

    antenna_strict: Ant.b_Metal2 2 violations
    antenna_strict: Ant.b_Metal3 2 violations
    antenna_strict: Ant.b_Metal4 2 violations
    antenna_strict: Ant.b_Metal5 2 violations
    antenna_strict: Ant.b_TopMetal1 2 violations
    antenna_strict: Ant.b_TopMetal2 2 violations
    antenna_strict: 1 gate polygons read, 12 violations
    FAIL antenna_strict: 12 violations

The kit's own deck, run by hand on ``late_diode``, reports no violation,
so the changes are what catches it.

Result on r18
~~~~~~~~~~~~~

``make antenna-strict`` at commit ``4c0a24c`` ran on the GDS that sign-off
run 8 had built from a clean clone of ``04e3414`` (r18; the check's
commit adds only documents and the check to that one, so the GDS is the
same). It passed after 5,293 s on one core, with about 6 GB::

    antenna_strict: 6576435 gate polygons read, 0 violations
    PASS antenna_strict

The same deck, written by a one-off edit before the script existed, had
given 0 violations on that GDS too (85 minutes). No net of r18, the nets
into and out of the SRAMs included, breaks an antenna ratio on any layer
counted this way.

The CI command, ``.ci/run`` from a clean clone of ``5f806ac`` (the check,
its failing copy in ``make ci`` and the tool notes) with an empty home
folder, passed in 2,560 s; the failing copy printed::

    antenna-strict-bad: no_diode failed as expected
    antenna-strict-bad: late_diode failed as expected

Sign-off run 9 is ``make signoff`` in a clean clone of ``5f806ac``, the
first with the strict antenna check beside the other checks. The build
gave the same final DEF as sign-off run 8, byte for byte (the GDS
differs only in its header's date). Every check of the project's own
passed, the whole sign-off gave SIGNOFF PASS in 30 checks, the record
included, with the same figures as run 8, and make exited 0 after
5,351 s, the strict check being the last to end::

    PASS  drc          3 of 3 items passed, 2875 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vtu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    antenna_strict: 6576435 gate polygons read, 0 violations
    PASS antenna_strict

The strict check repeated, with its own copy of the kit's deck, what
sign-off's antenna check judges, and that check had found the r17 fault
by itself. It was therefore taken out of ``make signoff`` and CI after
sign-off run 9, together with its failing copy and its make targets.
The script stays in the history at ``4c0a24c``. The routing rules that
the r17 fault led to stay in the flow: a diode beside each SRAM input,
and the nets into SRAM inputs held to Metal3 to Metal5. Sign-off's
antenna check is the antenna result that the README gives.

Worst setup path at the slow corner
-----------------------------------

Sign-off's setup slack in mode func at the slow corner fell from
+0.789 ns on r17 (sign-off run 6) to +0.490 ns on r18 (sign-off runs 7
and 8). The worst path of r18 is the egress table command read-back,
from ``u_eg.u_tcmd.target[0]`` to ``u_eg.u_tcmd.rsp_rdata[3]``: 20 cells
from the target register through the read-back select to the response
register, with one wire of 1,272 um from the south-east of the main band
(x = 2,947 um, y = 711 um) to the command unit (x = 2,208 um,
y = 1,240 um).

The same cells and wires stand in r17: the netlist and placement of both
runs are r16's up to the clock tree, and the routed length of each net
on the path differs by less than 35 um (the long net is 1,303 um in r17).
What differs is the cell sizes. Read with OpenROAD's timer on each run's
sign-off database and slow-corner SPEF (a diagnosis script outside the
repository), the same path through the same cells has +1.624 ns in r17
and +0.490 ns in r18:

.. list-table::
   :header-rows: 1

   * - Cell on the path
     - r17
     - r18
   * - ``rebuffer46896``
     - ``sg13g2_inv_8``
     - ``sg13g2_inv_4``
   * - ``rebuffer44768``
     - ``sg13g2_buf_4``
     - ``sg13g2_buf_2``
   * - ``_065806_``
     - ``sg13g2_nor2_2``
     - ``sg13g2_nor2_1``
   * - ``load_slew49353`` (drives the 1,272 um wire)
     - ``sg13g2_buf_2``, 0.495 ns
     - ``sg13g2_buf_1``, 0.895 ns
   * - ``_104010_``
     - ``sg13g2_nor3_2``
     - ``sg13g2_nor3_1``
   * - ``u_eg.u_tcmd.rsp_rdata[3]``
     - ``sg13g2_sdfrbpq_2``
     - ``sg13g2_sdfrbpq_1``

Both runs leave the repair stage with the same sizes; the change is made
by the setup repair at global route. That repair sizes all cells together
for slack and area, on paths that meet as well as on failing ones, and
keeps its margin of 0.1 ns on the global-route estimate. In r17 it resized
781 cells (578 up, 203 down); in r18, whose estimate differed with the
nets into SRAM inputs held to Metal3 to Metal5 and the lighter Metal3
cut, it resized 1,450
(1,092 up, 358 down) and added 1,474 buffers, and it left this path as
its worst endpoint at +0.314 ns on the estimate. Extraction then read it
at +0.490 ns. The fall from r17 is therefore area recovered on a path
that met, within the repair's margin, and not a longer route. A larger
setup margin at that repair would keep more slack; it was not tried,
since every corner meets.

Hold cells on the scan shift links
----------------------------------

The rules report counts 2,119 hold cells that drive scan inputs in r18.
To see where they fall, each scan flop's scan input was traced back
through buffers and delay cells to the flop that drives it, on sign-off
run 8's database (the same diagnosis script outside the repository),
and the leaf clock nets of the two flops were compared:

.. list-table::
   :header-rows: 1

   * - Links from flop to flop
     - Count
     - Both flops on one leaf clock net
   * - with one or more buffers or delay cells
     - 2,162
     - 20
   * - with none
     - 21,841
     - 4,104

The other 98 scan inputs are the 16 chain heads at the ports and 82
links behind inverters that repair inserted, which the trace does not
follow. Nearly every link that needs a cell joins two leaf clock nets,
and the chains, stitched by location before the tree existed, cross
leaf nets on about 19,900 of their 24,003 links. Ordering each chain by
leaf net after the tree is built would leave about one crossing per leaf
net (some 3,000 leaf nets of up to eight registers), so most of these
cells could go. That change was not made.
