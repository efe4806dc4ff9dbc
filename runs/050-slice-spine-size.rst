==============================================
050 Slice: spine size and global routing
==============================================

1. Result
=========

The slice top was taken through placement and the clock tree to global
routing six times, from a netlist of 131,692 cells. A synthesis of the
RTL of commit c7722f7 gives exactly this netlist. On the plan's side of
344.52 um global routing failed as in runs 007 and 040. A side of
374.76 um with a smaller routing reserve on M3 to M7 routes with 19
gcell edges one track over the reserve, each with free tracks. The
figures are listed in the following table. Overflow is counted in tracks
against the reserve, after the last incremental route that follows the
repairs (for runs 50a and 50b, after the first route, which failed).

.. table:: Slice global routes

   ===  ===========  ==========================================  ============  ===========  ==========
   Run  Side (um)    Change                                      Overflow      Usage        WNS (ps)
   ===  ===========  ==========================================  ============  ===========  ==========
   50a  344.52       plan's floorplan, reserve 25 %              245,875       60.9 %       -314
   50b  366.12       larger side, crosstalk cures off            24,362        40.9 %       -312
   50c  374.76       larger side, reserve 15 % on M3 to M7       202           33.4 %       -333
   50d  374.76       reserve 10 % on M3 to M7                    69            31.7 %       -322
   50e  374.76       100 rounds of the router instead of 30      19            31.7 %       -327
   50f  374.76       reserve 20 % on M2                          55            31.4 %       -347
   ===  ===========  ==========================================  ============  ===========  ==========

WNS is at SS after the repair behind the tree for runs 50a and 50b, whose
routes stopped before their own repair, and after the repair on global
routes for the others. Run 50f was taken back, and run 051 continues from
the settings of run 50e.

2. Cause
========

On the plan's side the router reported the horizontal layers of the arm
full and a cut that no setting can pass::

   M4   802400  702843  87.59%
   M6   517394  480052  92.78%
   [WARNING GRT-1285] 8909 nets must cross the edge of the area from (119.1, 107.7)
   to (225.2, 344.5) um, but at these settings the router counts 6966 tracks across it

The congestion map showed two places. Horizontal overflow filled the
horizontal arm over the partition pins on both sides of the centre, and
vertical overflow filled the south arm from its end to the link macros
and spilled over u_part2 and u_part3, where only M7 is free. The placed
cells were counted across lines through the arms, as listed in the
following table.

.. table:: Nets across lines in the arms, run 50a

   =================================  ======  =====================================
   Line                               Nets    Tracks on its layers, reserve taken
   =================================  ======  =====================================
   Horizontal arm, 120 um from west   4,246   about 3,250 (M2, M4, M6)
   South arm, 100 um from south       2,365   about 1,240 (M3, M5, M7)
   =================================  ======  =====================================

Most of these nets are wire of the control block: the queue manager alone
has 5,371 registers and spreads from the centre into both vertical arms,
and after the tree cells fill 72 % of the spine's free area. The write
registers of all four partitions stand in the west half, next to the
ingress registers that feed them (mean x 52 um in run 50a), so the 566
wires to the east partitions cross the whole arm. That choice is the
placer's, and it is the shorter one, since the crossbar's four inputs of
256 bits meet there before they split to the partitions.

The 74.5 um and 27.4 um arms came from the partition's size alone, not
from the buses that cross them. The side was therefore raised until the
cuts held their nets. At 366.12 um the router still reported::

   [WARNING GRT-1285] 4298 nets must cross the edge of the area from (0.0, 0.0)
   to (157.9, 366.1) um, but at these settings the router counts 3862 tracks across it

that is, the line between the west side and the centre, where the west
partitions' buses and the ingress meet. At 374.76 um the cut holds, and
what remained was single tracks over the reserve beside the via stacks
of the M5 straps, on the west edge of the centre, and on M5 and M7 over
the corners of the link macros.

3. Fix
======

The side is 374.76 um, 1.08 um times 347, so it stays a whole number of
rows and sites and an odd number of half M5 pitches, and the mirrored
partitions' pins stay on tracks. The arms are 57.7 um and 104.8 um wide.
The partitions, the link macros, the pins and the clock trunk keep their
places relative to the partitions and the centre, and their scripts need
no change. The spine has 52,584 um2 of free area, and the routed cells fill
43 % of it.

The global route keeps the stock reserve of 25 % on M2, which carries the
rails and the cells' pins, and 10 % on M3 to M7. The router takes 100
rounds, because the overflow still fell by a few tracks a round when the
stock 30 ended. The layout tool's crosstalk cures are off, since no limit
asks for them. Run 052 raised the side again, to 383.40 um, for a later
netlist of the control block.

4. Not checked
==============

- The 19 edges over the reserve were left to the detailed router, which
  closed without violations in run 051. A global route without any edge
  over the reserve was not reached, and run 50f shows that a smaller
  reserve on M2 does not reach it either.
- The effect of the crosstalk cures was not measured apart from the
  change of side.
