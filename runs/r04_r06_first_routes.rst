r04 to r06: clock tree, routing and the first whole sign-off runs
=================================================================

r04 took the placed r03 through the clock tree, repair, global and
detailed routing, fill and the GDS merge. It was the first layout given to
a whole sign-off run (sign-off run 1). r05 was a series of runs on the
faults that run showed. r06 is the layout of commit ``411abe9``, rebuilt
from an empty folder with ``make gds``, and sign-off run 2 read an
intermediate layout between r04 and r06 for its logic, timing, DRC and LVS
items.

Faults and fixes
----------------

Sign-off run 1 could not read the final netlist at all, because each
clock trunk buffer and its output net had the same name (``clk_east``).
The trunk nets now take a ``_net`` suffix. The same clash left nine trunk
nets without parasitics.

The electrical check found 58 ports with no buffer between the pin and
the logic, and two SRAM data inputs at 0.39 ns against a fast-corner slew
limit of 0.38 ns. Every port now gets a buffer at its pin after global
placement, and the electrical repair keeps 20% of every slew and
capacitance limit in hand and runs again after hold repair. An action SRAM
address pin that then read 0.70 ns against 0.60 ns at the slow corner
meets its limit in r06, where no SRAM pin is over its limit at either
corner.

In shift mode ``core_rst_n`` reached ``hreadyout`` through the bypassed
reset synchronizers and missed the 25% output budget by 3.93 ns. Shift
mode now holds both resets inactive by case analysis, as the tester does
while the chains shift.

The clock trunk left 4.6 mm on Metal3 and 2.5 mm on Metal2 in r04. Each
trunk net (every clock net whose loads are only buffers, inverters or
clock gates) now has Metal4 and Metal5 as its own layer range, and the
tree builder no longer gives the upper levels a wide-spacing rule, which
had needed both neighbouring Metal4 tracks free and sent four nets down
to Metal3 under dense signal wire. The rules report of r06 finds no trunk
wire off Metal4 and Metal5 beyond 1.5 um of a pin.

Repairs added tie cells and buffers on the channels' own nets that
belonged to no placement group, so legalization put them below the SRAM
band and every such wire crossed the channel mouth twice. They now join
their channel's group. Global route overflow against the reduced capacity
fell from 83 to 42 tracks, all on edges that still have free tracks. The
detailed router finishes with no violation, but zero overflow has not
been reached.

The testbench checked that ``scan_out`` is tied low, which holds for the
RTL only. That check made every gate-level run of sign-off run 2 fail and
has been removed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r06
   * - SRAM clock lead over the register mean, slow
     - 0.99 ns
     - 1.00 ns (west), 0.99 ns (east)
   * - register clock arrival spread, slow
     - 0.18 ns
     - 0.13 ns (1.89 to 2.02 ns)
   * - hold buffers
     - 3,813
     - 776 in repair, more at global route
   * - cells after repair
     - 97,795
     - 98,947
   * - utilization after repair
     - 0.5912
     - 0.5921
   * - global route overflow (reduced capacity)
     - 47 tracks
     - 42 tracks
   * - worst setup at global route, slow
     - +0.27 ns core_clk, +1.38 ns hclk
     - +0.06 ns core_clk, +1.11 ns hclk
   * - router violations
     - 0
     - 0
   * - rules report
     - not written yet
     - clock layers, reserved tracks and padding pass

Lines from sign-off run 2::

   PASS  slack        36 of 36 items passed
   PASS  corners      12 of 12 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   PASS  mutants      2 of 2 items passed
   PASS  placement    3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   FAIL  antenna      0 of 1 items passed
           fail nets: 2 nets break an antenna rule: ... A_ADDR[2] (ratio 235.20, at most 200.00), ... A_BIST_ADDR[3] (ratio 254.25, at most 200.00)
   OPEN  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: ... u_ig.u_resolve.u_action_ram.u_macro/A_ADDR[3] 0.6967 ns (at most 0.5952)

The CI rehearsal's layout (commit ``843ecbb``) passed the antenna check.
On r06 one of the two nets of run 2 still fails (``A_ADDR[3]`` of egress
lane 1, ratio 250.89 against 200), although the flow's own antenna check
after detailed routing finds none. It stands in the pending list. Gate
simulation, power and the electrical limits pass on r06.

.. image:: img/r06_placed.png
