==================================================
160 Slice floorplan for the two-channel partition
==================================================

1. Arm widths
=============

The two-channel partition of commit 108df5a is 193.968 um wide and
102.06 um high, 91.908 um wider than high. The slice stays square with
the partitions flush with its corners, so its side is both
``2 x 193.968 + V`` and ``2 x 102.06 + H``, and the horizontal arm H is
183.816 um wider than the vertical arm V. The vertical arm is therefore
sized for its wires, and the horizontal arm follows.

The wires that cross an arm run on its upper layers. Across the
horizontal arm these are M4 (pitch 0.048 um) and M6 (0.064 um), which
give 36.46 tracks a micron, and across a vertical arm M5 and M7, with
the same pitches. M2 and M3 are left to the cells. At 70 % of the tracks
an arm carries 25.52 wires a micron. The buses that cross each cut are
listed in the following table, with their widths from the RTL.

.. table:: Wires across the arms

   =================================================  ================================================  =======  ========
   Cut                                                Buses                                             Wires    Width
   =================================================  ================================================  =======  ========
   Horizontal arm, west of the west pin groups        ingress cells, flow control                       1,112    43.6 um
   Horizontal arm, east end of the west pin groups    ingress cells (1,080), write ports of the west    2,778    108.9 um
                                                      partitions (566), their read requests (40),
                                                      their responses on the way to the run-ahead
                                                      buffers (1,092)
   Horizontal arm, east side of the vertical arm      write ports of the east partitions (566), their   1,698    66.5 um
                                                      read requests (40), west responses (1,092)
   Horizontal arm, east of the run-ahead buffers      egress cells and credits                          1,089    42.7 um
   Vertical arm, at the horizontal arm                link write sources shared by the four link        1,144    44.8 um
                                                      ports (516), the ports' dequeue, walk and return
                                                      buses (4 x 55), the eight free lists' buses to
                                                      the centre (8 x 51)
   =================================================  ================================================  =======  ========

The side is a multiple of 1.08 um by an odd number, so that it is a
whole number of rows and sites and the mirrored partitions' pins land on
M5 tracks. The least such side over ``2 x 193.968 + 44.8`` is
401 x 1.08 = 433.08 um. The vertical arm is then 45.144 um and the
horizontal arm 228.96 um, in which the fullest cut takes 33 % of the
tracks. The slice grows from 383.4 um to 433.08 um, 28 % in area, because
of the partition's aspect and not of its wires.

2. Floorplan
============

The partitions keep their corners and orientations, the link macros
stand two abreast and two high next to the centre, and the scripts take
every size from the partition's abstract. The run-ahead entry registers
and their clock gates are held in a region found from the placed
partitions: from the vertical arm to the east end of the pin groups of
u_part1 and u_part3, and 10 um clear of either partition edge
(239.112 to 328.824 um by 112.06 to 321.02 um at this side). The
floorplan check adds the square die, the partitions' corners, the link
macros in the vertical arms, the region and its members, and the wires
across nine cuts of the arms against 70 % of the tracks.

3. Trial on the base netlist
============================

The slice netlist of the base RTL (commit 69936c7) was taken through
the new floorplan to global route with the views of the two-channel
partition (runs 70a and 70b). A run-time copy of the netlist ties the
partitions' second read channel inputs low and leaves their second
response channel open. The whole egress block stood in the region. The
figures are listed in the following table.

.. table:: Trial of the new floorplan, base netlist

   ==========================================  ==================
   Figure                                      Runs 70a and 70b
   ==========================================  ==================
   Floorplan and scan checks                   23 passed
   Fullest cut, horizontal arm (x = 194 um)    4,096 nets, 49.1 %
   Fullest cut, vertical arm (y = 101 um)      750 nets, 45.6 %
   Worst slack, placed, ideal clock            -119.5 ps
   Clock latency after the tree (its report)   308.6 to 584.5 ps
   Worst setup slack, global route, SS         -9.0 ps
   Total setup slack, global route             -669 ps
   Worst hold slack, global route, FF          +20.0 ps
   Global route overflow                       79 tracks on 79 edges
   Routing usage, M2 to M7                     20.2 %
   Cell area and utilization, global route     23,752 um2, 22.4 %
   ==========================================  ==================

The worst path is that of the base layouts, from
``u_ctrl.u_credit.credit_ok[4]`` to ``u_ctrl.u_queue_mgr.length[206]``.
All 80 gcell edges of the router's congestion report were horizontal and
lay at x = 327.8 um, y = 150 to 265 um, on the region's east side. There the
fenced egress cells crowd against the wall on their way to the east
edge::

   [INFO GRT-9011] Tightest area (331.7, 181.3) (334.0, 183.5) um: 119% of what detailed routing can fill; 1.1% of the die is above 100%.

The region therefore holds only the entry registers and their clock
gates, and the output registers and everything after them stay free.

The checks that the floorplan check adds were seen to fail. On the
placed database of run 67a the cuts at x = 158.5 um (80.4 %) and
y = 134.0 um (79.5 %) fail and the region is missing, and a copy of run
70a with a taller die, u_part1 moved by 0.432 um, a link macro moved into
the horizontal arm and a region member moved out fails square,
partition_corners, link_macros and run_ahead.

4. Not run
==========

- The two-channel slice netlist, whose queue manager is not yet built,
  was not placed, so the run-ahead region has not held its real members
  and the cut counts lack the second response channel.
- No detailed route, clock tree check or flat timing was run on the new
  floorplan. The tree's latency reaches 584.5 ps in run 70b against the
  limit of 600 ps, which only the clock script on a routed slice can
  judge.
