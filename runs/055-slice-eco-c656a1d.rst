==================================================
055 Slice: timing repair on the routed slice
==================================================

1. Result
=========

The RTL of commit c656a1d (thermometer-coded link space, one-hot drain
queue, allocator ranks cleared) was synthesized with four threads (135,348
cells, 20,286 registers, a miss of 85 ps in the synthesis estimate) and
taken through the flow of run 054 unchanged (run 55a). It routed without
violations and missed setup by 30.7 ps in the flow's final report. A new
stage, ``make eco-tm_slice``, repairs the routed database on the flow's
extracted parasitics and routes the changed nets again (run 55b). The
slice of run 55b meets setup and hold at sign-off. The runs are listed in
the following table, with the flow's figures on extracted parasitics.

.. table:: Slice runs on control commit c656a1d

   ===  ==================================================  ========  ==========  =========  ==========
   Run  Change                                              WNS (ps)  TNS (ps)    Hold (ps)  Violations
   ===  ==================================================  ========  ==========  =========  ==========
   55a  flow of run 054                                     -30.7     -7,824      +2.0       0
   55b  run 55a and the repair stage                        +6.5      0           +22.2      0
   55c  partition clock pins on the first-level nets        -19.0     -3,435      +10.8      0
   55d  run 55c, both first-level buffers BUFx12f           -15.3     -1,364      +12.7      0
   55e  a buffer of their own for each pair of partitions   -35.8     -20,088     +3.8       27
   ===  ==================================================  ========  ==========  =========  ==========

Run 55e gives the figures after global routing, because its detailed
route left 27 violations at (276, 188) um in the east arm and extraction
then stopped. Runs 55c to 55e change the clock tree only and were not
repaired or judged at sign-off. The committed flow is that of run 55b.

2. Paths and clocks
===================

In run 55a the worst path runs from the free lists' ``lost_part[27]``
through 24 cells of the free count adder to ``free_count[12]``, 936 ps of
logic and wire. Its capture register gets the clock at 549 ps and its
launching one at 555 ps. The 41 worst endpoints capture between 546 and
560 ps, so the early capture of run 054 (492 ps) does not recur, and the
miss is the netlist's.

The project's clock script (``make clock-tree``) gives the following
figures for run 55a, from the corner pin at SS.

.. table:: Clock arrivals of run 55a

   ==============  ======  =======  ========  =======
   Level           Sinks   Min ps   Mean ps   Max ps
   ==============  ======  =======  ========  =======
   top             20,294  542.4    554.0     574.0
   u_part0         3,710   518.6    591.4     613.3
   u_part1         3,710   519.7    592.6     614.5
   u_part2         3,710   519.7    592.5     614.4
   u_part3         3,710   515.8    588.7     610.6
   ==============  ======  =======  ========  =======

Insertion is 614.5 ps, over the 600 ps limit, and skew is 98.7 ps. Each
partition's own tree spreads its registers over 95 ps behind its clock pin,
which the tree reaches at 239 ps through a leaf buffer. Joining each pin
to the net above its leaf buffer (run 55c) brought the east partitions in
by 20 ps but the west ones by 11 ps only, because the west first-level
buffer was a BUFx8. With that buffer a BUFx12f too (run 55d) insertion is
597.0 ps and skew 101.5 ps, the latest east register against the earliest
west one. A separate buffer for each pair (run 55e) did not route. Run
55d is therefore not adopted, and insertion stays over its limit. After
the repair stage (run 55b) the script gives 615.2 ps of insertion, 98.9 ps
of skew and port registers within 19.0 ps of their mean::

   FAIL insertion: 615.2 ps at most, limit 600 ps
   PASS skew: 98.9 ps over 35134 sinks, limit 100 ps
   PASS port_registers: 2199 registers within 19.0 ps of their mean 555.6 ps, limit 30 ps

The figures of runs 55c and 55d come from the same script on their own
netlists and extractions.

3. Repair stage
===============

The stage reads the routed database and the flow's extraction, repairs
setup with a margin of 10 ps and hold with a margin of 20 ps, places only
the new and changed cells with every other cell locked, routes the changed
nets again and adds the fillers. Setup repair resized 779 cells (200 up,
218 down, 361 to another threshold voltage) and added no buffers. Hold
repair added 5,605 buffers and resized 1,663 cells. The wires of 16,155
nets were removed, and the detailed router went from 955 violations to
none in eight rounds. The stage takes about half a minute, and a second
run from a clean build gave the same figures.

4. Sign-off
===========

The slice of run 55b was judged by the sign-off command
(``--only slack,electrical,clocks -j 2``). The slack and electrical checks
ended after 35 minutes::

   PASS  electrical   13 of 13 items passed, 2104 s
   PASS  slack        36 of 36 items passed, 2106 s

The figures are listed in the following table.

.. table:: Slice of run 55b at sign-off

   ==================================  ==================  ==================
   Figure                              Run 54b             Run 55b
   ==================================  ==================  ==================
   Setup WNS, func, SS                 -11.8 ps            +6.4 ps
   Setup TNS, func, SS                 -0.70 ns            0
   Setup WNS, func, TT                 +155.2 ps           +157.5 ps
   Setup WNS, shift, SS                +5,215 ps           +5,234 ps
   Hold, func, SS                      +34.4 ps            +50.9 ps
   Hold, func, FF                      +12.5 ps            +21.1 ps
   Cells, fill and taps aside          173,886             183,561
   Cell area, taps included            22,788 um2          22,835 um2
   ==================================  ==================  ==================

The worst setup path now runs from a queue head (``head[1019]``) to
``u_credit.credit_count[291]``.

5. Not checked
==============

- The clocks check of the sign-off run had not ended after 2 hours, in
  its audit at SS, and was stopped, so it has no verdict.
- Insertion delay is 615.2 ps in run 55b, over the 600 ps limit.
- Hold repair added 5,605 buffers for a margin of 20 ps, where sign-off
  shows 21.1 ps at FF. A smaller margin was not tried.
- Routing, DRC, IR drop and the other sign-off groups were not run.
