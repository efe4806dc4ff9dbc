==============================================
041 Slice: placement of the shortened control
==============================================

1. Result
=========

The slice was synthesized and placed from the RTL of commit 953c0f7, in
which the splice loop and the queue view are registered (run 41), and again
from commit d7dbebe (run 42). The worst slack improved by 210 ps against
run 40a and the total by half, but the control block grows and still misses
the clock by far. The figures are listed in the following table.

.. table:: Slice before and after the control changes

   ==========================  ==============  ==============  ==============
   Figure                      Run 40a         Run 41          Run 42
   ==========================  ==============  ==============  ==============
   Cells in synthesis          123,070         127,845         131,118
   Registers                   17,745          18,841          19,245
   Worst slack, synthesis      -1,778 ps       -1,132 ps       -1,368 ps
   Worst slack, placed         -827 ps         -744 ps         -617 ps
   Total slack, placed         -3,139 ns       -1,812 ns       -1,559 ns
   Cells placed                145,333         149,849         151,972
   Cell area placed            19,037 um2      19,875 um2      20,188 um2
   ==========================  ==============  ==============  ==============

2. Paths
========

Every one of the 3,000 worst endpoints lies in the control block. Their
classes are listed in the following table, each with its worst path.
Levels count the cells on that path.

.. table:: Worst placed paths, run 41

   ==========================================  ============================================  ==========  ======
   Start                                       End                                           Slack (ps)  Levels
   ==========================================  ============================================  ==========  ======
   ``u_ctrl.u_queue_mgr.head[*]``              ``u_ctrl.u_scheduler.sel_cell[*]``            -744        47
   ``u_ctrl.g_link[*]`` macro ``rdata_out``    ``u_ctrl.lost_step[*]``                       -644        51
   ``u_ctrl.u_scheduler.sel_cell[*]``          ``u_ctrl.g_link[*].u_link.slot_valid[*]``     -643        47
   ``u_ctrl.u_scheduler.sel_cell[*]``          ``u_ctrl.g_free[*].u_list.walk_room``         -616        54
   ``u_ctrl.u_scheduler.sel_cell[*]``          ``u_ctrl.u_pfc.count[*]``                     -568        48
   ``u_ctrl.u_queue_mgr.head[*]``              ``u_ctrl.u_credit.credit_count[*]``           -511        52
   ``u_ingress.i0_dest[*]``                    ``u_ctrl.u_admission.drop_count[*]``          -463        33
   ==========================================  ============================================  ==========  ======

In run 42 the worst selection path is unchanged at -617 ps, and the
release paths start at the drain walker (``u_ctrl.u_walker.remaining[*]``,
-539 ps, 51 cells). The allocator's ``prev_same_queue`` reaches the link
write queues through only 24 cells in 1,391 ps, so wire from the centre to
the link ports in both vertical arms takes most of that cycle.

The selection is one cycle of some 47 cells after the queue heads, and the
release of the selected cell into the free lists, the link write queues
and the flow control and credit counters is another of about 50. The
parity check behind the link macros adds 51 cells to the macro's 218 ps.
Each of these needs a register in the RTL. Layout repair recovers little
more than 100 ps of them.

3. Not checked
==============

The clock tree and routing were not run on this netlist, since it cannot
route at this size (run 040).
