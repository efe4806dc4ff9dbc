==============================================
052 Slice: route of control commit 8becbf8
==============================================

1. Result
=========

The RTL of commit 8becbf8, which judges link write space from registered
queue state and feeds each link macro from an issue register, was
synthesized with four threads (137,687 cells, 19,958 registers, a worst
slack of -599 ps in the synthesis estimate against -1,023 ps for commit
c7722f7). On the layout of run 051 its detailed route did not close, and
it took a larger side and a site of padding beside every cell to route
it. The runs are listed in the following table, with slacks at SS and
hold at FF from the flow after global routing, and the router's
violations after its last round.

.. table:: Slice runs on control commit 8becbf8

   ===  ===========  ======================================  ========  ========  =========  ==========
   Run  Side (um)    Change                                  WNS (ps)  Overflow  Hold (ps)  Violations
   ===  ===========  ======================================  ========  ========  =========  ==========
   52a  374.76       settings of run 051                     -86       94        +1.4       950
   52b  374.76       placement density 0.55                  -87       179       +14.5      435
   52c  374.76       as 52b, inner corners kept free         -101      205       +7.4       886
   52d  383.40       density 0.70                            -108      10        +7.5       656
   52e  383.40       one site of padding beside every cell   -67       24        +9.2       0
   ===  ===========  ======================================  ========  ========  =========  ==========

Run 52b had the router run with a time limit of 20 minutes, which it left
unused. Run 52c first failed at detailed placement, because a hard
blockage covered the rows' end caps and taps (DPL-0033), and was repeated
with soft blockages. Run 52e was finished to GDS with the partition's GDS
merged (section 3).

2. Causes and fixes
===================

In run 52a the router stopped after three rounds::

   [WARNING DRT-9910] 950 violations are left after 3 rounds; this call does not close the route.
   [INFO DRT-9984] Why: violations at obstructions, pins or supply wires do not move.

Its violations lay in the north-east of the centre, where the horizontal
arm meets the north arm beside u_part1's corner. There 1,667 nets cross
the line x = 216.2 um in the top 35 um of the arm, against 1,394 at the
same height on the west side. The arm's top band carries u_part1's write
bus from the write registers, which the placer puts next to the ingress
registers in the west (mean x 72 to 90 um), and u_part0's read data on its
way to the egress registers at the east edge. Global routing showed these
lines of overflow along the M5 straps, whose vias to the M2 rails in every
row take tracks of M2 and M4.

A lower placement density (run 52b) spread the cells into the outer arms
and added wire through the same place. Soft blockages at the four inner
corners (run 52c) emptied the corner of cells, but the violations stayed
there, so they were wire and not pins, and the blockages were taken out
again. A side of 383.40 um (1.08 um times 355, which keeps the pins of the
mirrored partitions on their tracks) gives the horizontal arm 113.4 um and
the vertical arms 66.3 um, and cleared the north-east corner (run 52d).
The router's last 656 violations then lay at x = 265 to 280 um, y = 170 to
195 um in the east half of the arm, most of them end-of-line rules on M2
and M4 at the pins of a group of queue manager cells and 481 repair
buffers. One site of padding on each side of every cell, in global and
detailed placement, left room for those pins, and the router closed
without violations (run 52e).

3. Routed slice
===============

The figures of run 52e are listed in the following table, from the flow's
final report with its own parasitics.

.. table:: Routed slice, control commit 8becbf8

   ==================================  ==================
   Figure                              Value
   ==================================  ==================
   Setup WNS, func, SS                 -69.0 ps
   Setup TNS, func, SS                 -59.4 ns
   Hold, func, FF                      +5.9 ps
   Router violations                   0
   Cells, fill and taps aside          176,600
   Cell area, taps included            22,909 um2
   Utilization of the spine            38.7 %
   SLVT share                          20.2 %
   Wire length                         1,870,653 um
   ==================================  ==================

The floorplan and scan check passed all 18 items on the placed database.
The sign-off run on this layout was stopped after two minutes, when the RTL
of commit 8b4db53 landed, and that RTL was taken through the same flow
instead (run 053).

4. Not checked
==============

- Global routing ended with 24 gcell edges one track over the reserve,
  each with free tracks, and the router ends its rounds there.
- No sign-off group was run on this layout.
