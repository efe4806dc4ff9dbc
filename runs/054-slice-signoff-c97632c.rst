==================================================
054 Slice: routed slice of control commit c97632c
==================================================

1. Result
=========

The RTL of commit c97632c, which gives the wide tail turns of the splice
plan a copy of their append register, was synthesized with four threads
(136,271 cells, 20,254 registers, a worst slack of -314 ps in the
synthesis estimate against -568 ps for commit 8b4db53). With the flow of
run 053 its detailed route stopped with violations (run 54a). Two sites of
padding beside every cell closed it (run 54b), which was finished to GDS
with the partition's GDS merged and judged by the sign-off command's slack
and electrical checks. The runs are listed in the following table, with
the flow's figures after global routing.

.. table:: Slice runs on control commit c97632c

   ===  ======================================  ========  ========  =========  ==========
   Run  Change                                  WNS (ps)  Overflow  Hold (ps)  Violations
   ===  ======================================  ========  ========  =========  ==========
   54a  flow of run 053, one site of padding    -20       6         +20.0      626
   54b  two sites of padding                    -50       35        +13.6      0
   ===  ======================================  ========  ========  =========  ==========

In run 54a the router stopped after three rounds with its violations at
265 to 280 um in x and 165 to 185 um in y, the group of queue manager
cells and repair buffers of run 52d, at a cell density of only 43 to 62 %.
Half of them were end-of-line rules on M2 (267 of the 538 in its report).
The wider padding cost 30 ps at global routing in this pair of runs, and
the route then closed. Global routing of run 54b ended with 35 gcell edges
one track over the reserve, each with free tracks.

2. Routed slice
===============

The figures of run 54b are listed in the following table.

.. table:: Routed slice, control commit c97632c

   ==================================  ==================  ==================
   Figure                              Flow                Sign-off
   ==================================  ==================  ==================
   Setup WNS, func, SS                 -22.8 ps            -11.8 ps
   Setup TNS, func, SS                 -5.1 ns             -0.70 ns
   Setup WNS, func, TT                 --                  +155.2 ps
   Setup WNS, shift, SS                --                  +5,215 ps
   Hold, func, SS                      --                  +34.4 ps
   Hold, func, FF                      +9.4 ps             +12.5 ps
   Router violations                   0                   --
   Cells, fill and taps aside          173,886             --
   Cell area, taps included            22,788 um2          --
   Utilization of the spine            38.5 %              --
   SLVT share                          17.2 %              --
   Wire length                         1,937,509 um        --
   Hold buffers after the tree         10,588              --
   ==================================  ==================  ==================

The sign-off run (``--only slack,electrical -j 2``) took 32 minutes and
ended::

   PASS  electrical   13 of 13 items passed, 1939 s
   FAIL  slack        35 of 36 items passed, 1940 s
         fail setup/func/SS: -0.011772 ns (at least 0), u_ctrl.u_allocator.cell_first[1]$_SDFF_PP0_/QN
         to u_ctrl.g_link[5].u_link.slot_pending[2]$_SDFF_PP0_/D; 259 of 42884 endpoints miss, by 0.7012 ns in all
   figures: period_ns=1 setup_slack_ns=-0.011772 hold_slack_ns=0.012473
   SIGNOFF FAIL tm_slice (not signed off): 1 passed; failed: slack; not run: ...

Hold is met in both modes at every corner (+12.5 ps at FF), and no slew,
capacitance or fanout limit is missed. Setup misses only at SS in the
functional mode, at 259 endpoints.

The floorplan and scan check passed all 18 items on the placed database.

3. Paths
========

The worst path runs from the allocator's ``cell_first[1]`` through 27
cells to ``slot_pending[2]`` of the link port of macro 5 in the south arm,
910 ps of logic and wire. Its capture register gets the clock 84 ps before
the launching one (492 ps against 576 ps after the corner pin), and the
next four paths, from the credit flags and a queue head to the credit
counters, end on registers with the same early clock. With the two clocks
level the worst path would have about 70 ps to spare, so the miss at these
ends comes from the skew of the clock tree and not from the netlist. Why
the tree clocks them early was not traced.

4. Not checked
==============

- Clock, IR drop, routing, DRC and the other sign-off groups were not
  run. The flow's own drop analysis, with its own choice of sources,
  reports 0.194 V on VDD and 0.180 V on VSS, far above the 2.5 % budget.
  This was not followed up.
- The RTL moved on while this run was judged (commits 0937184, 1825b41,
  12eedbd and c656a1d), and that RTL was not laid out.
