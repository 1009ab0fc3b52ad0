Mutant proofs
=============

The mutation check of sign-off leaves mutants 10, 13 and 108 alive. The
testbench notes had argued them equivalent at the ports. These runs prove
13 and 108, and leave 10 open, with the setup in ``formal/`` described in
the testbench notes, Mutation check. No RTL was changed and no bench run
was added.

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
It was stopped undecided after 2,076 s. Mutant 10 is therefore taken in
two properties on single copies, and the step that joins them is argued in
the testbench notes. Checked together, the two properties were undecided
after 3,000 s on the design and on the mutant. Apart, the release
property proved in 6 s of the engine, and the epoch property alone was
undecided after 1,800 s on each. It can hold only because the reset lengths let every
response from before an AHB reset be flushed, and the engine has not found
that invariant. Its frames stop at 49 steps on the design and 14 on the mutant, while the failing copy's
counterexample needs 108, so a deeper counterexample is not excluded
either. Mutant 10 stays open.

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
sequence of bus inputs is covered.
