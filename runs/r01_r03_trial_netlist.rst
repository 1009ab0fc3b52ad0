r01 to r03: trial netlist and first placement
=============================================

r01 synthesized the first complete RTL with ``SPILL_ENTRIES`` at 16.
It gave 64,926 cells (60,783 without buffers and ties), 21,533 flops,
315 clock gates and 1,515,171 um2 of standard-cell area. The flop count is
close to the plan's 21,600, but the cell count is 41% under the planned
110,000. The flop tables hold their contents through one clock gate for
each row instead of a hold multiplexer on every bit, and their read
multiplexers map into 4-input multiplexer and AOI cells, so the logic
between the registers is smaller than the plan assumed.

``SPILL_ENTRIES`` was then set to 20, the top of its accepted range and
the value nearest to 110,000 cells. r02 gave 75,947 cells (71,048 without
buffers and ties), 24,101 flops, 323 clock gates and 1,727,810 um2. The
count is still 31% under the plan. Nothing was added or removed to close
that gap, since the function is complete at the planned sizes of every
table.

.. list-table:: Synthesis
   :header-rows: 1

   * - Figure
     - r01 (16 entries)
     - r02 (20 entries)
   * - cells
     - 64,926
     - 75,947
   * - flops
     - 21,533
     - 24,101
   * - cell area (um2)
     - 1,515,171
     - 1,727,810
   * - worst slack core_clk, before repair (ns)
     - -0.654
     - -0.742
   * - worst slack hclk, before repair (ns)
     - -0.455
     - -0.277

The worst core_clk paths at synthesis are in the cut walker: the root cut
into the level-2 node read at S3 (``root`` to ``node_s3``) and the
level-2 cut and base add into the level-3 SRAM address at S4. The worst
hclk path is the read-data decode of ``hrdata`` behind the 5.0 ns input
budget. Synthesis estimates the layout to meet 8.0 ns with 0.07 ns to
spare, and placement repair closes most of the rest.

r03 took r02 through the floorplan, scan replacement, the power grid,
global placement, chain stitching and detailed placement. The outline
comes from the scan-replaced cell area of 2,078,341 um2 and the SRAM area
of 1,801,229 um2 at 56% and 1.6:1.

.. list-table:: Floorplan and placement (r03)
   :header-rows: 1

   * - Figure
     - Value
   * - core
     - 3329.28 x 2079.00 um = 6.922 mm2
   * - die
     - 3360.00 x 2109.24 um = 7.087 mm2
   * - utilization at the floorplan (scan-replaced)
     - 0.5605
   * - utilization after placement repair
     - 0.5778
   * - padded density of the main band
     - 0.5315
   * - padded instances
     - 49,060 of 19 masters
   * - scan chains
     - 15 core_clk chains of 1,583 or 1,584 flops, hclk chain of 354
   * - core_clk WNS, TNS
     - -0.069 ns, -0.099 ns (2 endpoints)
   * - hclk WNS
     - 0.000 ns (worst slack +1.463 ns)

Placed timing is within 5% of both periods (at most -0.40 ns on core_clk
and -0.50 ns on hclk). It has ideal clocks, so the SRAMs' early clock and
the hold into them are not yet timed. The scan_en tree built by repair
was 43 levels deep, which is being replaced by a balanced tree.

.. image:: img/r03_placed.png

The picture (``make record-picture RUN=r03``) shows the
twelve SRAMs in the north band with their channels, and the two pipelines
as two lobes of the main band.
