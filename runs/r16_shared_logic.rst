r16: logic shared by two lane pairs out of the channels
=======================================================

Run r16 starts from the floorplan (commits ``5918cf7`` and ``642ae3d``,
RTL unchanged since the freeze at ``475f230``) and reran every layout
stage. It answers the last item of the first full pass that r14b left
open: one track of global route overflow at the mouth of the ``u_eg``
lane0 and lane1 channel.

Diagnosis
---------

Read on r14b's final global route:

- The one edge over its cut capacity (capacity 22, usage 23, Metal3) and
  the tightest area, (3024.0, 1281.6) to (3052.8, 1310.4) um at 120% of
  what detailed routing can fill, sit at the west corner of that
  channel's mouth, beside the SRAM ``u_eg.u_bucket.u_lane_ram1``.
- Of the 23 nets on that edge, seven come from cells 500 to 1,000 um
  west, in and below the ``u_eg`` lane2 and lane3 channel.
- The floorplan walks from each lane pair's capture flops through the
  logic up to the next registers, and puts what it reaches into that
  pair's channel group. Logic reached from both pairs of a pipeline,
  such as the winner over all four lanes, was reached twice and landed
  in the channel walked last: the ``u_eg`` lane0 and lane1 channel and
  the ``u_ig`` lane2 and lane3 channel (379 cells in ``u_ig``, 273 in
  ``u_eg``). Those two channels carried 1,773 and 1,832 nets, against
  1,192 to 1,396 for the other lane channels. In the ``u_eg`` one, 164
  nets reached cells more than 60 um west of it and 348 reached cells
  below its mouth; all of them turn at the corner of the mouth.
- Rerouting r14b's database from scratch gave 7 edges over, not 1: the
  single track of r14b was a draw, not a margin.
- Routability-driven global placement left the placement unchanged (the
  channels are regions of their own), and keeping long nets on the upper
  layers moved the overflow by one track; neither was kept.

Change
------

- Floorplan: a logic cell that the walks from two channels both reach
  joins neither group and is placed in the main band. The channels now
  hold 264 to 304 logic cells each. The ``u_eg`` lane0 and lane1 channel
  has 1,220 nets, 106 of them to cells more than 60 um west and 197 to
  cells below its mouth.
- Global routing: the final route from scratch first clears the
  congestion markers of the earlier route, which a route without
  overflow leaves in place, and records its own count in the database.
  The rules report has a new section, ``groute_overflow``, that fails on
  a count above zero or on any marker, and fails when the count is
  missing; its failing copy adds one marker.
- Skew trim: with the new placement, one trim buffer placed amid its
  registers inside the ``u_eg`` lane l3 and action channel made its new
  trunk net cross the channel mouth, and the router put 37 um of it on
  Metal1 to Metal3 (rules report ``clock_layers``: 19 faults on one net).
  Each trim buffer now stands beside the leaf buffer that it follows,
  in that buffer's group, so the trunk net between them is short.

Results
-------

Figures from the layout flow's logs and the project's own checks on the
r16 layout (``build/layout`` of commit ``642ae3d``, rebuilt by
``make route`` and checked by ``make rules-report clock-report
scan-shift sram-reset-check power-sources-check layout-check`` and
their failing copies):

.. list-table::
   :header-rows: 1

   * - Figure
     - r14b
     - r16
   * - final global route, edges over the cut capacity
     - 1 (after 26 rounds)
     - 0 (after 7 rounds)
   * - tightest area
     - 120%, ``u_eg`` lane0/lane1 mouth
     - 110%, ``u_eg`` lane2/lane3 mouth
   * - router violations, detailed route and ECO
     - 0, 0
     - 0, 0
   * - worst core_clk slack at global route (estimate)
     - +0.226 ns
     - +0.671 ns
   * - trim buffers
     - 258
     - 16
   * - core_clk register spread slow / typical / fast
     - 0.180 / 0.127 / 0.130 ns
     - 0.179 / 0.148 / 0.127 ns
   * - SRAM lead at slow
     - 1.043 to 1.061 ns
     - 1.030 to 1.040 ns
   * - hold cells: into SRAMs, on scan inputs, functional
     - 0, 3,125, 112
     - 0, 2,131, 274
   * - routed utilization (fill and antenna cells left out)
     - 60.33%
     - 60.16%

The rules report passes all five sections (clock_layers, reserved_tracks,
padding, hold_budget, groute_overflow) and its failing copy fails all
five. The clock report, the scan shift check (16 chains), the SRAM fan-in
reset check, the feed point comparison and the floorplan check pass, and
each failing copy fails.

Sign-off checks ``slack`` and ``electrical`` (``signoff run --only
slack,electrical``) ran on the layout before the trim change (same
placement and routes, 258 trim buffers placed amid their registers):
both pass, worst setup slack +0.914 ns, worst hold slack +0.088 ns (r14b
in sign-off run 3: +0.521 and +0.050 ns). On the final r16 layout
(``--only slack,electrical,routing``) all three pass: slack 36 of 36
items, electrical 19 of 19, routing 6 of 6; its figures line reads::

    figures: wire_length_um=1.0291e+07 period_ns=8 setup_slack_ns=0.91417 hold_slack_ns=0.089712

Sign-off notes that antenna diodes count as capacitance and not as
fanout; the flow's own final report counts them as fanout and lists
three SRAM address nets with nine loads, four of them diodes.

Not run on r16
--------------

The whole sign-off run has not been run on the r16 layout. The figures
in ``runs/signoff.csv`` are those of sign-off run 4 on r14b, so the
``record`` check of a ``make signoff`` at this commit is expected to
fail until a whole run with ``--record`` renews them. DRC, LVS,
antenna, IR, power, gate-level simulation and equivalence have not been
run on this layout.
