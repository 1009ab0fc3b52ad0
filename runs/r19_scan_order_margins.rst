r19: scan order after the clock tree, and setup margins kept by the repairs
==========================================================================

Two changes to the layout after sign-off of r18, with the netlist,
floorplan, placement and clock tree of r18 unchanged.

Scan order
----------

In r18 hold repair put 2,119 delay cells on scan links, and all but 20 of
the 2,162 links that carried one joined two leaf clock nets. The chains
are stitched by location after the first placement, before the clock tree
exists, so only 4,144 of the 24,085 links stayed within one leaf net.

A new stage, ``7_scan_order`` (``flow/scan_order.tcl``), runs between the
clock tree and timing repair. It traces each chain from its ``scan_in``
port, cuts every link, and stitches the chain again with the flops of one
leaf net in a row. The leaf groups are walked as the first stitch walked
the flops, east along the lower half of the chain's strip and back west
along the upper half, and within a group each flop is followed by the
nearest one left. A chain keeps its flops, its clock domain, its ports and
the ports' buffers, so the core chains stay within one flop of each other.
If the last flop is a synchronizer's first stage, the nearest flop of the
same leaf that is not one takes the last place. The stage writes the chain
list that the scan shift check reads again.

::

    scan order: links within a leaf net 4144 before, 17722 after
    scan order: 850.9 mm of chain wire

The chain wire grows from 526.0 to 850.9 mm, because the leaf groups of
neighbouring nets overlap. That is 3% of the routed wire, and the total
routed wire grew by 0.9%.

The first try (r19a) removed the scan ports' own buffers where they drove
only the end of a chain, and sign-off's electrical check failed on five
scan outputs with no buffer between port and logic. The stage now keeps
them (r19b, which is r19).

Setup margins
-------------

The worst slow-corner setup slack fell from +0.789 ns in r17 to +0.490 ns
in r18 with no design change, because the setup repair on the global
routes sizes every cell for slack and area and kept only its margin of
0.1 ns (``runs/r18_strict_antenna_setup.rst``). The repair after the clock
tree now keeps 0.5 ns and the one on the global routes 0.4 ns, as the
design plan derives (Timing repair).

Results
-------

Figures of r18 are from sign-off run 9; those of r19 from
``signoff run --only placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,constrained,sdc,exceptions,crossings``
at commit ``a75e5a9`` (14 checks, all pass), from the rules report
and from the global-route stage's log.

.. list-table::
   :header-rows: 1

   * - Figure
     - r18
     - r19
   * - hold cells on scan links
     - 2,119
     - 569
   * - hold cells on functional paths
     - 266
     - 297
   * - hold cells into SRAM inputs
     - 0
     - 0
   * - placed cells
     - 105,362
     - 101,969
   * - cell area (um2)
     - 2,380,611
     - 2,344,831
   * - utilization after routing
     - 60.42%
     - 59.90%
   * - routed wire (m)
     - 10.32
     - 10.41
   * - worst setup slack on the global routes, flow estimate (ns)
     - +0.189
     - +0.543
   * - worst setup or recovery slack, func, slow / typical / fast (ns)
     - +0.490 / +1.887 / +2.278
     - +0.809 / +1.891 / +2.283
   * - setup slack, shift, slow / typical / fast (ns)
     - +6.465 / +7.100 / +7.445
     - +6.540 / +7.139 / +7.467
   * - hold slack, func and shift, slow / typical / fast (ns)
     - +0.307 / +0.172 / +0.067
     - +0.293 / +0.183 / +0.088
   * - global route overflow, router violations
     - 0, 0
     - 0, 0

Worst slow-corner setup slack by path group in mode func
(``make slack-groups`` on the parasitics of the run above)::

    group            slack (ns)  worst path
    core_clk              0.809  u_eg.u_tcmd.address[6]$_DFF_P_/Q to u_eg.u_tcmd.rsp_rdata[11]$_DFF_P_/D
    hclk                  5.752  u_cmd_fifo.wptr_q[0]$_DFFE_PN0P_/Q to u_ahb.word_q[7]$_DFFE_PP_/D
    crossings             1.225  hresetn to u_both_rst_core.stage2_q$_DFF_PP0_/RESET_B
    key_inputs            1.974  ig_key_valid to u_ig.u_keynorm.u_s1_gate.u_cell/GATE
    action_outputs        3.025  u_ig.u_resolve.act_inner_tci[10]$_DFF_PP0_/Q to ig_act_inner_tci[10]
    ahb_ports             1.353  haddr[7] to u_ahb.rdata_q[20]$_DFF_PN0_/D

The crossings group holds the bounded paths between the clocks and from
the reset pins; its worst is the bus reset into the core reset
synchronizers, bounded to 8.0 ns. The report reads the Liberty files that
sign-off reads. The flow times with the kit's own files, which read the
worst path of r18 0.135 ns slower (+0.355 against +0.490 ns), so the
flow's figures are the more pessimistic.

The worst path is still the table command read-back of the egress
pipeline, now at +0.809 ns. The repair on the global routes resized 1,097
cells in r19 (809 up, 288 down), against 1,450 in r18 (1,092 up, 358
down), and the sizes it chose kept the margin. The repair after the clock
tree added more buffers (4,433 against 3,622 in r18) but placed fewer
cells in all, since the scan links need fewer hold cells.

The own checks passed on r19 before the whole run: scan check on the
final database (16 chains of 1,583 or 1,584 and 354 flops, 0 faults), scan
shift through all 16 chains (12 s), rules report (hold cells within their
budgets), SRAM fan-in reset check, equivalence proof (EQUIVALENT), clock
report at three corners (core_clk spread 0.180, 0.132 and 0.113 ns; SRAM
lead 1.021 to 1.038 ns at slow), the views and their checks, and the pin
table check.

.. image:: img/r19_clock.png
   :width: 600

Not tried: ordering the leaf groups of a chain by clock arrival, which
would take most of the remaining 569 cells off the links between groups.
About 6,360 links still join two leaf nets.
