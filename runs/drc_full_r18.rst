The kit's whole DRC deck on r18
===============================

Sign-off's drc check runs the kit's main rules. The extra rules, which a
release of over 10,000 cells leaves out, and the density rules had not
been judged on the block. ``signoff/vtu_drc_full.toml`` is the main
configuration with both turned on, and it was run on the GDS of layout
r18, the layout of sign-off run 9, in a clean clone of ``f9729fd`` with
the configuration of ``9160028``::

    signoff run signoff/vtu_drc_full.toml --only drc --out build/signoff/drc_full_r18

It started at 01:59, its rule decks at 02:15, and it shared the machine
with layout runs r19a and r19b and their checks.

Density
-------

The density part finished in 3,926 s. Every marker is a density that is
too low: the block carries no metal or active fill, and the kit's fill
script works only inside a seal ring, that is on the chip.

.. list-table::
   :header-rows: 1

   * - Rule
     - Limit
     - Markers
     - Measured
   * - AFil.g, global Activ density
     - at least 35%
     - 1
     - 33.3%
   * - M1.j to M5.j, global Metal1 to Metal5 density
     - at least 35%
     - 1 each
     - 28.5%, 16.9%, 20.2%, 20.2%, 5.8%
   * - M2Fil.h to M5Fil.h, Metal2 to Metal5 in each 800 x 800 um window
     - at least 25%
     - 28, 24, 23, 40
     - 8.9 to 24.1%, 13.0 to 24.4%, 7.6 to 22.7%, 2.4 to 12.5%
   * - TM1.c, global TopMetal1 density
     - at least 25%
     - 1
     - 5.8%
   * - TM2.c, global TopMetal2 density
     - at least 25%
     - 1
     - 0%, TopMetal2 is left to the chip

GatPoly (GFil.g), Metal1 in each window (M1Fil.h), every maximum density
rule and the slit rules gave no marker. The layout of r19 differs from
r18 only in its timing repair and scan links; its global densities,
measured with KLayout on its GDS, are Activ 33.2%, GatPoly 22.8%, Metal1
28.4%, Metal2 17.1%, Metal3 20.3%, Metal4 20.1%, Metal5 5.8% and
TopMetal1 5.8%.

Fixing these at their cause means filling the block: Activ and GatPoly
fill in the free space of the rows and the channels, metal fill on
Metal1 to Metal5 that keeps clear of every reserved Metal5 track, and
TopMetal1 fill between the straps. That was not done. Density therefore
stays out of the main configuration (``signoff/vtu.toml``), and the
integration notes list what the chip must fill.

Extra rules
-----------

The extra rules run in six parts, each a KLayout job on one core. Two
finished with no marker: LU.a in 1,833 s and LU.d in 4,202 s. The run was
stopped at 03:52, to leave the machine's memory to sign-off run 10, and
three parts (LU.c and LU.c1, LU.d1, and the slit rules Slt.h3 and
Slt.h4) ended with it after about 97 minutes without a result. The part
with the LBE, MIM and remaining rules kept running until it was ended at
04:46, after about 2.5 hours, also without a result. The main rules,
which sign-off run 10 judges on r19, had not started in this run. The
four unfinished parts are open: on this die they need more than an hour
each on one core, and the main sign-off run can't share the machine's
memory with them.
On the filled layout r19 every part of the deck, these four included,
ran to the end (``runs/r19_fill.rst``, the whole deck on the mended
fill).

.. list-table::
   :header-rows: 1

   * - Part
     - Rules
     - Result
   * - 1
     - LU.a
     - 0 markers, 1,833 s
   * - 2
     - LU.d
     - 0 markers, 4,202 s
   * - 3, 4
     - LU.d1; LU.c, LU.c1
     - stopped after about 97 minutes, not judged
   * - 5
     - Slt.h3, Slt.h4
     - stopped after about 97 minutes, not judged
   * - 0
     - LBE, MIM and the rest of the extra rules
     - ended after about 2.5 hours, not judged
   * - density
     - as above
     - 123 markers, 3,926 s
