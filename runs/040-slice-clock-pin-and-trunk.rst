==============================================
040 Slice: clock pin at the corner and trunk
==============================================

1. Clock pin
============

The slice clock pin stands again at the north-west corner, on M7 over
u_part0, at x = 7.056 um. The router reaches it, and its first net runs
straight south on M7 over the partition into the arm, as the floorplan
intends. Run 007 had failed there with DRT-0073 because none of its trial
pins was legal. The trials at x = 2.6 and 7.0 um lie between M7 tracks
(offset 0.016 um, pitch 0.064 um), and neither 0.064 um nor 0.128 um is a
width that the M7 width table allows (0.032, 0.160, 0.288 um and up). Over
a partition the pin has no way down to M6, so a pin that the router cannot
enter along its own track has no access at all.

The trials were made on a reduced layout of the slice outline that holds
u_part0 at its place, one buffer in the arm below the pin and one register,
with the slice's power grid. They are listed in the following table.

.. table:: Clock pin trials

   =======================================  ================================================
   Pin and trunk rule                       Outcome
   =======================================  ================================================
   0.064 um wide, off the tracks            DRT-0073, the port lies on no track
   0.064 um wide, on a track                DRT-0073, no access point
   0.160 um wide, on a track                DRT-0073, no access point
   0.032 um wide, on a track                access found, routed south on M7, no marker
   0.032 um pin, trunk 0.160 um wide        one RECTONLY marker where the wire narrows
   0.032 um pin, trunk at double spacing    no marker on the clock net
   =======================================  ================================================

The pin column is clear of the supply straps. The M7 straps nearest to it
cover x = 2.0 to 3.408 um and start again at 12.8 um, and the M9 straps
cover 5.0 to 6.6 um and 8.2 to 9.8 um. The M8 strap at y = 330 to 334.8 um
crosses the trunk on its own layer. On the whole slice, pin access then
found every pin (``#stdCellPinNoAp = 0``).

The trunk keeps the least width and takes twice the spacing, because M6
and M7 allow no double width and the first wide step breaks RECTONLY at the
one-track pin. This is a deviation from the plan's double width.

2. Clock tree
=============

The trunk is built before the tree. A buffer in the arm below the pin
takes the M7 net from the pin, an M6 and M7 leg runs east along the arm to
a buffer at the centre, and the tree grows below the centre buffer. The
slice netlist of run 5 (123,070 cells) was placed again with the new pin
(WNS -827 ps) and given its tree in four ways. The partitions carried views
written from the routed partition with propagated clocks, whose clock path
inside the partition is 320 to 330 ps at SS. The figures are listed in the
following table, from the timer at SS with 5 % derates and estimated wires.

.. table:: Tree variants on the run 5 netlist

   =======  ==============================================  ===============  ==========  =========
   Variant  Tree                                            Insertion (ps)   Skew (ps)   Pair (ps)
   =======  ==============================================  ===============  ==========  =========
   A        trees on the root and each gated net only       392 to 651       259         123
   B        as A, with a branch for each partition          259 to 820       561         69
   C        trunk, then the whole tree below the root       439 to 556       117         111
   D        as C, with a branch for each partition          462 to 609       130         82
   =======  ==============================================  ===============  ==========  =========

Insertion counts from the corner pin to the registers. For C and D it
includes the partition registers through the partition's own latency, and
for A and B only the top's registers. Pair is the skew between the ingress
crossbar's ``wr_valid`` register and the partition's port register that it
drives, taking the partition's own latency as 330 ps. A branch is a buffer beside a
partition clock pin that drives that pin, the 39 registers that feed the
partition directly and the clock gate of its write data.

Variant C is kept. Built on listed nets (A and B), the tree balances no
gated net and no branch against the rest. In B and D the tree delays the
branch's own registers to the partition's latency, but the root does not
wait for the branches, so D ends above the 600 ps limit. In C the tree taps
each partition clock pin one buffer below the root (at about 227 ps) and
the top registers later, by the latency that the views give. The trunk
takes 167 ps from the pin to the root in this estimate, which counts its
wire at the M5 resistance.

3. Global route
===============

The run went on to global routing, which fails with the congestion of run
007, since the netlist is the same (178,903 overflow tracks, M4 85 % and
M6 89 % used).

4. Not checked
==============

- The trunk was not routed in detail on the slice, because global routing
  fails. Only the reduced layout shows it clean.
- The pair skew of variant C (111 ps) is far above the 30 ps budget, and
  the skew over both levels (117 ps with derates and without reconvergence
  credit) is above 100 ps. The project's flat clock script was not run.
- The committed partition views come from the placed partition and carry no
  clock latency. With them the tree clocks the partition registers about
  330 ps after the top's.
