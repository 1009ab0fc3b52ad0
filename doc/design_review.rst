Lutetium-VTU design review
==========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again by a second reading of the plan and
the requirements. Each finding below gives a failing case that was worked
through, and the plan was changed as stated. Findings N1 and N2 came up
while the interface specification was written. The last column names the
test or run that covers each one. Bench runs are those of the top-level
testbench, named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``hresetn`` alone falls while the command queue holds entries. The
       AHB write pointer drops to zero at once, the core sees a false count
       and replays an old command. The mirror case with ``core_rst_n`` ends
       a waiting read with OKAY and stale data.
     - high
     - Neither reset alone moves a pointer that the other domain samples.
       After a reset of either domain the reader steps up to the
       synchronized write pointer and discards what was queued. Each domain
       hears of the other's reset through a reset synchronizer that asserts
       at once.
     - bench run ``resets``: each reset alone at its minimum length, in each
       cycle of a command and of a read response crossing, tables and
       responses checked against the model afterwards
   * - R2
     - A read waits in ``vtu_tcmd`` under a full key stream while
       ``hresetn`` pulses. Its late response answers the next read, and
       every read after is one behind. A ``core_rst_n`` while a read is in
       the core leaves ``hreadyout`` low for ever.
     - high
     - Responses carry an epoch bit that each ``hresetn`` toggles, and the
       AHB side drops old-epoch responses. A read waiting when the AHB
       domain sees the core reset ends with ERROR.
     - bench run ``resets``: read outstanding under a saturated stream, then
       ``hresetn``, then reads of known values; read outstanding, then
       ``core_rst_n``, expecting ERROR
   * - R3
     - ``core_rst_n`` asserted 0.2 ns after an SRAM clock edge drops
       ``A_MEN`` and ``A_WEN`` inside their hold window and half-writes a
       word that must be kept.
     - medium
     - Every core register that feeds an SRAM pin is reset synchronously
       (see S1, which extends this to the whole core domain).
     - bench run ``resets`` (part ``core``): core reset during table
       writes, then every written word read back; ``make
       sram-reset-check`` on the routed netlist
   * - R4
     - After reset with no key, the S11 output registers are clock-gated
       shut and not reset, so ``act_hit``, ``act_op`` and ``act_ptr`` stay
       unknown.
     - medium
     - The output registers are reset to zero and are never clock-gated.
       Every action output is zero while ``act_valid`` is low.
     - four-state simulation ``xcheck_tb``: no output unknown after reset
   * - R5
     - A key whose walk ends at a level-3 node reaches S7 with no profile.
     - medium
     - A level-3 node carries the profile of its buckets. The profile comes
       from the word that names the bucket.
     - bench run ``random``: walks ending at a level-2 leaf, a level-3 leaf
       and a level-3 node with different profiles
   * - R6
     - A level-2 node took two AHB writes with no staging. Keys between the
       two used half a node and went to a wrong bucket with ``act_hit``
       high.
     - medium
     - Every entry wider than 32 bits is staged and committed in one
       command.
     - bench run ``updates``: lookups to a node in every cycle while it is
       rewritten; only the old or the new action is seen
   * - R7
     - The spill table is read at S3 and S4. Written at S4, a key that
       matched the old entry at S3 takes the new entry's priority and
       pointer.
     - medium
     - A table is written at the first stage that reads it. Spill entries
       are written at S3.
     - bench run ``updates``: a spill entry rewritten between two
       back-to-back keys that match the old and the new entry
   * - R8
     - Hold into the SRAM is up to 1.38 ns at the slow corner. A 0.5 ns
       early branch left about -0.28 ns on 768 data pins.
     - medium
     - The SRAM clock branch is planned 1.0 ns early at the slow corner,
       with about 800 hold delay cells in the channels.
     - placed and routed timing: hold into every SRAM pin at the slow and
       fast corners; SRAM clock arrival against the register mean
   * - R9
     - A rail 0.42 um from a reserved Metal5 track lands a 0.62 um TopVia1
       landing 0.01 um from the chip's wire.
     - medium
     - The rule is a clearance of 0.31 um from a reserved track's centre.
       Rails that fail it reach TopMetal1 through a Metal4 jog to the middle
       of the free band.
     - post-route rules report; sign-off grid and ir checks
   * - R10
     - The outline was to be sized from the area before scan replacement,
       which puts utilization at about 60.6%.
     - medium
     - The outline is sized from the scan-replaced netlist, and the main
       band for its padded density.
     - floorplan check in CI: utilization of the scan-replaced netlist and
       SRAMs at 56%, padded density of the main band reported
   * - S1
     - A table write sits in a command register that is reset
       asynchronously, and the next register, which drives the SRAM, is
       reset synchronously. ``core_rst_n`` falls just before an edge and
       clears the address bits but not yet the write bit, so word 0 is
       overwritten. A queue pointer fed by asynchronously cleared flops can
       likewise step from 3 to 0 or 7.
     - high
     - The core domain is reset synchronously through ``core_srst_n``,
       with every clock gate open during reset. Only the action output
       registers keep an asynchronous reset. In the AHB domain the logic
       that pushes into the queue resets synchronously. Pointers are
       touched only by the combined reset of both domains.
     - bench run ``resets``: core reset at random phases during table
       writes, every SRAM word read back; ``make sram-reset-check``, which
       finds no asynchronous reset on the 1,050 registers in the fan-in of
       the SRAM inputs of the routed netlist
   * - S2
     - The core reset reaches running AHB logic through a reset
       synchronizer whose output asserts at once, in the setup window of an
       ``hclk`` edge. The AHB state flops capture a mix of old and new
       state, and a waiting read completes with OKAY or hangs.
     - high
     - Each cross-domain reset flag passes a reset synchronizer and then a
       two-flop synchronizer. Running logic uses only the second output.
     - sign-off crossings check; bench run ``resets`` (core reset in each
       cycle of a waiting read)
   * - S3
     - A write waits on a full command queue when ``core_rst_n`` is
       asserted and held. The queue stays full for the whole reset and the
       bus hangs, so software cannot release the reset over the same bus.
     - medium
     - Any waiting core register access, read or write, ends with ERROR
       when the AHB domain sees the core reset, and the waiting write is
       not queued.
     - bench run ``resets``: full queue under a saturated stream, then
       ``core_rst_n``; ERROR expected and the write not executed
   * - S4
     - A read waits in a pipeline's command stage under a full key stream.
       ``hresetn`` pulses twice and the epoch returns to its old value, so
       the old response answers the next read.
     - medium
     - When the core domain sees an AHB reset it discards every command
       waiting outside a pipeline, and the minimum reset length of 32 cycles
       covers the crossing and the 11 pipeline stages, so no old read
       outlives one reset.
     - bench run ``resets``: two ``hresetn`` pulses at minimum length while
       a read waits, then a read of a known value
   * - S5
     - ``hresetn`` rises and the master starts a write in the next cycle.
       The slave is still in reset, so the address phase is lost while the
       data phase completes with OKAY.
     - medium
     - ``hresetn`` is released synchronously to ``hclk``, as AHB-Lite
       defines, and resets the address-phase capture and response logic
       directly. Core register accesses wait (``hreadyout`` low) until
       edge H9.
     - bench run ``resets``: a write and a read in the first cycle after
       ``hresetn``; input delay on ``hresetn`` in the SDC
   * - N1
     - Pointers cleared when each domain sees both resets asserted. With a
       short overlap, the AHB side clears its write pointer while the core
       side has already left its reset, and the synchronizer samples a
       three-bit Gray jump as a wrong count.
     - high
     - The pointers, their synchronizers and the epoch are cleared only by
       the combined reset (``core_rst_n | hresetn``), which asserts in both
       domains at once through a reset synchronizer in each. The two reset
       inputs must not move in opposite directions within 2 ns.
     - bench run ``resets``: both resets together from a random start,
       overlapping by one cycle and by the minimum length
   * - N2
     - After ``hresetn`` the core side discards queued commands until it
       sees the reset end, four ``core_clk`` edges after ``hresetn`` rises.
       A write queued two ``hclk`` cycles after release arrives within that
       window and is lost.
     - medium
     - The AHB slave queues no core register access before edge H9, with
       wait states until then.
     - bench run ``resets``: a write in the first cycle after ``hresetn``,
       then read back
