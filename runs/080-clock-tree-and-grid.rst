==================================================
080 Partition clock tree and slice power grid
==================================================

1. Result
=========

Two changes closed the slice's clock insertion and IR drop. The
partition's clock tree is built from LVT buffers (commit b44333e, run 63),
and the slice's M8 and M9 mesh covers the die with 2.0 um straps fed from
16 um bump pads (commit d754ff2). The slice was taken through the flow
and its repair stage with both (runs 56a and 56b, RTL c656a1d, synthesis
netlist of run 55). The figures are listed in the following table.

.. table:: Slice before and after

   ====================================  ==================  ==================
   Figure                                Run 55b             Run 56b
   ====================================  ==================  ==================
   Setup WNS, func, SS, sign-off         +6.4 ps             +9.0 ps
   Hold, func, FF, sign-off              +21.1 ps            +20.8 ps
   Clock insertion, corner pin to sinks  615.2 ps            529.1 ps
   Clock skew, all 35,134 sinks          98.9 ps             65.1 ps
   Port registers about their mean       19.0 ps             12.9 ps
   IR drop, VDD and VSS, sign-off        11.2 % and 9.8 %    1.73 % and 2.16 %
   Flat setup, both levels, SS           not run             +3.3 ps
   Flat hold, both levels, FF            not run             +12.6 ps
   Power, uniform run, TT                427.3 mW            426.6 mW
   ====================================  ==================  ==================

Run 55b's IR drop was measured on the layout of run 53, which had the same
grid. The flat figures of record 070 (-30.7 ps and +2.0 ps) came from the
flow's layout before the repair stage, because the own checks read the
unrepaired results. They now read the repaired layout (commit 1935a1f).

2. Partition clock tree
=======================

The routed partition of run 62 clocked its 12 macros 281 to 300 ps after
its clock pin and its registers 330 to 376 ps after it. The slice adds
239 ps up to the partition pins, so its latest sinks were those
registers, at 615 ps. The flow's tree had nine levels and 167 buffers.
With ``CTS_BUF_LIST`` set to the LVT BUFx4, BUFx8 and
BUFx12f, the routed partition of run 63 clocks its macros 218 to 233 ps
and its registers 250 to 281 ps after the pin. The arrivals at the
registers of the routed partition are listed in the following table, from
a histogram in 10 ps bins at SS.

.. table:: Partition register arrivals behind the clock pin

   =======  ===================  ===================
   Run      Most registers       Latest register
   =======  ===================  ===================
   62       340 to 370 ps        376.4 ps
   63       260 to 280 ps        281.4 ps
   =======  ===================  ===================

Setting the clock wires to M5's resistance for the tree builder gave the
same tree as the default estimate, so only the buffers changed. The
partition's whole sign-off run passed (run 63, SIGNOFF PASS, 27 passed)
with setup +40.3 ps at SS and hold +12.1 ps at FF, against +18.8 ps and
+12.5 ps in run 62. Its IR drop is 0.223 % on VDD and 0.198 % on VSS,
worst at leaf clock buffers, and its clock slew at TT is 35.8 ps.

The slice's tree script was not changed. It taps the partition pins so
that their registers meet the top's, and the clock script gives::

   PASS insertion: 529.1 ps at most, limit 600 ps
   PASS skew: 65.1 ps over 35134 sinks, limit 100 ps
   PASS port_registers: 2199 registers within 12.9 ps of their mean 513.9 ps, limit 30 ps

3. IR drop
==========

The sign-off IR run of layout 053 put its worst drop, 78.6 mV, in the
partitions, and 20 to 42 mV (3 to 6 %) on the spine's cells. The
solver loads a hardened block at the centre of each of its supply pin
shapes, so each partition's 106 mA entered at x = 79.3 um on its 25 M6
pins and rose through one column of M7 straps. The spine's drop came
from the M8 and M9 straps, 1.6 um wide on a 25 um pitch at 0.40 ohm a
square.

The grid was then rebuilt on the routed layout of run 53 in a separate
session and solved with the cell powers of that sign-off run. The same
session with the old grid and the old bump points gave the sign-off
figure exactly. The estimates on VDD are listed in the following table.

.. table:: VDD drop estimates on layout 053

   ==================================================================  ========
   Grid and feed                                                       Drop
   ==================================================================  ========
   Old grid, one point a bump (the sign-off run)                       11.22 %
   M8 and M9 of 2.0 um on a 6.0 um pitch, 16 um pads                   1.82 %
   As above, with the M7 straps over the partitions on a 5.4 um pitch  1.68 %
   ==================================================================  ========

The denser M7 gained little and takes routing from the top, so it was
not adopted. Splitting the partition's M6 pins into 10.8 um pieces in a
copy of its abstract, so that the solver loads the block along its pins,
halved the estimate (0.96 %). That shows that the remaining drop is
mostly the solver's lumping of the block's current, but the committed
abstract keeps the pins whole.

On the routed slice of run 56b the sign-off run gave::

   PASS  power        3 of 3 items passed
   FAIL  ir           2 of 3 items passed
         fail pending/*: nothing fails under the pending row tm_slice:ir: remove the row
   Percentage drop  : 1.73 %   (VDD, 12.1 mV)
   Percentage drop  : 2.16 %   (VSS, 15.1 mV)

The row was removed. The first attempt of that run stopped on a feed
point that lay between straps, because the grid generator centres the
first strap, a VSS one, on the offset. The generator of the bump points
follows that now.

4. Layout
=========

Global routing of run 56a ended with an overflow of 2 and setup at
-42.5 ps. Detailed routing left no violation, and the flow ended at
-28.0 ps, TNS -2.45 ns. The repair stage resized 2,605 cells, added
4,474 hold buffers, and routed the changed nets again without violations
(run 56b, +3.3 ps in the flow's report).

5. Sign-off groups on run 56b
=============================

The slice was judged in groups of checks, because a whole run does not
fit in memory beside other jobs. The verdicts are listed in the following
table.

The verdict lines of the timing and DRC groups were::

   PASS  electrical   13 of 13 items passed, 2112 s
   PASS  slack        36 of 36 items passed, 2114 s
   PASS  drc          3 of 3 items passed, 5549 s
         note: the deck ran on 305 of the die's 1521 windows; --seed draws others
         note: 335383 markers lie in 13 rules that stock blocks break too, and are not judged
   OPEN  size         1 of 2 items passed, 39 s
         fail cells: 1.3475e+05 cells (at most 54000), buffers and ties aside; 36000 planned

.. table:: Slice sign-off groups, run 56b

   ============  ========  =====================================================
   Check         Verdict   Figure or reason
   ============  ========  =====================================================
   lock          PASS
   size          OPEN      134,750 cells (at most 54,000), pending row tm_slice:size
   design        PASS
   structure     PASS
   equiv         PASS
   placement     PASS
   grid          PASS
   crossings     PASS
   macros        PASS
   lvs           PASS      metal traced to the cells' pins
   rtl           PASS      7 of 7
   gatesim       PASS      24 of 24
   slack         PASS      setup +9.0 ps at SS, hold +20.8 ps at FF
   electrical    PASS      13 of 13
   power         PASS      426.6 mW
   ir            PASS      1.73 % and 2.16 % (the row still pending failed the run)
   routing       PASS      6 of 6, no router marker, no open or short
   parasitics    PASS
   corners       PASS
   drc           PASS      305 of 1,521 windows drawn by the check, no judged marker
   bench         PASS      12 runs, on commit d9df968
   coverage      PASS      99.40 % of lines, 98.68 % of branches, on d9df968
   mutants       PASS      26 of 30, 19 of 20 in control logic, on d9df968
   goals         PASS      5 of 5, with the bench in the same run
   levels        PASS      the partition's whole run of run 63
   antenna       N/A       the kit has no antenna rules
   frozen        N/A       nothing frozen
   rebuilt       N/A       no rebuilt view listed
   faults        N/A       no fault listed
   ============  ========  =====================================================

6. Not checked
==============

- The first run of the remaining groups was stopped by the kernel when
  memory ran out beside a mutant build, after lvs.
- The groups clocks, sdc, constrained and exceptions have no verdict on
  run 56b. Each audits the constraints port by port at SS, about 2,250
  ports in 2 h 55 min for mode func, and had begun mode shift when the
  runs were stopped. The project's clock script covers insertion, skew
  and port registers, and the netlist-stage sdc, constrained and
  exceptions checks pass in continuous integration (20, 12 and 3 items).
- DRC ran on 305 of the die's 1,521 windows, as the check draws them.
- A whole sign-off run of the slice has not been made, so the slice has
  no verdict of one run.
