==============================================
070 Slice: sign-off by groups and own checks
==============================================

1. Result
=========

A whole sign-off run of the slice (``signoff run signoff/tm_slice.toml -j
3``) on the layout of run 053 (RTL 8b4db53) was stopped by the kernel when
the command's own process reached 22 GB beside the layout jobs of other
runs, after lock, size, structure, design, placement, grid, equivalence,
crossings and the RTL comparison. The slice was then judged in groups of
checks, each with an output folder of its own. The verdicts are listed in
the following table.

.. table:: Slice sign-off groups

   ============  ==========  ========  ===============================================
   Check         Layout      Verdict   Figure or reason
   ============  ==========  ========  ===============================================
   lock          053         PASS
   size          053         FAIL      134,950 cells (at most 54,000), 36,000 planned
   structure     053         PASS
   design        053         PASS
   placement     053         PASS
   grid          053         PASS
   equiv         053         PASS      and on the synthesis of RTL c656a1d
   crossings     053         PASS
   rtl           053         FAIL      read as written, the allocator's rank stores
                                       formed 24 loops
   rtl           c656a1d     PASS      7 of 7, with the ranks cleared first
   lvs           053         PASS      metal traced to the cells' pins
   macros        053         PASS
   power         053         PASS      427.3 mW, each partition at 74.26 mW
   bench         053         PASS      15 of 15
   coverage      053         PASS
   parasitics    053         PASS
   corners       053         PASS
   routing       053         PASS
   gatesim       053         PASS      24 of 24, synthesis and final netlists
   ir            053         FAIL      block pins as sources: 39.0 % and 37.2 %;
                                       bump sites: 11.2 % and 9.8 % (at most 2.5 %)
   slack         54b         FAIL      setup -11.8 ps at SS, hold +12.5 ps at FF
   electrical    54b         PASS      13 of 13
   slack         55b         PASS      setup +6.4 ps at SS, hold +21.1 ps at FF
   electrical    55b         PASS      13 of 13
   mutants       main        PASS      26 of 30 (86.7 %), 16 of 20 in control logic
   ============  ==========  ========  ===============================================

The groups drc, clocks, sdc, constrained, exceptions, levels and
goals were still running on layout 053 when these records were written,
and their verdicts are not recorded here.

2. IR drop
==========

The configuration gave no sources, so the first IR run fed each rail at
its block pins on M8 at the die's edge, and the drop read 39.0 % on VDD,
273 mV at a link macro in the north arm. The specification feeds the
slice from bump sites on a 50 um pitch for each rail. With those 56 sites
for each rail as feed points on the M9 straps (commit 0e0d5b5) the run
``--only power,ir`` gave::

   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 11.225 % (at most 2.5), 78.6 mV at u_part0 (79.272, 315.177)
         fail drop/VSS: 9.7687 % (at most 2.5), 68.4 mV at u_part3 (304.128, 68.607)

The worst drop now lies inside the partitions, whose 74 mW each are fed
through M7 straps of 0.544 um on a 10.8 um pitch from M8 straps of 1.6 um
on a 25 um pitch. Wider and denser M7 and M8 straps over the partitions
and source points spread under each bump are the next steps. They were
not run.

3. Own checks
=============

The own checks were run on the routed slice of RTL c656a1d before its
ECO, with the routed partition. Their results are listed in the following
table.

.. table:: Own checks on the routed slice

   ======================================  ============================================
   Check                                   Result
   ======================================  ============================================
   Scan shift, 24 chains                   PASS, 35,078 flops, no mismatch
   Reset, four states                      PASS, 0 unknown samples in slice and partition
   Clock insertion at SS                   FAIL, 614.5 ps at most (limit 600 ps)
   Clock skew at SS                        PASS, 98.7 ps over 35,134 sinks (limit 100)
   Port registers about their mean         PASS, within 19.0 ps of 555.0 ps (limit 30)
   Flat setup, func, SS                    FAIL, -30.7 ps, 886 endpoints, all in u_ctrl
   Flat hold, func, FF                     PASS, +2.0 ps
   Flat setup and hold, shift              PASS, +5,188.8 ps and +2.0 ps
   Floorplan and scan check                PASS, 18 of 18 (SLVT 11.5 % of 161,823 cells)
   ======================================  ============================================

The flat checks first failed to run on the slice, because the layout
tool flattened the partition copies on linking, and now link the
hierarchy (commit 804e8f7). The partitions' registers see the clock 519
to 614 ps after the corner pin, about 350 ps of it inside the partition,
so the top's tree to the partition pins must be shortened by about 15 ps.
