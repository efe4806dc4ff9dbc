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
every size from the partition's abstract. The floorplan check adds the
square die, the partitions' corners, the link macros in the vertical
arms, the run-ahead entries east of the vertical arm, and the wires
across nine cuts of the arms against 70 % of the tracks.

3. Trial on the base netlist
============================

The slice netlist of the base RTL (commit 69936c7) was taken through
the new floorplan to global route with the views of the two-channel
partition (runs 70a and 70b). A run-time copy of the netlist ties the
partitions' second read channel inputs low and leaves their second
response channel open. The whole egress block was fenced in a region over
the pin groups of u_part1 and u_part3 (x = 239.112 to 328.824 um,
y = 112.06 to 321.02 um). The figures are listed in the following table.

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
lay at x = 327.8 um, y = 150 to 265 um, on the region's east side, where
the fenced egress cells crowd against the wall on their way to the east
edge::

   [INFO GRT-9011] Tightest area (331.7, 181.3) (334.0, 183.5) um: 119% of what detailed routing can fill; 1.1% of the die is above 100%.

The two-channel netlist showed the same effect far more strongly
(section 4).

The checks that the floorplan check adds were seen to fail. On the
placed database of run 67a the cuts at x = 158.5 um (80.4 %) and
y = 134.0 um (79.5 %) fail and run_ahead finds no entry cell, a copy of
run 70a with a taller die, u_part1 moved by 0.432 um and a link macro
moved into the horizontal arm fails square, partition_corners and
link_macros, and a copy of run 71d with one entry register moved to
x = 100 um fails run_ahead.

4. Two-channel netlist
======================

The slice netlist of commit 1af0fbd (198,704 cells) was taken to global
route five times with the views of the two-channel partition. The runs
are listed in the following table. Slacks are at SS and hold at FF, and
the latency is the tree builder's, from the corner pin.

.. table:: Two-channel slice to global route

   ===  ===========================================  ========  ===========  ==========  =========  ========
   Run  Change                                       Placed    Latency      Overflow    WNS (ps)   Hold
                                                     WNS (ps)  (ps)         (tracks)               (ps)
   ===  ===========================================  ========  ===========  ==========  =========  ========
   71a  entries fenced over the east pin groups      -417.2    318 to 674   192,367     failed     --
   71b  as 71a, output registers fenced too,         -630.4    291 to 763   193,371     failed     --
        density 0.55, trunk buffer halfway
   71c  no region, density 0.70, trunk buffer        -189.8    286 to 573   5           -18.4      +20.0
        halfway
   71d  entries and output registers fenced to       -624.8    296 to 770   861         --         --
        20 um short of the east edge
   71e  committed scripts, as 71c                    -189.8    286 to 573   5           -18.4      +20.0
   ===  ===========================================  ========  ===========  ==========  =========  ========

In runs 71a and 71b global routing stopped on congestion (GRT-0116),
and run 71d was stopped during the repair behind global routing. The
congestion of runs 71a and 71b formed a band along the east side of the
region, x = 318 to 335 um over its whole height, with the tightest gcell
at 355 to 377 % of what detailed routing can fill::

   [INFO GRT-9011] Tightest area (326.0, 331.7) (328.3, 334.0) um: 377% of what detailed routing can fill; 9.6% of the die is above 100%.

The fence held the 10,680 entry registers west of x = 328.8 um, while
the head selection, the lane selection and the egress port registers
followed the east edge, so every entry output and selection wire
crossed the region's side. The cut at x = 336.1 um carried 8,804 nets
against 8,347 tracks in run 71a and 11,127 in run 71b. The wider region
of run 71d split the entries against both of its walls (x = 239 and
413 um). Without a region (run 71c) the placer put the entries east of
the vertical arm at x = 298 to 385 um, y = 124 to 313 um, the fullest cut
took 69.8 %, and only 5 gcell edges were one track over. The scripts
therefore leave the entries unfenced, and the floorplan check requires
them in the horizontal arm east of the vertical arm.

In run 71a one buffer drove the trunk's east leg of some 320 um::

   [WARNING CTS-0915] 1 clock net(s) may not reach the rails within a pulse, and timing does not show that. The worst is at clk_arm51872: slews of 293 and 289 ps, a pulse of 497 ps.

A second trunk buffer halfway along the leg removed the warning, and with
the placement of run 71c the tree spans 285.8 to 572.7 ps.

The worst path at global route in run 71c lies in the control block,
from ``u_ctrl.u_queue_mgr.dequeued_last[0]`` to
``u_ctrl.g_free[9].u_list.fifo_count[3]``. At placement the worst path
ran from the scheduler's ``sel_valid[7]`` to
``u_ctrl.g_link[7].u_link.held_data[10]`` in the south arm, 24 cells and
1,347 ps with ideal clocks in run 71a, where synthesis already put the
level 153 ps short of the clock.

Run 71e repeated run 71c with the committed scripts and gave the same
figures, which are listed in the following table.

.. table:: Two-channel slice, run 71e

   ==========================================  ==================
   Figure                                      Run 71e
   ==========================================  ==================
   Die                                         433.08 x 433.08 um
   Floorplan and scan checks                   23 passed
   Fullest cut, horizontal arm (x = 216.5 um)  5,825 nets, 69.8 %
   Fullest cut, vertical arm (y = 101.1 um)    1,133 nets, 68.9 %
   Cells placed, utilization                   245,043, 31.2 %
   SLVT share, placed                          10.9 %
   Worst slack, placed, ideal clock            -189.8 ps
   Clock latency after the tree (its report)   285.8 to 572.7 ps
   Worst setup slack, global route, SS         -18.4 ps
   Total setup slack, global route             -3,998 ps
   Worst hold slack, global route, FF          +20.0 ps
   Global route overflow                       5 tracks on 5 edges
   Routing usage, M2 to M7                     29.7 %
   Cell area and utilization, global route     36,474 um2, 34.4 %
   ==========================================  ==================

The placed picture shows the cells in the horizontal arm, densest in
its middle 150 um, the run-ahead buffers in a block east of the centre,
and the outer halves of the vertical arms nearly empty. The cuts that
bind are those next to the centre, at 68 to 70 % in both arms, so the
arms cannot be narrowed, and the slice's size follows from the
partition's aspect.

5. Not run
==========

- No detailed route, clock tree check or flat timing was run on the new
  floorplan. The tree's latency reaches 572.7 ps in the tree builder's
  estimate against the limit of 600 ps, which only the clock script on a
  routed slice can judge.
- The partition views come from the routed partition of commit 108df5a.
