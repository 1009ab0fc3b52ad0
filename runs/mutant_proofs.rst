Mutant proofs
=============

The mutation check of sign-off leaves mutants 10, 13 and 108 alive. The
testbench notes had argued them equivalent at the ports. These runs prove
all three, with the setup in ``formal/`` described in the testbench notes,
Mutation check. No RTL was changed and no bench run was added, because no
stimulus within the interface's rules can tell any of them from the
design.

Sign-off mutation check
-----------------------

``signoff run signoff/vtu.toml --only lock,design,bench,mutants --out
build/signoff/mut`` on commit ``9160028`` (the RTL and bench of every
later commit of this record) gave SIGNOFF PARTIAL with all four checks
passing, in 509 s:

.. code-block:: text

   PASS  bench        14 of 14 items passed, 206 s
   PASS  mutants      2 of 2 items passed, 507 s
           note: survivor 10 (all): rtl/vtu_rst_sync.sv:11: u_both_rst_ahb.stage1_q stuck at 1
           note: survivor 13 (all): rtl/vtu_sync.sv:13: u_rsp_fifo.u_wptr_sync.stage2_q is never reset
           note: survivor 108 (control): rtl/vtu_tcmd.sv:201: '!ahb_rst' stuck at 1 in 'pending && staged && !ahb_rst', in the logic of u_ig.u_tcmd.stage_now

That is 28 of 30 over all modules and 19 of 20 in control logic. The
same run on commit ``ca5ce23`` (``--out build/signoff/mut2``), which adds
only ``formal/``, tools notes and documents, passed in 323 s (bench 148 s,
mutants 322 s) with 28 of 30 and 20 of 20. There the check's own proof,
which has about a minute, decided 108 equivalent, as it had in earlier
whole sign-off runs, and 10 and 13 survived.

Results
-------

The proofs of 13 and 108 and the failing copies against the design ran as
``make TARGET``. The runs of mutant 10 and its failing copies ran the same
scripts by hand with the limits shown. Those of both properties together
ran before the reset rules moved into ``formal/rules.svh``, which leaves
the model as it was, and those of the epoch property alone on a copy of
``formal/`` with the release assertion taken out, which is what ``EPOCH``
now selects. Each proof is one process, and up to four ran side by side.
Latches are those of the AIGER model before and after ``scorr``.

.. list-table::
   :header-rows: 1

   * - Target or run
     - Latches
     - Result
     - Time
   * - ``formal-mutant-108``
     - 1,173, then 784
     - proved, invariant of 688 clauses at frame 22
     - 329 s
   * - ``formal-mutant-13``
     - 975, then 901
     - proved, invariant of 2,013 clauses at frame 25
     - 77 s
   * - ``formal-mutant-10``, release property, design
     - 1,285, then 428
     - proved, invariant of 600 clauses at frame 43
     - 14 s
   * - both properties together, design
     - 1,285, then 428
     - undecided at frame 45, stopped at its limit
     - 3,000 s
   * - both properties together, mutant 10
     - 1,285, then 427
     - undecided at frame 41, stopped at its limit
     - 3,000 s
   * - ``formal-mutant-10``, epoch property, design
     - 1,285, then 427
     - undecided at frame 49, stopped at its limit
     - 1,800 s
   * - ``formal-mutant-10``, epoch property, mutant 10
     - 1,284, then 426
     - undecided at frame 14, stopped at its limit
     - 1,800 s
   * - ``formal-mutant-10-miter``
     - 4,517, then 4,173
     - undecided at frame 37, stopped
     - 2,076 s
   * - ``formal-mutants-bad``, ``bad_stage``
     - 1,173, then 953
     - counterexample in frame 6
     - 3 s
   * - ``formal-mutants-bad``, ``bad_epoch``
     - 975, then 672
     - counterexample in frame 102
     - 65 s
   * - ``formal-mutant-10-bad``, ``bad_return``
     - 1,285, then 427
     - counterexample in frame 108
     - 720 s
   * - ``formal-mutant-10-bad``, ``bad_rptr``
     - 1,285, then 432
     - counterexample in frame 162
     - 59 s

The proof of mutant 108 ended with these lines of ``proof.log``:

.. code-block:: text

   model : i/o =  425/    4(c=3)  lat = 1173  and =   6792  lev = 25
   Warning: Performing scorr with 3 constraints.
   model : i/o =  425/    4(c=3)  lat =  784  and =   3568  lev = 21
   Invariant F[22] : 688 clauses with 0 flops (out of 785) (cex = 0, ave = 6.66)
   Verification of invariant with 688 clauses was successful.  Time =     0.01 sec
   Property proved.  Time =   323.42 sec

and that of mutant 13 with these:

.. code-block:: text

   model : i/o =  111/    9(c=8)  lat =  975  and =   4127  lev = 35
   Warning: Performing scorr with 8 constraints.
   model : i/o =  111/    9(c=8)  lat =  901  and =   3585  lev = 33
   Invariant F[25] : 2013 clauses with 0 flops (out of 902) (cex = 0, ave = 32.12)
   Property proved.  Time =    68.34 sec

Mutant 10
---------

Mutant 10 releases the combined reset on the bus side one ``hclk`` edge
early. Released early, the response queue's read side and the command
queue's write side find nothing to move, which the release property
shows. The epoch, however, toggles in the mutant and stays at zero in the
design when ``hresetn`` rises first or less than one ``hclk`` cycle after
``core_rst_n``. After such a release every command and response of the
mutant carries the inverted epoch, and the slave compares it with its own
inverted epoch, so the comparison agrees. It could differ only for a
response from before a bus reset that reaches a read after it, and the
reset lengths flush every such response first.

The engine found no invariant for that flush on its own. The proof now
splits it into the lemmas of the testbench notes (Mutation check,
Mutant 10), which state the flush in steps: the ratio of the clocks, the
core side empty 20 ``core_clk`` edges into a bus reset, everything empty
when ``hresetn`` rises, and, with that in place of the reset lengths, the
epoch of everything on the path. The last lemma holds the order of the
queue pointers and which queue entries hold a command, which is the
inductive invariant that the engine had not reached. With the epoch
property of both copies and the release property of the design assumed,
``scorr`` merges the direct model of design and mutant at every compared
signal.

The lemma models also leave free which table a command reaches, its
length in the pipeline and whether it is staged (``decoded_finish``,
``decoded_wide`` and ``decoded_commit`` of each table command unit). That
covers every address and takes the models from about 427 to about 290
latches after ``scorr``.

The ratio rule of ``formal/rules.svh`` was corrected for these proofs. A
``core_clk`` edge in the same step as an ``hclk`` edge counted for the
``hclk`` cycles on both sides of it, which let ``core_clk`` run at half the
rate of ``hclk``, slower than 8.0 ns against 10.0 ns allow. A
counterexample of the epoch property with 8-cycle resets, replayed in the
simulator of Yosys, showed ``core_clk`` edges only at every other ``hclk``
edge. At that rate RATIO cannot hold. Such an edge now counts for one
``hclk`` cycle only. Mutant 13 was proved again under the corrected rule, and its
failing copy run again. The proof of mutant 108 does not use these rules.

``make formal-mutant-10`` on commit ``6abfb23`` passed in 367 s and
``make formal-mutant-10-bad`` on commit ``87f91fe`` in 335 s, one process
at a time. Latches are those of the AIGER model before and after
``scorr``, and each time is that of the whole run, models included.

.. list-table::
   :header-rows: 1

   * - Run
     - Latches
     - Result
     - Time
   * - RATIO
     - 26, then 27
     - proved, invariant of 186 clauses at frame 63
     - 8 s
   * - DRAIN, design
     - 1,295, then 299
     - proved, invariant of 3,112 clauses at frame 38
     - 113 s
   * - DRAIN, mutant 10
     - 1,294, then 298
     - proved, invariant of 2,002 clauses at frame 41
     - 68 s
   * - FLUSH, design
     - 1,295, then 299
     - proved, invariant of 1,128 clauses at frame 39
     - 25 s
   * - FLUSH, mutant 10
     - 1,294, then 298
     - proved, invariant of 1,071 clauses at frame 34
     - 37 s
   * - CONSISTENT, design
     - 1,277, then 281
     - proved, invariant of 1,311 clauses at frame 42
     - 28 s
   * - CONSISTENT, mutant 10
     - 1,276, then 280
     - proved, invariant of 1,303 clauses at frame 45
     - 24 s
   * - RELEASE, design
     - 1,289, then 293
     - proved, invariant of 655 clauses at frame 55
     - 24 s
   * - design against mutant 10, three properties assumed
     - 4,517, then 479
     - proved, every compared signal merged by ``scorr``
     - 32 s
   * - RATIO spoiled, without the slack of one edge
     - 26, then 27
     - counterexample in frame 1
     - 7 s
   * - DRAIN spoiled, 12 ``core_clk`` edges into the bus reset
     - 1,295, then 299
     - counterexample in frame 113 (BMC)
     - 138 s
   * - FLUSH spoiled, 8 ``hclk`` edges into the bus reset
     - 1,295, then 299
     - counterexample in frame 105 (BMC)
     - 103 s
   * - CONSISTENT, ``bad_return``
     - 1,277, then 281
     - counterexample in frame 37
     - 12 s
   * - RELEASE, ``bad_rptr``
     - 1,289, then 293
     - counterexample in frame 238
     - 45 s
   * - pair, ``bad_join`` (mutant 10 with ``STATUS`` bit 0 inverted)
     - 4,517, then 504
     - counterexample in frame 64 (BMC)
     - 27 s

Under the corrected ratio rule, ``formal/prove.sh slave 13`` proved mutant
13 again in 187 s (975, then 901 latches, invariant of 5,749 clauses at
frame 25), and the failing copy ``bad_epoch`` gave its counterexample in
frame 390 after 643 s (975, then 672 latches), where it had needed frame
102 under the old rule.

The lemmas of the design ended with these lines of ``proof.log``
(CONSISTENT):

.. code-block:: text

   model : i/o =  810/    8(c=7)  lat = 1277  and =   7086  lev = 45
   Warning: Performing scorr with 7 constraints.
   model : i/o =  810/    1  lat =  281  and =   1836  lev = 43
   Invariant F[42] : 1311 clauses with 0 flops (out of 281) (cex = 0, ave = 18.83)
   Verification of invariant with 1311 clauses was successful.  Time =     0.06 sec
   Property proved.  Time =    17.04 sec

and the pair with these, where the engine after ``scorr`` is given a model
whose only output is the constant false:

.. code-block:: text

   model : i/o =  851/   12(c=11)  lat = 4517  and =  21880  lev = 35
   Warning: Performing scorr with 11 constraints.
   model : i/o =  851/   12(c=11)  lat =  479  and =   2087  lev = 29
   Error: Does not work for combinational networks.
   model : i/o =  851/    1  lat =    0  and =      0  lev =  0
   Property proved by signal correspondence: the compared signals of both copies merged

The pair's model has 11 constraints, the eight of the rules and the three
properties. Without any one of the three, ``scorr`` left 4,176 to 4,179
latches, and the engine had no answer after 120 s. The spoiled copies of
DRAIN and FLUSH and the pair's failing copy run with ABC's ``bmc3`` in
place of ``pdr``, which had reached frame 71 of DRAIN's spoiled copy after
about 20 minutes without a counterexample. ``bmc3`` can only find a
counterexample, so it is used only where one is expected, and the pair
passes only where ``scorr`` has merged it.

The DRAIN counterexample was replayed in the simulator of Yosys: a read
enters the ingress table command unit one ``core_clk`` edge before the
bus reset reaches the core side, and its response is valid at the 12th
edge of the reset. The first failing copy of the pair, mutant 10 with the
slave's epoch check inverted, gave no counterexample, in 50 frames of
``pdr`` after about 50 minutes nor in 92 frames of ``bmc3`` after
1,800 s, because its reads end only after about 100 frames. It was
replaced by the ``STATUS`` copy, which shows that reads at the first
``hclk`` edges after the reset are open to the pair's model.

What did not work
-----------------

The first models compared the whole command path, the tables cut away, in
one model of both copies, and handed it to SymbiYosys with its ``abc pdr``
engine. For mutant 108 that model had 4,355 latches and was undecided
after 5 minutes, and the table command unit alone (1,004 latches) after 10
minutes. ABC's ``scorr`` ahead of ``pdr`` took the unit to 784 latches and
a proof, and the scripts now run ABC directly on the AIGER model that
Yosys writes.

For mutant 13 a cut at the core side of both queues (1,439 latches, 1,341
after ``scorr``) was undecided after 8 minutes and was stopped. The cut at
the bus slave, with the command queue cut away as well, proved it. The
same model with the reset rules in a submodule, which is the same logic,
ran for 1,592 s without an answer before it was stopped, so the rules are
included into the top of the model by ``formal/rules.svh`` for this proof.

The direct model of mutant 10 (``formal-mutant-10-miter``) merges little
under ``scorr``. The two copies' epochs differ by a value that changes at
each combined reset, which no pairing of signals expresses, and every
register behind the slave's state then differs in some unreachable state.
It was stopped undecided after 2,076 s. Mutant 10 was then taken in two
properties on single copies, with the step that joins them argued. Checked
together, the two properties were undecided after 3,000 s on the design
and on the mutant. Apart, the release property proved in 6 s of the
engine, and the epoch property alone was undecided after 1,800 s on each,
at frame 49 on the design and 14 on the mutant. The lemmas of the section
above proved the epoch property, and with it assumed the join proves as
well.

Shorter reset lengths in the epoch property, a sound weakening of the
rules, did not help. Under the old ratio rule, 4 and 8 cycles gave
counterexamples in frames 63 and 94 in which a read response from before
a bus reset met a read after it, and 16 cycles were undecided after 900
s. Under the corrected rule, the epoch property alone was still undecided
at frame 16 after about 1,960 s, and with the table decode left free at
frame 34 after about 590 s. FLUSH stated at the 32nd ``hclk`` edge of a
bus reset, without the other lemmas, was undecided at frame 81 after
about 440 s, and with RATIO alone assumed at frame 63 after about 290 s.

The equivalence checker of the flow, tried on mutant 108 at the table
command unit, reports a difference, because its job cannot state the
router's rule or the reset lengths (``tools/README.rst``, Surviving
mutants).

Unchecked
---------

Scan mode and the netlist are not covered, nor start states other than
all zero, nor clock ratios outside one or two ``core_clk`` edges in each
``hclk`` cycle. The tables are cut away and free, which covers any table
contents. The rules of the bus protocol are not assumed, so every
sequence of bus inputs is covered. The pair of mutant 10 is decided by
``scorr`` alone, and its failing copy ends in a ``STATUS`` read, not in a
read through the pipeline, since the copy with the epoch check inverted
gave no counterexample within 1,800 s.
