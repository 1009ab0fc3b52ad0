Lutetium-VTU design plan
========================

Lutetium-VTU classifies VLAN tags on ingress and translates them on egress
for a 24-port GbE and 4-port 10GbE carrier Ethernet switch, in IHP SG13G2
at 125 MHz. An algorithmic classifier takes the place of a TCAM. A
three-level decision tree selects a bucket, four rule lanes hold one rule
each per bucket and are compared in parallel, and a small flop-based spill
TCAM holds the rules that would otherwise be copied across cuts. Each
direction has its own pipeline, which accepts one key in every cycle and
returns its action exactly 11 cycles later. That gives 125 M lookups/s per
direction against the switch's worst case of 95.2 Mpps.

What is seen at the ports and registers is specified in the Lutetium-VTU
interface. This plan gives the units, the pipeline, the command path, the
clocks and resets, and the floorplan.

Units
-----

The design is one level, ``vtu``, synthesized, placed and routed flat.

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Function
   * - ``vtu``
     - top
     - ports, reset synchronizers, command router, egress command stages
   * - ``vtu_ahb``
     - ``u_ahb``
     - AHB-Lite slave, address decode, ``STATUS``, response epoch (hclk)
   * - ``vtu_cdc_fifo``
     - ``u_cmd_fifo``, ``u_rsp_fifo``
     - asynchronous queues of four: commands into core_clk, read responses into hclk
   * - ``vtu_pipe``
     - ``u_ig``, ``u_eg``
     - one lookup pipeline
   * - ``vtu_keynorm``
     - 1 per pipe
     - TPID registers, tag classification, key assembly (S1, S2)
   * - ``vtu_cutwalk``
     - 1 per pipe
     - root and level-2 nodes in flops, level-3 SRAM, bucket index (S3 to S6)
   * - ``vtu_cutfield``
     - 6 per pipe
     - one field of up to 6 bits at a programmable bit offset
   * - ``vtu_bucket``
     - 1 per pipe
     - four lane SRAMs, profiles, byte selection, masked compares, pair winners (S6 to S8)
   * - ``vtu_spill``
     - 1 per pipe
     - ``SPILL_ENTRIES`` ternary entries and their priority select (S3, S4)
   * - ``vtu_resolve``
     - 1 per pipe
     - final priority, ``CTRL``, action SRAM, PCP remap, output registers (S9 to S11)
   * - ``vtu_tcmd``
     - 1 per pipe
     - staging buffer; places table commands into empty key slots
   * - ``vtu_sram512x64``
     - 6 per pipe
     - wrapper of ``RM_IHPSG13_1P_512x64_c2_bm_bist``
   * - ``vtu_clkgate``
     - many
     - wrapper of ``sg13g2_slgcp_1``
   * - ``vtu_sync``, ``vtu_rst_sync``
     - few
     - two-flop synchronizer, reset synchronizer

``SPILL_ENTRIES`` is a parameter of ``vtu`` and ``vtu_pipe``, accepted
from 4 to 20, and is set to 20, the top of its range. Throughput does not
depend on it.

The specification estimates about 110,000 cells. That estimate assumed a
hold multiplexer on every bit of the flop tables. The tables hold their
contents through one clock gate per row instead, and their read
multiplexers map into 4-input multiplexer and AOI cells, so the logic
between the registers is smaller (runs r01 to r03). The plan's estimate
is therefore corrected to the measured size: about 76,000 cells from
synthesis (75,935 at 20 entries, 24,101 flops), and about 105,000 placed
cells once scan, the clock tree, timing repair and the SRAM input diodes
are added (105,362 in run r18). Nothing is added to the design or taken
from it to meet the original figure.

Pipeline
--------

A key on the pins in cycle ``t`` gives its action on the pins in cycle
``t+11``. Stages are named by the register at their end. A table that
lookups read in stage ``Sk`` is read by the logic between the ``S(k-1)``
and ``Sk`` registers. An SRAM samples its address at the end of the stage
that computes it, and its read data go straight into capture flops at the
end of the next stage, with no logic between.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Tables read
     - Registered at the end
   * - S1
     - capture the parser fields
     -
     - raw fields
   * - S2
     - TPID match, tag format, key assembly
     - TPID
     - key, one copy each for the cut walker, the spill table and byte select
   * - S3
     - root cut, level-2 node read; spill compare
     - ROOT, L2, SPILL value, mask and valid
     - level-2 node; spill hit vector
   * - S4
     - level-2 cut and base add; spill priority select
     - SPILL priority and pointer
     - level-3 address (sampled by the SRAM); spill winner
   * - S5
     - level-3 SRAM read
     - L3
     - level-3 word in capture flops
   * - S6
     - node or leaf decode, third cut
     -
     - bucket address (sampled by the four lane SRAMs); profile number
   * - S7
     - lane SRAM reads; key byte select
     - LANE 0 to 3, PROFILE
     - four lane words in capture flops; rule key
   * - S8
     - masked compares, best of each lane pair
     -
     - two lane-pair winners
   * - S9
     - final priority with the spill winner
     - CTRL
     - action address (sampled by the action SRAM)
   * - S10
     - action SRAM read
     - ACTION
     - action word in capture flops
   * - S11
     - PCP remap, output fields
     - PCP
     - output registers

The key travels with its slot from S2 to S7, and the old PCP (outer TCI
bits 15:13) to S11. The spill winner travels from S4 to S9.

The slow-corner clock-to-output of the SRAM is 6.4 to 6.7 ns, so its read
data leave about 0.5 ns of an 8.0 ns cycle after uncertainty, derate and
setup. Hold into the SRAM is large (0.85 to 1.38 ns on ``A_ADDR`` at the
slow corner), so the SRAM clock pins are on their own branch of the tree,
planned 1.0 ns ahead of the registers.

Command path
------------

Staging and commands
~~~~~~~~~~~~~~~~~~~~

``vtu_ahb`` decodes every transfer against the address map. An access to
a core register is pushed into ``u_cmd_fifo`` as one 48-bit command:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - write data
   * - 44:32
     - word address, ``haddr[14:2]``
   * - 45
     - write
   * - 46
     - direction, ``haddr[15]``
   * - 47
     - epoch

The core side of the queue is read by the command router in ``vtu``,
which hands the command at its head to the pipeline of its direction. The
egress pipeline lies in the east half of the die, so its commands and
responses pass two register stages each way. A pipeline never receives a
command while it holds one. A read's 32-bit data return with the command's
epoch and are pushed into ``u_rsp_fifo`` as a 33-bit response.

``vtu_tcmd`` holds the command. A write of a staged word goes into the
staging buffer at once and completes. Any other command waits for a cycle
in which ``key_valid`` is low on the pins, and then enters S1 as a token
in that empty slot. The token moves down a shift register beside the
stages, and at the stage of its table it drives that table's write strobe
or read select, with the address and data that ``vtu_tcmd`` holds. Reads
of flop tables are taken at that stage. Reads of an SRAM table are taken
from its capture flops one stage later. ``vtu_tcmd`` then reports the
command done, with its read data, and takes the next one.

.. list-table::
   :header-rows: 1

   * - Table
     - Stage of the command
   * - TPID
     - S2
   * - ROOT, L2, SPILL
     - S3
   * - L3
     - S4 (address), data from the capture flops in S6
   * - LANE 0 to 3
     - S6 (address), data from the capture flops in S8
   * - PROFILE
     - S7
   * - CTRL
     - S9
   * - ACTION
     - S9 (address), data from the capture flops in S11
   * - PCP
     - S11

A slot carries either a key or a command, so an SRAM sees at most one
access in each cycle and the table's single port is enough.

When the core domain sees an AHB reset, the router empties the command
queue, the egress stages and every command that waits for a slot are
discarded, and the staging buffers are cleared. A token already in a
pipeline completes.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

``core_clk`` (8.0 ns) clocks the pipelines, the tables and the command side
of the queues. ``hclk`` (10.0 ns) clocks the AHB slave and the response side
of the queues. The clocks are asynchronous. Crossings use Gray-coded
pointers of three bits through two-flop synchronizers. The storage of each
queue is written in the source domain and read through a mux that only the
synchronized pointer selects. Each crossing is bounded by
``set_max_delay -ignore_clock_latency`` of 8.0 ns with
``set_false_path -hold``. No clock groups are used.

Clock gates (``vtu_clkgate``, test enable on ``scan_en``) stop the
table-write path (staging registers, queue storage, each flop table row by
its write strobe) and idle pipeline stages (stage registers by the slot's
valid bit, SRAM capture flops by the read enable of the cycle before).
Every gate is open while its domain's synchronous reset is asserted, so
that the reset reaches the registers behind it.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Made from
     - Clock
     - Used by
   * - ``core_arst_n``
     - ``core_rst_n`` through ``vtu_rst_sync``
     - core_clk
     - action output registers (asynchronous reset)
   * - ``core_srst_n``
     - ``core_arst_n`` through ``vtu_sync``
     - core_clk
     - every other core register (synchronous reset)
   * - ``ahb_rst_core``
     - ``hresetn`` through ``vtu_rst_sync`` and ``vtu_sync``
     - core_clk
     - command router, ``vtu_tcmd`` (discard and clear)
   * - ``hresetn``
     - pin
     - hclk
     - AHB address-phase capture and response logic (asynchronous reset)
   * - ``ahb_srst_n``
     - ``hresetn`` in one register
     - hclk
     - the rest of the AHB domain (synchronous reset)
   * - ``core_rst_ahb``
     - ``core_rst_n`` through ``vtu_rst_sync`` and ``vtu_sync``
     - hclk
     - AHB slave (ERROR responses), ``STATUS``, response queue flush
   * - ``both_rst_core_n``, ``both_rst_ahb_n``
     - ``core_rst_n | hresetn`` through ``vtu_rst_sync`` in each domain
     - both
     - queue pointers, their synchronizers, and the epoch (asynchronous reset)

The core domain is reset synchronously, apart from the output registers.
An asynchronous assertion could otherwise reach a register that feeds an
SRAM's write enable, address or data, or a queue pointer's increment,
before it reaches the register behind it, and a half-reset command could
then write a wrong word. The output registers keep their asynchronous
reset, so that the action outputs go low as soon as ``core_rst_n`` falls.

A reset of one domain alone never moves a queue pointer, since both
pointers are cleared only by the combined reset, which asserts in both
domains at once. A pointer changes otherwise only by one Gray step. After
a reset of either domain, the reader of each queue steps its pointer up to
the synchronized write pointer, one entry a cycle, and so discards what
was queued. It does so while its own domain or the writer's domain is in
reset, as it sees them. The AHB slave queues its first command no earlier
than eight ``hclk`` cycles after ``hresetn`` rises, by which time the core
side has stopped discarding.

Each domain learns of the other's reset through a reset synchronizer in
its own clock, which asserts at once, followed by a two-flop synchronizer.
Running logic uses only the second one's output, for assertion as well as
release.

The epoch bit of the AHB domain toggles at every release of ``hresetn`` and
is cleared by the combined reset. It goes with every command and returns
with its response. A response whose epoch differs from the current one is
dropped.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``scan_en`` = 0, ``scan_mode`` = 0
     - ``core_clk`` 8.0 ns, ``hclk`` 10.0 ns
   * - ``shift``
     - ``scan_en`` = 1, ``scan_mode`` = 1
     - both 40 ns (25 MHz), driven by the tester

Scan is full scan on 16 chains, each of one clock domain. The hclk domain
takes chain 15 and the 15 core chains are balanced. With ``scan_mode``
high the reset synchronizers are bypassed from the reset pins. No chain
ends on a synchronizer's first stage. The scan ports stand in the RTL with
``scan_out`` tied low, and the flow replaces flops after the floorplan and
stitches chains by location after the first global placement.

Stitched before the clock tree exists, consecutive flops of a chain mostly
hang on different leaf clock nets, and hold repair then put about 2,100
delay cells on the scan links (run r18). Once the tree is built, each
chain is therefore ordered again. It keeps its flops, its clock and its
ports, and the flops of one leaf net follow one another. The leaf groups
are walked in the same pattern as the first stitch, east along the lower
half of the chain's strip and back west along the upper half, and the
chain list is written again.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle of 1.6:1 with the long edge south, at 56%
utilization, counted as standard-cell and SRAM area over core area. The
standard-cell area is taken from the scan-replaced netlist, in which every
flop is counted as its scan twin, because scan replacement adds about
14.5 um2 to each of about 21,600 flops. The outline was computed this
way from the netlist of the frozen RTL and is now fixed in the floorplan
settings. The floorplan script still prints the size that the netlist
asks for, so that drift can be seen.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - SRAM area
     - 12 x 191.34 x 784.48 um = 1.80 mm2
   * - core area
     - (standard-cell area + SRAM area) / 0.56
   * - core width, height
     - sqrt(1.6 x core area), width / 1.6
   * - frozen core
     - 6,936 sites x 550 rows = 3329.28 x 2079.00 um (6.922 mm2), 56.05%
   * - frozen die
     - 3360.00 x 2109.24 um = 7,087,046 um2, with a 15.36 um (x) and 15.12 um (y) margin

SRAM band
~~~~~~~~~

The SRAMs block Metal1 to Metal4, and only Metal5 (horizontal) may carry
signals over them, so no vertical route can cross one. They stand in a
band along the north edge, rotated so that their pin edge is vertical, in
facing pairs around a logic channel that opens south into the main logic.
A rotated SRAM is 191.34 um wide and 784.48 um tall, so the band is
785 um tall. Each half of the die holds one pipeline, ingress in the west
half and egress mirrored in the east half. From the half's outer edge
inward the pairs are (lane 0, lane 1), (level 3, action) and (lane 2,
lane 3). A channel holds the SRAMs' capture flops, input drivers, tie cells
and hold delay cells, and for lane pairs the masked compares and the pair
winner. Logic that follows both lane pairs of a pipeline, such as the
winner over all four lanes, stays in the main band between their
channels: held in one channel, it drew the other pair's results through
that channel's mouth, where global routing overflowed. Every SRAM input
that no tie cell holds also has an antenna diode beside its pin in the
channel, because the SRAM abstract gives an input up to 14 um2 of its own
metal on 0.20 um2 of gate, so that about 130 um of route would break the
cumulative antenna ratio of 200. The nets into those inputs route on
Metal3 to Metal5, so the route meets pin and diode on Metal3 at the
earliest, where both are already joined. On Metal2 the router had joined
them to a long run by separate jogs, and the run met the gate alone.
Sign-off's antenna check, which reads the routed database with the SRAMs
as their abstracts, is the block's antenna check; no other check of the
antennas is run.

Main band
~~~~~~~~~

Below the SRAM band the main logic band holds the normalizer and spill
TCAM near the key pins, the cut walker under the tree channel, and the
resolver and output registers near the action pins. The AHB slave and the
queues sit at the west edge. The channels hold little logic, so the main
band carries almost all cells and is sized for its padded density, not for
the core average.

Pins
~~~~

Both key buses and both action buses are on the south edge, each in its
bit order from west to east. The ingress key and action buses are in the
west half and the egress ones in the east half. Within a direction the
order is ``key_valid``, ``key_port``, ``key_da``, ``key_sa``,
``key_outer``, ``key_inner``, ``key_etype``, then ``act_valid``,
``act_hit``, ``act_op``, ``act_tpid``, ``act_outer_tci``,
``act_inner_tci``, ``act_pcp``, ``act_ptr``, with bit 0 of each bus
westmost. That is 492 pins on the south edge. The AHB, clock, reset and
scan pins (128) are on the west edge.

Manufacturing rules
~~~~~~~~~~~~~~~~~~~

Three rules from product qualification are applied by the scripts under
``rules/`` from the installed kit, and only tighten it:

- Clock nets from the root through the last buffer level route on Metal4
  and Metal5 only.
- Cells with five or more signal pins, scan flops included, keep one empty
  site on each side at every placement and legalization.
- Every fourth Metal5 track across the block is a routing blockage to the
  block. A reserved track is clear when no block shape on Metal5 lies
  within 0.31 um of its centre (the chip's minimum-width wire plus
  minimum spacing).

A post-route rules report shows clock-trunk wire by layer, any block shape
on a reserved track, and the padding of every listed instance.

Power grid
----------

The grid has Metal1 rails along the rows, TopMetal1 straps across the
block, and Metal5 straps over the SRAMs only. TopMetal2 is left to the
chip. The grid is fed where the chip's TopMetal2 straps cross the block's
TopMetal1 straps. The chip's straps are taken as east-west, 2.2 um wide
and 75.6 um apart, alternating VDD and VSS, so that straps of one net are
151.2 um apart.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch
   * - Metal1
     - rails, one per row edge
     - 0.44 um
     - 3.78 um
   * - TopMetal1
     - vertical straps, VDD and VSS alternating
     - 2.2 um
     - 37.8 um (75.6 um per net)
   * - Metal5
     - straps over each SRAM on one pin line in four of each net
     - 0.62 um
     - 17 per net and SRAM

Every rail reaches each TopMetal1 strap of its net through a via stack.
With rails 3.78 um apart (nine Metal5 tracks) and every fourth Metal5
track reserved, the pattern of rails against reserved tracks repeats every
15.12 um, with rails at four offsets from the nearest reserved centre.

.. list-table::
   :header-rows: 1

   * - Rail offset from a reserved centre
     - Landing
   * - 0.00 um
     - Metal4 jog of 0.84 um to the middle of the free band
   * - 0.42 um
     - Metal4 jog of 0.42 um
   * - 0.84 um
     - straight above the rail
   * - 1.26 um
     - Metal4 jog of 0.42 um

A TopVia1 landing on Metal5 is 0.62 um wide, so a landing whose centre is
less than 0.62 um from a reserved centre breaks the clearance of 0.31 um.
Only the rail midway between two reserved tracks clears it, and the other
three reach the middle of the nearest free band through a short Metal4
jog.

The SRAMs' supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) run upright on
Metal4. Metal5 straps cross them in the middle of free bands and join the
TopMetal1 straps above. The grid takes 102 of the 1,868 Metal5 tracks over
an SRAM (5.5%), so with the reserved quarter 30.5% of Metal5 over an SRAM
is not available to the block's signals.

The size is not set by the drop. With a first estimate of 300 mW at
1.2 V, the grid stage's own static analysis gave a worst drop of 0.34% on
VDD and 0.37% on VSS, fed at the crossings with the chip's straps. The
strap width is that of the chip's TopVia2 landing, and the pitch matches
the chip's straps and keeps at least two straps of each net over every
SRAM. The Metal5 current limit of 1.24 mA for a 0.62 um strap needs four
straps of each net per SRAM, and seventeen give a margin of four. The
sign-off drop check at the workload's power decides against the limit of
3% per rail.

Metal5 straps over the rows were tried, 0.80 um wide along the bands
where rail stacks land, one of each net every 30.24 um. They took 7.9%
of Metal5's routing resources, lowered the worst drop from 1.388 to
1.351 mV, and cost 66 ps of setup slack at the slow corner in the
flow's own timing, so the grid keeps Metal5 over the SRAMs only
(``runs/m5_density.rst``).

Clock tree
----------

``core_clk`` enters on the west edge and runs as a trunk of placed
buffers on Metal4 and Metal5: a root at the pin, a feed buffer, a split
at the middle of the core and one tap at the centre of each half. The
tree builder takes over below each tap, gated branches included, with a
bounded skew of 0.2 ns and at most eight sinks on a leaf net, because the
kit's Liberty limits every fanout to eight, clock nets included. The
``hclk`` tree is built from its own pin and stays local to the AHB slave.

Clock buffers whose loads all stand in one channel join that channel's
group, set among their loads, except a buffer that a clock gate drives,
which stays beside the gate at the channel's mouth. Left out of the
group, the legalizer set the leaf buffers below the SRAM band, and their
leaf wires of up to 700 um broke the clock-pin slew limit of 150 ps at
the typical corner.

The SRAM clock pins are taken off the register tree before it is built.
Each half's six SRAMs then hang on one buffer off the split, with one delay
buffer each, sized in a loop until their clock leads the register mean by
1.0 ns at the slow corner. That lead covers most of the SRAM's hold time
on its address and data pins (up to 1.38 ns at the slow corner), and hold
repair adds the rest. It also gives the read path 1.0 ns more, and takes
it from the paths into the SRAM pins.

Every clock net whose loads are only buffers, inverters or clock gates is
a trunk net and routes on Metal4 and Metal5 only. The leaf nets, which end
on register and SRAM clock pins, route on any signal layer.

The tree is built on wire estimates taken from the extraction rules. It
still balances the branches behind the clock gates coarsely, and the
leaf nets into the SRAM channels route later than it foresees, so the
routed registers spread by 0.25 to 0.28 ns at the slow corner. A trim on
the routed layout closes that: at the slow corner on extracted wires,
every leaf net whose first register arrives more than 0.18 ns before the
latest register gets a buffer ahead of its registers, where that buffer
keeps it no later than the latest register. The changed nets are then
routed again, the new trunk nets on Metal4 and Metal5.

Timing repair
-------------

Timing is repaired at two stages, both at the slow and the fast corner.
Each setup repair sizes every cell for slack and area together, and gives
slack away to area only down to its setup margin, so the margin is what a
path keeps when the repair ends.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wire estimate
     - Setup margin
     - Hold margin
   * - after the clock tree and the scan order
     - placement, every signal wire at Metal3's resistance and capacitance
     - 0.5 ns
     - 0.1 ns
   * - global route
     - each wire on its own layers
     - 0.4 ns
     - 0.1 ns

Setup reads up to 0.6 ns worse on the global routes than on the
placement, so the first repair keeps 0.5 ns. On the global routes the
read-back multiplexer of the table commands reads about 0.7 ns slower
than extraction. With a margin of 0.1 ns there, the repair sized that
path down, and its sign-off slack fell from +0.79 to +0.49 ns (runs r17
and r18). With 0.4 ns the worst sign-off slack at the slow corner is
+0.81 ns (run r19). The flow times with the kit's Liberty files, which read
the worst path of r18 0.13 ns slower than the copies that sign-off reads,
so the flow's figures are the more pessimistic. Detailed routing and the
clock trim on the routed layout repair nothing.

Hold into the SRAMs is large, so hold is repaired to 0.1 ns at both
corners. The hold cells are budgeted by where they sit.

.. list-table::
   :header-rows: 1

   * - Hold cells
     - Budget
     - Derivation
   * - on the way into SRAM inputs
     - 800
     - about one per data pin of the 12 SRAMs (768), placed in the channels
   * - on scan links
     - 800
     - about 6,300 links join two leaf clock nets after the scan order,
       and about one in nine such links needed a cell in run r18
   * - on functional paths
     - 400
     - 266 in run r18, mostly short paths between registers on different
       leaf nets, with half as many again in hand

Fill
----

The kit's density rules ask for at least 35% of Activ and of Metal1 to
Metal5 over the die, 25% of Metal2 to Metal5 in every 800 x 800 um window,
and 25% of TopMetal1. The placed and routed block reaches only part of
that (Activ 33.2%, Metal1 28.4%, Metal2 17.1%, Metal3 20.3%, Metal4
20.1%, Metal5 5.8%, TopMetal1 5.8% on run r19), so fill is added.

Fill is drawn in the GDS alone, on the kit's filler datatype of each
layer but Metal5 (below), in the top cell, after the cells and SRAMs are merged
(``flow/fill.py``). The database holds none, so extraction and every
timing figure leave it out. Metal fill keeps 0.45 um from every wire,
pin and via landing of its layer, just over the rule's 0.42 um, and
fillers keep 0.45 um between them. Squares are placed first. On Metal1
to Metal4 the rest of the free space, mostly narrow channels between
wires, is then filled as it lies: it is cut across the routing direction
every 5.45 um (and along it where still wider than 5.0 um), and any piece
under the filler's 1.0 um width or 0.45 um spacing is dropped. Squares
alone left one densely routed window under 25% on Metal2 to Metal4
(``runs/r19_fill.rst``).

.. list-table::
   :header-rows: 1

   * - Layer
     - Fillers
     - Keeps clear of
   * - Activ
     - 4.0 um squares, then 1.5 um squares, 0.6 um apart
     - every cell outline by 1.1 um, NWell by 1.0 um
   * - Metal1 to Metal4
     - 3.0 um squares, then pieces of the free space of 1.0 to 5.0 um
     - drawn shapes by 0.45 um, the SRAMs' outlines by 0.45 um
   * - TopMetal1
     - 8.0 um squares, 3.0 um apart
     - the supply straps by 3.0 um
   * - Metal5
     - lines 0.80 um wide along the middle of each band between reserved
       tracks, on the drawing datatype
     - Metal5, Via4 and TopVia1 of the block by 0.24 um, Metal5 over
       10 um wide by 0.60 um, the chip's wires by 0.34 um
   * - TopMetal2
     - none
     -

Activ fill may not stand over a cell, so it goes only where no cell
stands: the margin between core and die edge and the SRAM halos. That
adds 2.8 points to the 33.2% that the cells and SRAMs bring, because the
rows are full of cells and their plain fill cells carry no Activ.
Every filler stays 2.0 um inside the die edge (3.0 um on TopMetal1), so
the chip's own shapes outside the block keep their spacing.

Metal5 cannot take the kit's filler. Between two reserved tracks there
are 1.68 um, and a filler of the minimum 1.0 um width with 0.42 um to the
chip's 0.20 um wire on each side needs 2.04 um. Metal5 is therefore
filled on its drawing datatype, which follows the drawing rules: 0.20 um
width, 0.21 um spacing, 0.24 um where one of two shapes is wider than
0.39 um and they run side by side for more than 1.0 um (M5.e), 0.60 um
where one is wider than 10 um (M5.f), and 0.144 um2 of area (M5.d). The
fill is one floating line along the middle of each band, 0.84 um from
both reserved centres. It connects to nothing.

The line's width w is bounded on both sides. A line wider than 0.39 um
must keep 0.24 um from the chip's wire, so 0.84 - w/2 - 0.10 >= 0.24 and
w is at most 1.00 um. The chip's wires on the reserved tracks add 11.9%
to Metal5 (0.20 of every 1.68 um), and the sum must stay under the kit's
maximum of 60% over the die (M5.k) and 75% in any window (M5Fil.k), so
a line of 1.00 um (59.5% of a free band) is too wide. The line is cut
back 0.24 um from every shape of the block's own Metal5, which costs
about a quarter of it, and what is left must still reach 35% over the
block. A width of 0.80 um gives 47.6% of a free band, and on run r19
40.5% over the block, 31.5% in the emptiest 800 x 800 um window and
46.1% in the fullest; with the chip's wires added, 52.4% and at most
58.0% (``runs/m5_density.rst``). The line then keeps 0.34 um from the
chip's wire and starts 0.13 um outside the reserved clearance. Pieces
narrower than 0.20 um or under 0.144 um2 are dropped, and the fill stage
stops if a line or any of the block's Metal5 reaches into a reserved
track's clearance.

TopMetal2 is left to the chip (TM2.c).

The abstract closes TopMetal1 between the supply straps, since the fill
stands there.
