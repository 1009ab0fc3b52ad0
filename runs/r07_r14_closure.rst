r07 to r14b: antennas, global route overflow and clock skew
============================================================

These runs start from the placement of r06, which none of them changed,
and work on the faults that r06 and the new clock report left open: one
SRAM address net over the antenna ratio, 42 tracks of global route
overflow at the channel mouths, and a ``core_clk`` register spread of
0.265 ns at the slow corner against 0.2 ns. Each run reran the stages
from the clock tree or from global routing. Runs with a letter ran side
by side with the run of the same number.

Antennas
--------

The SRAM abstract gives each address input 0.20 um2 of gate and up to
14 um2 of its own metal, so about 130 um of route is enough to break the
cumulative ratio of 200. The sign-off antenna check counts the SRAM pin
so, while the router's own antenna check did not, and found nothing on
r06. A diode now stands beside every SRAM input that no tie cell holds
(912). In r07 the diodes went in before timing repair at global route,
which then put buffers between diode and pin, and three address nets
were still over the ratio. In r08a they went in after repair, but the
legalizer moved them out of the channels, 400 um from their pins. From
r09a on each diode joins its SRAM's channel group and stays beside the
pin. The antenna rule of the sign-off check (OpenROAD's check_antennas on
the DEF with the kit's LEFs) then finds no net over the ratio on r09a,
r09b, r10, and the sign-off antenna check passes on r13.

Global route overflow
---------------------

The overflow sits in the gcell rows that straddle the lower edge of the
SRAM band, inside the mouths of the four lane channels, where the
channel's fan-out and the nets of the lane compare logic turn into the
main band. Three changes were tried and dropped:

- A strip under each mouth at half density (r07, r08a) moved the cells
  to the strip edges and the overflow with them (82 and 86 tracks).
- Taking the lane compare logic out of the channel groups (r12b) sent
  its nets through the mouths as well (138 tracks).
- The router's own tree repair was tried on r09b for the skew (below),
  not for routing, and is mentioned here only because it reroutes.

What worked was routing the final netlist once more from scratch after
the diodes and antenna repair. The incremental updates had rerouted only
the touched nets in a few passes (40 to 59 tracks), where a route from
scratch reached 6 tracks (r14). With the capacity cuts on Metal2 to
Metal4 taken from 0.3, 0.3 and 0.15 to 0.25, 0.25 and 0.1, one track is
over on one gcell edge at the mouth of ``u_eg`` lane0 and lane1 (r14b).
A cut of 0.1 on Metal5 as well gave two (r14d), 0.2 on Metal3 gave two
(r15), and 200 rounds in place of 100 gave one (r14c). The detailed router finished every run with no
violation.

Clock skew and SRAM lead
------------------------

The clock report reads arrivals on extracted wires. On r06 the registers
arrived 0.3 ns later than the tree had been built for, because the tree
estimated every clock wire on Metal5, whose capacitance per micron is
about half that of the lower layers. That also put the SRAM clock lead at
1.14 to 1.18 ns against 1.0 ns. With the wire estimates of the clock
tree, repair and global route stages taken from the platform's extraction
rules (r10), the lead came to 1.02 to 1.06 ns, and the spread to 0.245 ns
at the slow corner.

The tree builder balances the branches behind clock gates coarsely, and
the leaf nets into the SRAM channels still route later than any estimate
foretells. A trim of early leaf nets at the tree stage (r11) made the
spread 0.318 ns once routed. The router's own tree repair counted the
early SRAM branch as skew (1.35 ns) and changed nothing of use. The trim
therefore runs as a scripted stage on the routed layout
(``flow/eco_clock.tcl``): it extracts at the slow corner, gives each leaf
net whose first register stands more than 0.18 ns before the latest
register a ``sg13g2_buf_16`` ahead of its registers, and routes the
changes incrementally with the new trunk nets held to Metal4 and Metal5.

.. code-block:: text

   eco: 23747 core_clk registers from 2.122 to 2.403 ns, spread 0.281 ns
   eco: 258 leaf nets start before 2.223 ns, 0 of them too wide to trim
   eco: 258 trim buffers
   eco: router violations 0
   PASS skew_core_clk: slow, spread 0.180 ns against 0.20 ns
   PASS skew_core_clk: typical, spread 0.127 ns against 0.20 ns
   PASS skew_core_clk: fast, spread 0.130 ns against 0.20 ns
   PASS sram_lead: slow, 12 SRAMs lead the register mean of 2.281 ns by 1.043 to 1.061 ns

On r13 (the trim on r10), the sign-off checks of slack, corners,
parasitics, electrical and antenna passed, in both modes at every corner.

Results
-------

Overflow is in tracks over the cut capacity after the last global route.
Skew and lead are from the clock report on extracted wires at the slow
corner. Antenna is the count of nets over the ratio by the sign-off
check's rule.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Router DRC
     - Antenna
     - Skew (ns)
     - SRAM lead (ns)
   * - r06
     - (start)
     - 42
     - 0
     - 1
     - 0.265
     - 1.14 to 1.18
   * - r07
     - mouth strips, diodes before repair
     - 82
     - 0
     - 3
     -
     -
   * - r08a
     - strips, diodes after repair, tree on Metal3
     - 86
     - 0
     - 3
     - 0.391
     - 1.08 to 1.13
   * - r08b
     - diodes after repair, tree on Metal5
     - 28
     - 0
     - 0
     - 0.456
     - 1.11 to 1.20
   * - r09a
     - diodes in the channel groups, Metal2 cut 0.4
     - 82
     - 0
     - 0
     -
     -
   * - r09b
     - Metal2 cut 0.3
     - 43
     - 0
     - 0
     - 0.343
     - 1.02 to 1.14
   * - r10
     - estimates from the extraction rules
     - 59
     - 0
     - 0
     - 0.245
     - 1.02 to 1.06
   * - r11
     - skew trim at the tree stage (dropped)
     - 57
     - 1
     -
     - 0.318
     - 1.04 to 1.06
   * - r12b
     - lane logic out of the channels (dropped)
     - 138
     - 0
     -
     -
     -
   * - r13
     - r10 with the skew trim on the routed layout
     - 59
     - 0
     - 0 (sign-off)
     - 0.180
     - 1.02 to 1.06
   * - r14
     - last global route from scratch
     - 6
     - 0
     -
     - 0.180
     - 1.01 to 1.08
   * - r14b
     - Metal2 to Metal4 cuts 0.25, 0.25, 0.1
     - 1
     - 0
     -
     - 0.180
     - 1.04 to 1.06

r14b also passes the rules report (trunk wire, reserved tracks, padding,
and no hold cell on the way into the SRAM inputs against a budget of 800;
3,125 hold cells drive scan inputs and 112 sit on functional paths). Its
routed utilization is 60.3% (103,452 cells, 2,369,721 um2, with the
SRAMs), against 56.05% on the scan-replaced netlist at the floorplan.
The placement picture is unchanged from r06.

Not checked in these runs: DRC, LVS and the netlist simulations, which
the whole sign-off run of the final layout covers.
