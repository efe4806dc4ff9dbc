==========================================
002 Partition: size from the placed area
==========================================

1. Result
=========

The partition core is set by its macro columns rather than by its cells.
At the placed cell area of run 001 the core that 54 % utilization would
give is shorter than one sub-bank column, so the partition is sized to the
columns, and its utilization is 31 %.

2. Derivation
=============

The sizes are derived in the following table, from run 1d.

.. table:: Partition size

   ===============================================  ================
   Quantity                                         Value
   ===============================================  ================
   Placed cell area, taps included                  2,089 um2
   Macro area, 8 x 16.72 x 84.0 + 4 x 16.72 x 42.0  14,045 um2
   Core at 54 %, 14,045 + 2,089 / 0.54              17,913 um2
   Height from h (h + 23.5) = 17,913                122.5 um
   Tallest column, data macro over side macro       126.0 um
   Port band under it (24 rows)                     6.5 um
   Core height, 492 rows                            132.84 um
   Die height, core plus 1.08 um each side          135.00 um
   Die width, height plus 23.5 um, whole M5 pitch   158.544 um
   Core width                                       156.384 um
   Street, (156.384 - 8 x 16.72) / 4                5.66 um
   Utilization, 2,089 / (20,773 - 14,045)           31.0 %
   ===============================================  ================

Moving the side macros into columns of their own lowers the columns to
84 um, but twelve columns need 201 um of width, against the 146 um that
the 54 % core allows. With the macros of one sub-bank in two columns the
height of 126 um is the least, and the width follows from the arm widths.

The die width is a whole number of M5 pitches (3,303 x 0.048 um), so the
partition's pins stay on tracks in the mirrored copies at the top.

3. Consequence
==============

The slice side is 2 x 158.544 + 27.432 = 2 x 135.0 + 74.52 = 344.52 um,
a whole number of rows and sites and an odd number of half M5 pitches. The
arms are 27.4 um and 74.5 um wide instead of 28 um and 75 um.
