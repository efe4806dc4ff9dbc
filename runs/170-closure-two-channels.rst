==================================================
170 Closure of both levels with two read channels
==================================================

1. Layouts
==========

Both levels were laid out from the RTL with eight read channels, the
two-grant scheduler and the link write queue of eight entries (commit
ed14f99). The partition's RTL is the same as in record 130. Run 69 is the
partition and runs 72a and 72b are the slice, all at eight threads. The
figures are listed in the following table, from the flow's final report
at SS and the floorplan check.

.. table:: Layouts of commit ed14f99

   ====================================  ==================  ==================
   Figure                                Run 69, partition   Run 72b, slice
   ====================================  ==================  ==================
   Cells at synthesis                    11,726              195,518 (top)
   Cells placed, fill aside              18,696              239,984
   Utilization of the free core          53.0 %              30.8 %
   SLVT share                            1.0 %               10.4 %
   Setup, flow's final report            +26.6 ps            +9.4 ps
   Hold, flow's final report             --                  +22.4 ps
   DRC after routing                     0                   0
   ====================================  ==================  ==================

Run 72a, at commit df605c0, left 319 router violations on the slice,
all at its east edge: 203 of end-of-line keep-out, 62 of corner spacing
and 54 of end-of-line spacing. Each lay between an M4 pin of the egress and credit ports (``eg_*``,
``cr_prio``) and VDD at x = 432.54 um. The M5 core straps started 0.3 um
inside the die on a 5.4 um pitch, so on the 433.08 um die the last strap
stood at x = 432.3 um, and its via stack down to the rails met the pins.
The straps now start 3.084 um inside (commit 6cbd6a9), which leaves the pins' tracks clear, and run 72b routed with no
violation. Setup and hold stayed within about 1 ps of run 72a (+10.4 ps and
+21.6 ps).

2. Clock insertion
==================

On run 72b the project's clock script failed::

   FAIL insertion: 715.1 ps at most, limit 600 ps
   PASS skew: 99.4 ps over 53185 sinks, limit 100 ps

Arrivals along the tree were read from the timer at SS on the routed
slice. The trunk reached the output of the centre buffer at 200.1 ps
(36.2 ps to the corner buffer, 131.7 ps out of the midway buffer). The
partitions' clock pins came at 383 to 396 ps, 190 ps after the root,
and the partitions' registers 300 ps after their pins. The tree's first
level below the root was two BUFx2 and one BUFx24 of RVT. The slice's
tree script sets CTS_ARGS, which replaces the flow's arguments, so the
tree took the default cells and not the LVT list that the partition
uses.

The variants that were tried are listed in the following table. Runs
76a to 76e were made in a separate build folder at six threads, runs 77
and 78 in the project's at eight. Insertion and skew come from the clock
script on the routed layouts, or from the tree builder's own estimate
where the run stopped after the tree.

.. table:: Clock tree variants

   =====  =================================================  ==================  =========  =======
   Run    Variant                                            Insertion (ps)      Skew (ps)  Setup
   =====  =================================================  ==================  =========  =======
   72b    default tree cells                                 715.1               99.4       +9.4
   76a    slice tree of LVT BUFx4 to BUFx16f, BUFx16f root   595.5, estimate     --         --
   76b    as 76a, and the same cells in the partition        582.4, estimate     --         --
   76c    as 76b, routed                                     596.0               101.6      +16.5
   76d    as 76c, trunk legs 0.160 um wide, partition        636.8               114.8      -18.3
          skew limit 45 ps
   77     as 76c, slice skew limit 25 ps                     617.9               104.1      +9.3
   76e    as 76c, two BUFx4 before each partition SRAM       459.9, partition    200.4      -110
          clock pin                                          alone
   76f    as 76c, partition SRAM clock pins off the tree,    256.5, estimate,    --         --
          then on the nearest free-running leaves            partition alone
   78     as 76c                                             596.0               101.6      +16.5
   =====  =================================================  ==================  =========  =======

The LVT cells took 94 ps off the slice's estimate (run 76a). The
partition's root and trunk cells took 8 ps off its latest register and
left its spread of SRAMs against registers in place (run 76b). The
wider trunk legs lowered their wire delay from 22 and 26 ps to 12 and
14 ps, but their capacitance slowed the trunk buffers from 37 to 44 ps,
so the root came only 9 ps earlier. The partition's tree built with a
skew limit of 45 ps then reached its registers 343 ps after the pin,
against 296 ps (run 76d). Delaying the SRAM clocks inside the partition
packed buffers beside the SRAM pins, where the router still had 1,102
violations in its fifth iteration and cleared them only in its ninth,
and the partition's latest sink came at 460 ps (run 76e). Taking the SRAM clock pins off the net during the tree build and hanging
them on the nearest leaf of the free-running clock afterwards let the
partition's register tree reach 232.9 to 256.5 ps in the tree builder's
estimate, but the SRAM pins lay up to 81 um from such a leaf, and the
partition's global route then failed on congestion (run 76f), so the
variant was not taken further. Runs 76c and 78 gave the same figures, and run
78 is the layout of the sign-off runs (commit 03ae247). Its clock script
gives::

   level            sinks    min ps   mean ps    max ps
   top              34745     555.5     570.4     596.0
   u_part0           4610     499.9     551.4     581.8
   all              53185     494.3     562.7     596.0
   port registers    2199     555.5     564.6     583.0
   PASS insertion: 596.0 ps at most, limit 600 ps
   FAIL skew: 101.6 ps over 53185 sinks, limit 100 ps
   PASS port_registers: 2199 registers within 18.4 ps of their mean 564.6 ps, limit 30 ps

The skew is open by 1.6 ps. Its earliest sinks are the partitions' SRAMs,
which the partition's tree clocks 214 to 220 ps after its pin against
251 to 296 ps for its registers, and its latest are top registers, which
the slice's tree places 14 ps after the partitions' latest registers.
The partition alone reads 214.2 to 296.0 ps (81.8 ps of skew) on its
layout of run 78. A tree that clocks the SRAMs with the registers, or a
root with dedicated branches to the partition pins and a delayed root
for the top's registers, was not tried.

3. Gate-level runs
==================

The partition's whole sign-off run 74 (commit ed14f99) failed only in
gatesim, 0 of 24 items::

   fail synth/test=uniform,seed=1: fails from seed1, seed3, ones: %Error: tm_egress.sv:331:
   Assertion failed in tm_slice_tb.dut.u_egress.g_port[0].buffer_overflow

The gate-level runs start from random states (seeds 1 and 3, all ones).
The run-ahead buffer's assertion is disabled while the slice's reset is
low, but that reset comes from a synchronizer that itself starts random
and high, so the assertion judged random buffer contents at the first
edge. The slice's run 75 on layout 72b failed gatesim the same way on the
partition's ``one_request`` assertion (seeds 3 and ones), and it was
stopped once the layout was to change. The testbench now holds the
design's assertions off until its first reset has ended (commit
3244959). A gatesim check of the partition alone then passed 24 of 24
items, and the twelve bench runs pass.

4. Sign-off runs
================

The whole sign-off runs with ``--record`` on the layouts of run 78 are
runs 79 (partition) and 80 (slice), at commit 03ae247, each with ``-j 4``
beside the other. The partition's run took 19 minutes and ended::

   SIGNOFF PASS tm_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are setup +62.5 ps at SS, hold +13.4 ps at FF, IR drop
0.214 % on VSS, 76.2 mW in the uniform run at TT, 11,714 cells at
synthesis and 22,238 timed endpoints. Its mutant check caught 27 of 30
and 19 of 20 in control logic, and coverage reached 100 % of lines and
branches.

The slice's run was stopped after 4 h 20 min, when every check but the
constraint audits of the clocks, sdc, constrained and exceptions checks
had ended. The audit of mode shift had run for 1 h 32 min, and that of
mode func had not started, so the run could not end within the time
left. It wrote no verdict and recorded no figures. Of the checks that
ended, all passed but the mutant check (lock, size, design, structure,
equiv, bench, coverage, rtl, grid, placement, gatesim with 24 of 24
items, crossings, electrical, parasitics, slack with setup +26.1 ps at SS
and hold +20.9 ps at FF, corners, drc and lvs). The macros, routing,
power and ir checks had not reported. The mutant check failed, 25 of 30
caught in the draw over all modules against the bar of 85 %::

   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The survivors of the draw over all modules are mutants 1 (a link port's
push ordering), 3 (the second grant of queue 30), 12 (the allocator's
error injection), 15 (the credit comparison of queue 31) and 17 (argued
equivalent in the testbench description, section 3.1), and of the
control draw mutants 98 (proved equivalent by ``make formal``), 100 and
109 (a free list's fetch at the bottom of its chain) and 106 (a link
port's slot choice), which the link space case caught when the write
queue held fewer entries.

Cases for the survivors were added to the bench after these runs
(Slice Testbench, sections 2.13 to 2.15 and 3.6 to 3.8), and the mutant,
bench and coverage checks alone were run again with it, each with its
own output folder. Run 82 is the partition's, on the bench of commit
3c6b6ce, and run 83 the slice's, on the bench of commit 3fe193e. Their
verdicts are listed in the following table.

.. table:: Mutant checks with the new bench

   ======  =============  ======================  ======================  ==========================
   Run     Level          Draw over all modules   Control draw            Survivors
   ======  =============  ======================  ======================  ==========================
   79      tm_partition   27 of 30 (90 %)         19 of 20 (95 %)         0, 9, 25, 102
   82      tm_partition   30 of 30 (100 %)        19 of 20 (95 %)         102
   80      tm_slice       25 of 30 (83.3 %)       16 of 20 (80 %)         1, 3, 12, 15, 17, 98, 100,
                                                                          106, 109
   83      tm_slice       28 of 30 (93.3 %)       16 of 20 (80 %)         1, 17, 98, 100, 106, 109
   ======  =============  ======================  ======================  ==========================

Both bars (85 % and 70 %) are met in runs 82 and 83, and the bench,
coverage and mutant checks passed in both. They are not whole sign-off
runs.

5. Cells by module
==================

Run 81 is the synthesis that keeps every module (``make size``), on the
RTL of commit ed14f99. Its totals equal the flat synthesis: 195,518 top
cells with 34,737 flops, and 11,726 partition cells with 4,598 flops.
The largest units against run 150 (commit 1af0fbd) are listed in the
following table.

.. table:: Top cells by module, runs 150 and 81

   ======================  ===========  ===========
   Module                  Run 150      Run 81
   ======================  ===========  ===========
   tm_queue_mgr            68,442       57,355
   tm_link_port, 8         27,494       34,990
   tm_egress               33,341       33,542
   tm_free_list, 16        12,372       12,231
   tm_slice, own logic     9,579        10,319
   tm_ctrl, own logic      10,172       9,695
   tm_ingress              7,204        7,205
   ======================  ===========  ===========

The link ports grew by 7,496 cells with the write queue of eight
entries (1,024 data flops a port, and comparators for each entry). The
queue manager shrank by 11,087 cells once each head register took its
chase result from one source, selected by egress port and chain parity,
in place of eight.

6. Rebuild from a fresh clone
=============================

A fresh clone of commit dbf4f36, whose flow and RTL are those of commit
03ae247, was built with an empty build folder by following the README:
``make synth-tm_partition``, ``make final-tm_partition
views-tm_partition`` and ``make check-tm_partition`` at two threads,
``make bench`` with three, and ``make eco-tm_slice`` at four. The
partition's and the slice's final DEF were identical to those of run 78
but for their header lines, the floorplan check passed 18 items, and all
twelve bench runs passed. Threads from two to eight therefore give the
same layouts. The fresh clone's sign-off runs were not made.

7. Not checked
==============

- The clock variants 76a to 76f were judged in a separate build folder
  and were not taken through sign-off.
- The wider trunk legs of run 76d were not checked for DRC at sign-off.
