Lutetium-VTU integration notes
==============================

Lutetium-VTU (``vtu``) is delivered to the chip as a hard block in IHP
SG13G2: one flat level with 12 SRAMs of 512x64, two lookup pipelines on
``core_clk`` (125 MHz) and an AHB-Lite slave on ``hclk`` (100 MHz). Its
ports, register map and reset behaviour are specified in the Lutetium-VTU
interface, and its units, floorplan and power grid in the Lutetium-VTU
design plan. These notes give what the chip needs in order to place,
feed, clock, reset and test the block.

Every figure below is one of layout run r19, which sign-off run 10
built from a clean clone of ``5325498`` and signed off (SIGNOFF PASS, see
``README.rst``), unless it names another run.

Views
-----

``make views`` writes the hand-off views of the final layout into
``build/views``, and the abstract, the timing views and the constraints
are committed under ``views/``. Sign-off's ``rebuilt`` check compares the
committed copies with those just built. How each view is made, and what
its checks cover, is given in the Hand-off views of vtu
(``views/README.rst``).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Committed under ``views/``
     - Corners or modes
   * - layout
     - ``vtu.gds``
     - no
     -
   * - abstract
     - ``vtu.lef``
     - yes
     -
   * - timing model
     - ``vtu_slow_1p08V_125C.lib``, ``vtu_typ_1p20V_25C.lib``, ``vtu_fast_1p32V_m40C.lib``
     - yes
     - slow, typical and fast, mode ``func``
   * - constraints
     - ``vtu_func.sdc``, ``vtu_shift.sdc``, ``vtu_capture.sdc``
     - yes
     - ``func``, ``shift`` and ``capture``
   * - logical netlist, without fill and antenna cells
     - ``vtu.v``
     - no
     -
   * - physical netlist, with fill, antenna diodes and supply connections
     - ``vtu_physical.v``
     - no
     -
   * - parasitics
     - ``vtu_slow_1p08V_125C.spef``, ``vtu_typ_1p20V_25C.spef``, ``vtu_fast_1p32V_m40C.spef``
     - no
     - slow, typical and fast

The corners are those of sign-off: slow at 1.08 V and 125 C, typical at
1.20 V and 25 C, fast at 1.32 V and -40 C. The abstract's Metal5
obstruction leaves every reserved track open (see Reserved Metal5
tracks). The reset pins' bounds are in the SDC views only, because a
Liberty arc cannot carry them.

Outline and orientation
-----------------------

The block is a rectangle with its origin at the south-west corner of the
die, and it is placed unrotated, so that its pins face south and west.
The outline was fixed at RTL freeze (``README.rst``, RTL freeze).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - die
     - (0, 0) to (3360.00, 2109.24) um
   * - core
     - (15.36, 15.12) to (3344.64, 2094.12) um, 6,936 sites x 550 rows
   * - SRAM band
     - y = 1307.88 to 2092.36 um, across the core
   * - standard-cell rows
     - 3.78 um high, the first at y = 15.12 um
   * - layers used by the block
     - Metal1 to Metal5 for signals and the grid below TopMetal1, TopMetal1 for the supply straps

The 12 SRAMs stand in the band along the north edge, rotated so that
their pin edge is vertical, in facing pairs around six logic channels
that open south into the main logic band (Lutetium-VTU design plan, SRAM
band). The ingress pipeline lies in the west half and the egress pipeline,
mirrored, in the east half.

.. list-table::
   :header-rows: 1

   * - SRAM
     - x (um)
   * - ``u_ig.u_bucket.u_lane_ram0``
     - 15.36 to 206.70
   * - ``u_ig.u_bucket.u_lane_ram1``
     - 341.28 to 532.62
   * - ``u_ig.u_cutwalk.u_l3_ram``
     - 577.92 to 769.26
   * - ``u_ig.u_resolve.u_action_ram``
     - 903.84 to 1095.18
   * - ``u_ig.u_bucket.u_lane_ram2``
     - 1140.48 to 1331.82
   * - ``u_ig.u_bucket.u_lane_ram3``
     - 1466.40 to 1657.74
   * - ``u_eg.u_bucket.u_lane_ram3``
     - 1702.08 to 1893.42
   * - ``u_eg.u_bucket.u_lane_ram2``
     - 2028.00 to 2219.34
   * - ``u_eg.u_resolve.u_action_ram``
     - 2264.64 to 2455.98
   * - ``u_eg.u_cutwalk.u_l3_ram``
     - 2590.56 to 2781.90
   * - ``u_eg.u_bucket.u_lane_ram1``
     - 2827.20 to 3018.54
   * - ``u_eg.u_bucket.u_lane_ram0``
     - 3153.12 to 3344.46

Every SRAM instance ends in ``.u_macro`` and spans the band's height.

Pins
----

The key and action buses of both pipelines are on the south edge, and the
AHB, clock, reset and scan pins on the west edge. Each bus is in its bit
order with bit 0 westmost (south edge) or southmost (west edge), which is
the order of the neighbour's bits. The supply pins are the block's
TopMetal1 straps.

The tables below are generated from the final DEF of run r18 by
``make pin-table`` (``scripts/pin_table.py``). ``make pin-table-check``
compares them with a table made from the current layout, and runs in
``make ci``; the pins of r19 are the same.

.. include:: pin_table.rst

Power feed
----------

The block's grid has Metal1 rails along the rows, TopMetal1 straps across
the block and Metal5 straps over the SRAMs (Lutetium-VTU design plan,
Power grid). TopMetal2 is left to the chip. The grid is fed where the
chip's TopMetal2 straps cross the block's TopMetal1 straps, and the IR
result below holds only for that feed.

.. list-table::
   :header-rows: 1

   * - Straps
     - Direction
     - Width
     - Pitch
     - Position in block coordinates
   * - chip, TopMetal2
     - east-west
     - 2.2 um
     - 75.6 um, VDD and VSS alternating
     - VDD at y = 37.8 + 151.2k um, VSS at y = 113.4 + 151.2k um
   * - block, TopMetal1
     - north-south
     - 2.2 um
     - 37.8 um, VDD and VSS alternating
     - VDD at x = 34.26 + 75.6k um, VSS at x = 72.06 + 75.6k um

The block must therefore be placed with its origin on the chip's strap
grid, so that a chip VDD strap runs 37.8 um above the block's south edge.
That gives 616 crossings on each net (44 straps of the block under 14
straps of the chip), which are the feed points of the sign-off drop
analysis (``signoff/power_sources.toml``, made by the power grid stage).

The sign-off limit is a static drop of 3% of the supply on each rail,
36 mV at 1.20 V. The block takes at most 1.39 mV of it, which leaves
34.6 mV (2.88%) on each rail for the chip's grid above the crossings.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst static drop in the block
     - Where
   * - VDD
     - 1.05 mV (0.087%)
     - cell at (821.25, 41.25) um
   * - VSS
     - 1.39 mV (0.116%)
     - buffer at (3024.66, 1308.18) um

These figures are from sign-off run 10 (check ``ir``, typical corner, at
the workload power of 81.5 mW), with ideal supplies at the 616 feed points
of each net. On r18 (sign-off runs 7 to 9) the worst was 1.12 mV.

Reserved Metal5 tracks
----------------------

Every fourth Metal5 track across the block is left free for the chip's
routes between the MAC ring and the buffer manager. Metal5 is horizontal,
so these routes run east-west over the whole block, the SRAM band
included.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - layer
     - Metal5, horizontal
   * - first track centre
     - y = 1.26 um in block coordinates
   * - pitch
     - 1.68 um (every fourth track of 0.42 um)
   * - tracks
     - 1,255, from x = 0 to 3360.00 um
   * - clearance
     - no block shape on Metal5 within 0.31 um of a track centre
   * - chip wire
     - 0.20 um wide (minimum width), centred on the track

The clearance is the chip's minimum-width wire plus the minimum spacing,
so a chip wire wider than 0.20 um on a reserved track breaks spacing to
the block. The block's Metal5 fill keeps 0.44 um from each track centre
(Fill and density). The rules report of sign-off run 10 finds no block shape within
0.31 um of any of the 1,255 track centres.

Clocks
------

Insertion delay
~~~~~~~~~~~~~~~

The chip's clock tree must balance its own registers that talk to the
block against the mean arrival at the block's registers, measured from
the block's clock pin. The figures come from ``make clock-report`` in
sign-off run 10 (commit ``5325498``, r19, extracted wires at each corner).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
     - Spread (ns)
   * - ``core_clk``
     - slow
     - 23,747
     - 2.075
     - 2.144
     - 2.255
     - 0.180
   * - ``core_clk``
     - typical
     - 23,747
     - 1.392
     - 1.443
     - 1.524
     - 0.132
   * - ``core_clk``
     - fast
     - 23,747
     - 0.991
     - 1.038
     - 1.105
     - 0.113
   * - ``hclk``
     - slow
     - 354
     - 0.654
     - 0.726
     - 0.764
     - 0.110
   * - ``hclk``
     - typical
     - 354
     - 0.427
     - 0.470
     - 0.499
     - 0.073
   * - ``hclk``
     - fast
     - 354
     - 0.287
     - 0.318
     - 0.342
     - 0.056

The SRAM clock pins hang on a branch of their own and lead the register
mean on purpose, to cover the SRAMs' hold time on their address and data
inputs (Lutetium-VTU design plan, Clock tree). The chip sees this lead
only inside the block.

.. list-table::
   :header-rows: 1

   * - Corner
     - SRAM lead on the register mean (ns), 12 SRAMs
   * - slow
     - 1.021 to 1.038
   * - typical
     - 0.656 to 0.671
   * - fast
     - 0.440 to 0.455

Port budgets
~~~~~~~~~~~~

The budgets are external delays at the pins. They count from the mean
clock arrival at the block's registers, so an input budget is the time
from the chip's launching edge, balanced against that mean, to the pin.
Every input is driven by a ``sg13g2_buf_4`` and every output drives
20 fF in the block's timing.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input, max / min (ns)
     - Output, max / min (ns)
   * - ``ig_key_*``, ``eg_key_*``
     - ``core_clk``
     - 3.2 / 0.0
     -
   * - ``ig_act_*``, ``eg_act_*``
     - ``core_clk``
     -
     - 3.6 / 0.0
   * - AHB inputs, ``hresetn``
     - ``hclk``
     - 5.0 / 0.0
     -
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - ``hclk``
     -
     - 5.0 / 0.0
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``core_clk``
     - 25% of the period / 0.0
     - 25% of the period / 0.0
   * - ``scan_en``, ``scan_mode``
     - ``core_clk``
     - 25% of the period / 0.0; held constant in ``func`` and ``shift``, ``scan_mode`` also in ``capture``
     -
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``hclk``
     - 25% of the period / 0.0
     - 25% of the period / 0.0
   * - every port in modes ``shift`` and ``capture``
     - both, 40 ns
     - 10.0 / 0.0
     - 10.0 / 0.0
   * - ``core_rst_n``, ``hresetn`` in mode ``capture``
     - ``core_clk``, 40 ns
     - 10.0 / 0.0, to the registers of both domains
     -
   * - ``core_rst_n``
     - none
     - asynchronous in ``func``, bounded inside the block to 8.0 ns
     -

Sign-off run 16 (release 1.1) meets every budget at every corner and in
every mode, with a worst setup slack of +0.809 ns (slow, ``core_clk``,
``func``), a worst hold slack of +0.088 ns (fast) and a worst removal
slack of +0.062 ns (fast, ``core_rst_n`` in ``capture``). The worst slow-corner setup slack from the key inputs
is +1.974 ns, to the action outputs +3.025 ns and at the AHB ports
+1.353 ns (``make slack-groups`` in the same run).

Asynchronous clocks
~~~~~~~~~~~~~~~~~~~

``core_clk`` and ``hclk`` are asynchronous, and the chip may take them from
unrelated sources. Both must run during a reset of either domain. Two
queues of four entries carry the crossings: table commands from ``hclk``
into ``core_clk`` and read responses back. Each queue's pointers are
Gray-coded in three bits and cross through two-flop synchronizers, and
its entries are read through a multiplexer that only the synchronized
pointer selects. Each crossing is bounded by ``set_max_delay
-ignore_clock_latency`` of 8.0 ns with hold cut, and no clock groups are
set (Lutetium-VTU design plan, Clocks). The chip must keep these
exceptions, which the SDC views carry, and time nothing else between the
two clocks.

Resets
------

Both resets are active low and each must stay low for at least 32 cycles
of its own clock. ``core_rst_n`` is asynchronous and is synchronized in
the block, and may fall again at any time after it rises. ``hresetn`` may fall at any time and must rise on an ``hclk``
edge, from a register of the chip's ``hclk`` domain, within the input
budget of 5.0 ns. The two resets must not move in opposite directions
within 2 ns of each other.

At power-up both resets must be low together, because only their overlap
clears the queue pointers. They may then be released in either order.
After that, each domain may be reset alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Core domain
     - AHB domain
   * - ``core_rst_n`` alone
     - Action outputs go low at once. Keys are ignored. The flop tables and
       staging buffers are cleared, and the SRAM tables keep their
       contents. Queued commands are discarded.
     - From the third ``hclk`` edge after the fall to the fourth after the
       rise, accesses to core registers end with ERROR and ``STATUS`` bit 0
       reads 1; an access at the first or second edge after the fall ends
       with OKAY or ERROR (Lutetium-VTU interface, Clocks and resets).
   * - ``hresetn`` alone
     - Lookups go on. Queued commands and those waiting for a slot are
       discarded, a command already in a pipeline completes, and the
       staging buffers are cleared. Tables keep their contents.
     - The slave is reset and a transfer in progress is abandoned.
   * - both
     - as above
     - as above, and both queues are emptied

After ``core_rst_n`` rises between ``core_clk`` edges ``E0`` and ``E1``,
the first key accepted is the one sampled at edge ``E5``, and the AHB
domain accepts core register accesses from the fifth ``hclk`` edge. After
``hresetn`` rises at edge ``H1``, an address phase is taken at ``H1``, and
a core register access with its address phase at ``H1`` to ``H8`` waits
until edge ``H9``, where a write completes and a read is queued
(Lutetium-VTU interface, Clocks and resets).

Scan
----

The block has 16 scan chains, each of one clock domain, stitched by
location after the first placement. Chain ``i`` runs from ``scan_in[i]``
to ``scan_out[i]`` and shifts on the rising edge of its clock. The
lengths are those of run r19 (``scan_chains.txt`` of the layout flow),
after the chains were ordered again by leaf clock net.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - 0 and 1
     - ``core_clk``
     - 1,584
   * - 2 to 14
     - ``core_clk``
     - 1,583
   * - 15
     - ``hclk``
     - 354

The tester drives both clocks at 40 ns (25 MHz) in scan.

.. list-table::
   :header-rows: 1

   * - Step
     - ``scan_mode``
     - ``scan_en``
     - Resets
   * - functional operation
     - 0
     - 0
     - as in Resets
   * - shift, 1,584 cycles for a full load
     - 1
     - 1
     - both held high
   * - capture
     - 1
     - 0
     - both held high or driven as test inputs

``scan_mode`` is raised before the first shift and stays high for the
whole test. While it is high the reset synchronizers pass the reset pins
straight through, so both resets must be held high while the chains
shift. While ``scan_en`` is high every clock gate is open. A full load
takes 1,584 shift cycles (63.4 us at 25 MHz), and the 354 bits of chain
15 go in with the last 354 of them.

Capture follows each load. The tester lowers ``scan_en`` within 10 ns
after the last shift edge, gives one capture pulse one period (40 ns)
after that edge, on ``core_clk`` alone or on ``hclk`` alone with the
other clock held low, and raises ``scan_en`` again within 10 ns after the
capture edge. The next load, which unloads the captured values, starts
one period after the capture edge. Both reset pins may be driven in a
capture cycle too, as test inputs with the same 10 ns budget, because
``scan_mode`` takes them straight to the registers.

Sign-off times three modes: ``func``, ``shift``, in which ``scan_en`` and
the reset pins are held high, and ``capture``, in which only
``scan_mode`` is held. In ``capture`` the shift paths, the functional
paths through the clock gates as their enables set them, ``scan_en`` to
every scan select and clock-gate test enable, and the reset pins to every
register they reach (recovery and removal) are all timed against the
40 ns cycle, counting from the mean ``core_clk`` arrival. ``scan_en``
and the reset pins count from ``core_clk`` in both domains, since the
``core_clk`` registers take their clock later than those of ``hclk``
(the queue crossings keep the scheme of ``func``). At the slow corner
``scan_en`` reaches the last clock-gate test enable 3.1 ns after the pin
and the last scan select 3.3 ns after it, so with its 10 ns budget it
leaves 24.9 ns of setup slack at 25 MHz (``report_checks`` through ``scan_en``,
run by hand with the capture SDC of ``61f7b0e`` on sign-off's
slow-corner parasitics of r19, outside the flow). The
tightest check of the mode is the removal of ``core_rst_n`` at the reset
synchronizer of ``core_clk``, +0.062 ns at the fast corner.
``scan_mode`` changes only with the clocks stopped, since no mode times
its transition.

``make scan-shift`` shifted a stream through all 16 chains of the final
netlist in sign-off run 10.
``make scan-capture`` loads every chain of the r19 netlist, gives one
``core_clk`` or ``hclk`` edge with ``scan_en`` low and the resets high,
and compares every scan flop with the RTL, in 137 patterns. It is not a
set of tester patterns and takes no cell delays into account.

Power
-----

Power is measured by sign-off's ``power`` check on the r19 layout: the
final netlist is simulated on a testbench run at 8.0 ns, with the typical
corner's Liberty and extracted parasitics, and glitches are left out.

.. list-table::
   :header-rows: 1

   * - Operation
     - Testbench run, window
     - Power
     - Run
   * - workload
     - ``test=workload,seed=1``, the whole run (111.5 us)
     - 81.49 mW
     - sign-off run 10 (``make signoff SIGNOFF_ARGS=--record`` at ``5325498``)
   * - both pipelines idle, key buses held still
     - ``+test=idle_still +seed=11``, 1,500 cycles from 70,994.1 ns
     - 6.34 mW
     - ``signoff run signoff/vtu_idle_still.toml --only power --out
       build/signoff/power_idle_still`` on r19 at ``79adaf0``, 693 s
   * - both pipelines idle, traffic on invalid keys
     - ``test=idle,seed=11``, the same window
     - 7.83 mW
     - ``signoff run signoff/vtu_idle.toml --only power --out
       build/signoff/power_idle`` on r19 at ``79adaf0``, 701 s (7.83 mW
       also at ``a75e5a9``)

The workload run writes the tables while keys arrive in about 70% of the
cycles, and then sends a key to each pipeline in every cycle for 4,000
cycles. Its figure is an average over the whole run and is the one that
the drop analysis uses. On r18, sign-off runs 7 to 9 gave 82.6 mW and the
idle run 8.09 mW.

Both idle runs write the tables, enable lookups and then hold
``key_valid`` low on both pipelines for 1,500 cycles with the bus quiet.
Every action output is checked to be zero in each idle cycle, and 200
keys a pipeline are checked against the model afterwards. The two runs
draw the same random numbers and differ only in the 362 key data inputs
while ``key_valid`` is low. In ``idle_still`` each data bit keeps its
last value, as the parser leaves the key buses, and this is the block's
idle power. In ``idle`` the testbench drives a random frame in every such
cycle (the key buses changed in all 1,500 cycles of the window), which
stands for a source that keeps traffic on invalid keys.

With both pipelines idle and the key buses still the block takes 6.34 mW,
under a tenth of the workload power. The stage registers and SRAM capture
flops stand behind clock gates that close when no key is in the slot, and
the SRAMs are not read, so the clock tree runs only up to the gates and
the registers behind them hold. What remains is the clock tree up to the
gates and the registers that are never gated (the action output
registers, the valid and command token shift registers beside the stages,
the AHB slave).

.. list-table::
   :header-rows: 1

   * - Group (sign-off's figures)
     - Workload (mW)
     - Idle, keys still (mW)
     - Idle, invalid key traffic (mW)
   * - clock (the clock tree and its gates)
     - 11.57
     - 4.58
     - 4.58
   * - sequential
     - 28.56
     - 1.65
     - 2.57
   * - combinational
     - 11.83
     - 0.10
     - 0.67
   * - macro (the 12 SRAMs)
     - 29.54
     - 0.005
     - 0.005
   * - internal (in the above)
     - not recorded
     - 4.23
     - 5.63
   * - switching (in the above)
     - not recorded
     - 2.07
     - 2.17
   * - leakage (in the above)
     - 0.035
     - 0.035
     - 0.035
   * - total
     - 81.49
     - 6.34
     - 7.83

The key inputs account for the whole difference of 1.49 mW between the
two idle runs. Read per instance (``power/instances.tsv`` of both runs),
the 420 input buffers take 0.62 mW with traffic on invalid keys and
0.05 mW with the buses still. The key normalization stage of each
pipeline (``u_ig.u_keynorm``, ``u_eg.u_keynorm``), which holds the S1
registers, takes 0.48 mW against 0.015 mW, because the S1 clocks are
gated but their data pins follow the key inputs. Each pipeline takes
1.26 mW in ``idle`` and 0.80 mW in ``idle_still``. In the workload on
r18 the ingress and egress pipelines took 30.76 and 27.25 mW
(``power/instances.tsv`` of the runs at ``673b7fd`` and ``8ebd71c``).

Fill and density
----------------

The block's GDS carries its own fill on Activ, Metal1 to Metal5 and
TopMetal1, in the top cell (design plan, Fill). It is drawn on the kit's
filler datatypes, except on Metal5, where floating lines on the drawing
datatype stand between the reserved tracks. The database, the DEF and
the extracted parasitics hold none of it, so the timing views leave its
coupling out. Timed with every filler as a grounded wire (``make
fill-timing`` on r19 with the Metal5 lines, ``runs/fill_timing_r19.rst``),
the worst setup slack of mode ``func`` at the slow corner is +0.351 ns
against +0.809 ns without fill, and the worst hold slack at the fast
corner +0.081 ns against +0.088 ns. The chip's own timing of the block
should take a margin of about 0.5 ns on setup, or time the block with
the fill in its parasitics. Every filler
stays 2.0 um inside the die edge. TopMetal1 fill needs 3.0 um to any
TopMetal1, so the chip keeps its own TopMetal1 at least 1.0 um outside
the block's edge. The abstract closes TopMetal1 between the supply
straps for the same reason.

.. list-table:: Global density of layout r19 with its fill (the fill stage's log, ``cf918a2``)
   :header-rows: 1

   * - Layer
     - Rule and minimum
     - Drawn
     - With fill
   * - Activ
     - AFil.g, 35%
     - 33.2%
     - 36.0%
   * - Metal1
     - M1.j, 35%
     - 28.4%
     - 48.0%
   * - Metal2
     - M2.j, 35%
     - 17.1%
     - 42.1%
   * - Metal3
     - M3.j, 35%
     - 20.3%
     - 39.6%
   * - Metal4
     - M4.j, 35%
     - 20.1%
     - 45.1%
   * - Metal5
     - M5.j, 35%
     - 5.8%
     - 40.5% (``b33494b``)
   * - TopMetal1
     - TM1.c, 25%
     - 5.8%
     - 36.6%
   * - TopMetal2
     - TM2.c, 25%
     - none
     - none, the chip's layer

Metal5 is filled with one line, 0.80 um wide, along the middle of each
band between two reserved tracks. The lines are floating metal on
Metal5's drawing datatype, so they keep the drawing rules to the chip's
wires: they stand 0.44 um from each reserved centre, 0.34 um from the
edge of a 0.20 um chip wire, against the 0.24 um that the kit asks for
beside a shape wider than 0.39 um (M5.e). A chip wire wider than 0.20 um
or off the track's centre breaks spacing to the block's own wires first
(Reserved Metal5 tracks). Over the block, Metal5 then reaches 40.5% (35%
needed), and each 800 x 800 um window 31.5% to 46.1% (25% needed). With
the chip's wires on all 1,255 reserved tracks, the block's area holds
52.4% of Metal5 and at most 58.0% in a window. The block therefore keeps
the chip under the kit's maxima of 60% over the die (M5.k) and 75% in a
window (M5Fil.k), as long as the chip's own Metal5 beside the block stays
under them too. TopMetal2
density (TM2.c) is met by the chip over the whole die.

The Metal5 figures come from the kit's density deck, run on a copy of
the GDS that holds its Metal5 alone, and from the fill stage's own count
(``runs/m5_density.rst``). The kit's whole deck (main, extra and density
rules) on this GDS gave one marker only, TM2.c.
Sign-off's density deck on the GDS without Metal5 fill (the whole deck's
runs on ``c92788c``, ``runs/r19_fill.rst``) met every density rule of
Activ, GatPoly, Metal1 to Metal4, TopMetal1 and the slits, in every
800 x 800 um window as well as over the block, and the new fill leaves
those layers unchanged.

Open items
----------

- The SRAMs are the kit's black boxes in DRC and LVS.
- About 570 hold cells remain on scan links, where a chain passes from
  one leaf clock net to the next.
- The transition of ``scan_mode`` is not timed in any mode, so it must
  change with the clocks stopped. At-speed (transition) capture is not
  timed or tested.
- The fill is drawn in the GDS only: the timing views and the SPEF leave
  out its coupling, which costs about 0.46 ns of setup slack at the slow
  corner in mode ``func`` and fails no path (Fill and density).
- TopMetal2 density (TM2.c) is the chip's to meet over the whole die.
