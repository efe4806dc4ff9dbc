==================================================
053 Slice: routed slice of control commit 8b4db53
==================================================

1. Result
=========

The RTL of commit 8b4db53, which keeps whether each queue holds cells in a
register, was synthesized with four threads (135,883 cells, 20,242
registers, a worst slack of -568 ps in the synthesis estimate) and taken
through the flow of run 52e unchanged: side 383.40 um, placement density
0.70 with a site of padding beside every cell, a reserve of 25 % on M2 and
10 % above, and 100 rounds of global routing. Global routing ended with 8
gcell edges one track over the reserve, each with free tracks, and the
detailed router closed without violations in about a minute. The slice
was finished to GDS with the partition's GDS merged (the cell
``tm_partition`` of the final GDS holds the routed partition) and judged by
the sign-off command's slack and electrical checks. The figures are listed
in the following table.

.. table:: Routed slice, control commit 8b4db53

   ==================================  ==================  ==================
   Figure                              Flow                Sign-off
   ==================================  ==================  ==================
   Setup WNS, func, SS                 -47.2 ps            -43.8 ps
   Setup TNS, func, SS                 -28.3 ns            -17.8 ns
   Setup WNS, func, TT                 --                  +159.9 ps
   Setup WNS, shift, SS                --                  +5,239 ps
   Hold, func, SS                      --                  +24.6 ps
   Hold, func, FF                      +4.5 ps             +4.2 ps
   Router violations                   0                   --
   Cells, fill and taps aside          173,453             --
   Cell area, taps included            22,689 um2          --
   Utilization of the spine            38.4 %              --
   SLVT share                          18.1 %              --
   Wire length                         1,850,159 um        --
   Hold buffers after the tree         12,068              --
   ==================================  ==================  ==================

The sign-off run (``--only slack,electrical -j 2``) took 36 minutes and
ended::

   PASS  electrical   13 of 13 items passed, 2071 s
   FAIL  slack        35 of 36 items passed, 2073 s
         fail setup/func/SS: -0.043845 ns (at least 0), u_ctrl.lost_part[81]$_SDFF_PP0_/QN
         to u_ctrl.free_count[12]$_SDFF_PP1_/D; 1233 of 42860 endpoints miss, by 17.81 ns in all
   figures: period_ns=1 setup_slack_ns=-0.043845 hold_slack_ns=0.004219
   SIGNOFF FAIL tm_slice (not signed off): 1 passed; failed: slack; not run: ...

Hold is met in both modes at every corner, and no slew, capacitance or
fanout limit is missed. Setup misses only at SS in the functional mode.

The floorplan and scan check passed all 18 items on the placed database.

2. Paths
========

The worst path runs from the free lists' registered lost cells
(``u_ctrl.lost_part[81]``) through 40 cells of the free count adder to
``u_ctrl.free_count[12]``, 831 ps of logic and wire after the clock
reaches the register at 587 ps. The next ones run from the queue heads to
the credit counters (``u_ctrl.u_queue_mgr.head[*]`` to
``u_ctrl.u_credit.credit_count[*]``). Both lie inside the control block,
so the remaining miss is the netlist's. The clock reaches the registers
about 590 ps after the corner pin at SS, and the flow's skew report gives
602 ps for the latest one, against the plan's limit of 600 ps.

3. Not checked
==============

- Clock, IR drop, routing, DRC and the other sign-off groups were not
  run. The flow's own drop analysis, with its own choice of sources,
  reports 0.187 V on VDD and 0.178 V on VSS. That is no sign-off figure,
  but it is far above the 2.5 % budget and was not followed up.
- The RTL moved on while this run was judged (commits 5f56a7c and
  c97632c), and run 054 lays out commit c97632c.
