==========================================
005 Slice: first placements
==========================================

1. Result
=========

The slice top was floorplanned and placed with the partitions as hard
blocks, timed by views written from the placed partition of run 001. The
floorplan and scan check passes all 18 items, and the flow's gate finds no
unconstrained endpoint, illegal macro or unconnected supply. Timing misses
by far, in the control block. The figures are listed in the following
table.

.. table:: Slice placements

   ===  =================================  =========  ============  ===========  ========  ======
   Run  Change                             WNS (ps)   TNS (ns)      Utilization  Cells     SLVT
   ===  =================================  =========  ============  ===========  ========  ======
   5a   first run                          -882       -3,398        61.5 %       144,037   12.5 %
   5b   scan ports, no outside time        -1,249     -3,850        62.1 %       146,491   12.8 %
   ===  =================================  =========  ============  ===========  ========  ======

Utilization is taken over the spine's free area of 30,833 um2. Both runs
start from the same RTL. Synthesis misses this clock by more than a
cycle, and it then aims at what it can reach, so its netlist moved with the
small change of the scan budgets in run 5b.

2. Paths
========

Run 5a ended its worst paths in the control block, as listed in the
following table.

.. table:: Worst placed paths, run 5a

   ==========================================  =============================================  ==========
   Start                                       End                                            Slack (ps)
   ==========================================  =============================================  ==========
   ``u_ctrl.u_allocator.cell_first[0]``        ``u_ctrl.free_count[12]``                      -882
   ``u_ctrl.u_queue_mgr.next_chain[32]``       ``u_ctrl.u_scheduler.sel_cell[5]``             -877
   ``u_ctrl.u_allocator.cell_first[0]``        ``u_ctrl.g_link[2].u_link.slot_valid[2]``      -834
   ``u_ctrl.g_link[5].u_link.slot_valid[0]``   ``u_mgmt.inject_link``                         -360
   ==========================================  =============================================  ==========

Of the 400 worst endpoints, 182 lie in the link write queues, 73 in the
flow control counters, 56 in the scheduler's selection, 50 in the free
lists and 26 in the queue manager. No path of the ingress and egress
pipelines, the crossbars or the read requests is among them. The worst
path has some 50 cells after the allocator's register::

   u_ctrl.u_allocator.cell_first[0]$_SDFF_PP0_ (clock to output)
   ...
   u_ctrl.free_count[12]$_SDFF_PP1_/D     arrival 1823.7   required 941.5   slack -882.2

These paths need pipelining in the RTL. Layout repair cannot recover
close to a cycle.

The chain output ``scan_out[11]`` also missed by 351 ps in run 5a. A
partition's chain may end 770 ps after the clock and still has to cross
the spine, while the slice gave its scan ports 500 ps outside. The scan
ports move only in shift mode, so run 5b gave them no time outside the
slice. The early sign-off run then refused a budget of 0 ps, and the SDC
now gives them 50 ps.

3. Not checked
==============

Clock tree, routing, DRC and IR drop were not run on the slice. The
partition's timing view comes from its placed database with ideal clocks,
so the slack across the partition pins is an estimate.
