==================================================
007 Slice: clock tree and a failed global route
==================================================

1. Result
=========

The slice top was placed again with its clock pin moved into the north
arm, given a clock tree, and sent to global routing, which failed with
congestion. The figures are listed in the following table.

.. table:: Slice through the clock tree

   ==========================================  ====================
   Figure                                      Value
   ==========================================  ====================
   Placed WNS, SS, ideal clocks                -928 ps
   Placed TNS                                  -3,931 ns
   Tree latency, before repair                 256 to 344 ps
   Tree skew, before repair                    88 ps
   SLVT share after repair                     18 %
   Global route overflow                       160,979 tracks
   Die above routing capacity                  23.8 %
   ==========================================  ====================

2. Causes
=========

The router's report shows the horizontal layers full, while M7 over the
partitions is a quarter used::

   M2   704762  575321  81.63%
   M4   802400  714757  89.08%
   M6   517394  479603  92.70%
   M7  1898827  498362  26.25%
   [INFO GRT-9011] Tightest area (153.9, 77.5) (156.2, 79.8) um: 280% of what
   detailed routing can fill; 23.8% of the die is above 100%.

The tightest place is the centre of the spine, where the vertical arms
meet the horizontal one. The top holds 123,000 cells where 18,000 were
planned, so the 74.5 um arm carries its own logic at 62 % of the spine's
free area in addition to the 1,024 bit buses from both edges to the
centre. The spine would need far more area, or the top far less logic,
before it can route. No change of settings was tried, because the miss is
several times what settings recover.

The first try of this run stopped before routing with DRT-0073, no access
point for the clock pin, which then stood on M7 over u_part0 at the
north-west corner. The partition's abstract blocks M1 to M6 and the top
routes only to M7, so the router reaches no pin above a partition. Pins at
2.6 um and 7.0 um from the corner, 0.5 um and 2 um deep, 0.064 um and
0.128 um wide all failed, and the same pin in the arm passed. The clock pin
now stands at the west side of the north arm.

3. Not checked
==============

Timing after the tree's repair, detailed routing, DRC and IR drop were not
reached.
