==========================================
004 Slice: first synthesis
==========================================

1. Result
=========

The slice top, with the control block, was synthesized at the slow corner
with the partition as a black box. It is seven times the planned size and
misses the clock by 737 ps by the synthesis estimate. The figures are
listed in the following table.

.. table:: Slice synthesis

   ==========================  ==============  ==============
   Figure                      Planned         Synthesis
   ==========================  ==============  ==============
   Cells                       18,000          123,767
   Registers                   not planned     17,745
   Area, link macros included  not planned     18,468 um2
   Worst slack (estimate)      0 ps            -737 ps
   ==========================  ==============  ==============

2. Paths
========

The worst paths start at the allocator and end in the link write queues
and the queue length counters, so allocation, link write queueing and the
length update fall into one cycle. The synthesis estimate lists some 55
gates on the worst of them::

   u_ctrl.u_allocator.cell_first[0]$_SDFF_PP0_/QN      85.5
   ...
   u_ctrl.g_link[0].u_link.slot_valid[3]$_SDFFE_PP0P_/D   1672.6   needed at 935.4

The timer of synthesis, with ideal clocks, lists the endpoints below.

.. table:: Worst endpoints in synthesis

   ======================================  ================================================  ==========
   Start                                   End                                               Slack (ps)
   ======================================  ================================================  ==========
   ``u_ctrl.u_walker.position[1]``         ``u_ctrl.g_link[5].u_link.u_ram.u_ram/wdata_in``  -1,189
   ``u_ctrl.u_allocator.cell_first[0]``    ``u_ctrl.u_queue_mgr.length[220]``                -1,175
   ``u_ctrl.u_allocator.cell_first[0]``    ``u_ctrl.g_link[1].u_link.slot_valid[1]``         -1,161
   ======================================  ================================================  ==========

3. Not checked
==============

The cell count could not be split by module, because the netlist is flat
and only registers keep their names. The registers split as 4,096 in the
ingress pipeline, 4,061 in the queue manager, 2,092 in the egress pipeline,
1,488 in the free lists, 1,220 in the management block, 1,132 in the
ingress crossbar and 1,048 in the link ports.
