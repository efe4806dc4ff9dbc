==================================================
150 Cell count by module at synthesis
==================================================

1. Method
=========

``make size-LEVEL`` synthesizes a level with every module kept. Logic is
optimized across the module borders as in the level's own synthesis and
then grouped back into the modules, so the totals equal those of the flat
netlist. The table counts every library cell of each module, macros
included, over all instances of the module, and counts the cells of a
child module under the child only. Flops are the cells that store a
register bit, and registers are named by their variable, with the copies
of a generate loop taken together.

On the base RTL (commit 69936c7) the counts agree with the flat builds of
that commit::

   slice:      cells 138981   registers 20855   (flat synthesis: 138,981 and 20,855)
   partition:  cells 8966     registers 3698    (flat synthesis: 8,966 and 3,698)

The top's own cells include 5,779 inverters on module borders. Synthesis
stores registers in flops that give only QN, and a complement that a
module passes to its parent falls to the parent in the grouping.

2. Slice top, base RTL
======================

The cells of the slice top are listed by module in the following table.
The partitions are black boxes here.

.. table:: Slice top by module, commit 69936c7

   ==================  =========  ========  =======  =======
   Module              Instances  Cells     Flops    Share
   ==================  =========  ========  =======  =======
   tm_queue_mgr        1          47,845    5,552    34.4 %
   tm_link_port        8          19,222    1,704    13.8 %
   tm_free_list        16         11,640    2,032    8.4 %
   tm_ctrl             1          10,668    274      7.7 %
   tm_slice            1          8,775     48       6.3 %
   tm_ingress          1          7,201     4,157    5.2 %
   tm_egress           1          6,319     2,390    4.5 %
   tm_pfc              1          4,662     464      3.4 %
   tm_credit           1          4,399     352      3.2 %
   tm_mgmt             1          4,296     1,220    3.1 %
   tm_ingress_xbar     4          3,237     1,132    2.3 %
   tm_watchdog         1          3,165     544      2.3 %
   tm_admission        1          2,665     259      1.9 %
   tm_scheduler        1          2,519     176      1.8 %
   tm_allocator        1          1,300     342      0.9 %
   tm_walker           1          483       84       0.3 %
   tm_stat_counter     5          373       80       0.3 %
   tm_link_ram         8          95        0        0.1 %
   tm_read_request     4          84        44       0.1 %
   tm_clock_gate       28         32        0        0.0 %
   tm_reset            1          1         1        0.0 %
   Total                          138,981   20,855   100 %
   ==================  =========  ========  =======  =======

The control block (``tm_ctrl`` and the modules below it) holds 109,036
cells, 78 % of the top. The five largest modules spend their cells as
listed in the following table.

.. table:: Largest modules of the top, commit 69936c7

   ==============  ==========  ===========  =======================================================
   Module          Flops       Logic cells  Largest registers (flops)
   ==============  ==========  ===========  =======================================================
   tm_queue_mgr    5,552       42,293       head 1,152, tail 1,152, length 416, added 416,
                                            head_port 192, spliced_head, packet_head and
                                            job_head 144 each
   tm_link_port    1,704       17,518       slot_data 640, slot_entry_addr 360, slot_port 160,
                                            held_data 128, issue_data 128
   tm_free_list    2,032       9,608        fifo 1,024, chain_count 144, fresh 144,
                                            offer_row, chain_head, successor and fetch_row 128 each
   tm_ctrl         274         10,394       lost_part 144, refused_cell 48, released_cell 40
   tm_slice        48          8,727        pfc_xoff 32, c0_prio 12, c0_valid 4
   ==============  ==========  ===========  =======================================================

The queue manager has 7.6 logic cells a flop, and its head and tail
pointers (32 queues, three chains, 12 bits) are 41 % of its flops. A
link port has 10.3 logic cells a flop, and its write slots
(``slot_data``, ``slot_entry_addr`` and ``slot_port``) are 68 % of its
flops. Half the flops of the free lists are their recycle FIFOs. The
flops of ``tm_ctrl`` itself hold released, refused and lost cells, and
the top's own logic includes the border inverters of section 1.

3. Partition
============

The partition is listed in the following table, on the base RTL and on
the two-channel RTL of commit 108df5a.

.. table:: Partition by module

   ==============  =========  =====================  =====================
   Module          Instances  Cells (flops), base    Cells (flops), 108df5a
   ==============  =========  =====================  =====================
   tm_partition    1          5,089 (1,186)          7,843 (2,086)
   tm_sub_bank     4          2,616 (2,512)          2,618 (2,512)
   tm_data_ram     8          1,032 (0)              1,032 (0)
   tm_side_ram     4          212 (0)                212 (0)
   tm_clock_gate   17 and 21  17 (0)                 21 (0)
   Total                      8,966 (3,698)          11,726 (4,598)
   ==============  =========  =====================  =====================

Each data macro wrapper holds its macro and 128 inverters on the read
data. In the two-channel partition the three 512-bit response stages
(``g_channel[*].response_data``, ``check_data`` and ``return_data``)
hold 1,536 of the partition's own 2,086 flops, and ``wr_data_q`` 256.
The sub-banks are registers around the macros, with 106 logic cells.

4. Slice top, two-channel RTL
=============================

The slice top of the two-channel RTL (commit 1af0fbd, which merges the
read channel changes of the control block, the run-ahead buffers and the
partition) is listed in the following table against the base RTL.

.. table:: Slice top by module, commit 1af0fbd

   ==================  =========  ========  =======  =======  =========
   Module              Instances  Cells     Flops    Share    Change
   ==================  =========  ========  =======  =======  =========
   tm_queue_mgr        1          68,442    7,327    34.4 %   +20,597
   tm_egress           1          33,341    13,400   16.8 %   +27,022
   tm_link_port        8          27,494    1,960    13.8 %   +8,272
   tm_free_list        16         12,372    2,032    6.2 %    +732
   tm_ctrl             1          10,172    322      5.1 %    -496
   tm_slice            1          9,579     48       4.8 %    +804
   tm_ingress          1          7,204     4,157    3.6 %    +3
   tm_pfc              1          5,403     464      2.7 %    +741
   tm_mgmt             1          4,946     1,228    2.5 %    +650
   tm_credit           1          4,880     384      2.5 %    +481
   tm_scheduler        1          3,363     332      1.7 %    +844
   tm_ingress_xbar     4          3,232     1,132    1.6 %    -5
   tm_watchdog         1          3,084     544      1.6 %    -81
   tm_admission        1          2,595     259      1.3 %    -70
   tm_allocator        1          1,397     346      0.7 %    +97
   tm_walker           1          560       100      0.3 %    +77
   tm_stat_counter     5          372       80       0.2 %    -1
   tm_read_request     8          152       80       0.1 %    +68
   tm_clock_gate       68         72        0        0.0 %    +40
   tm_link_ram         8          43        0        0.0 %    -52
   tm_reset            1          1         1        0.0 %    0
   Total                          198,704   34,196   100 %    +59,723
   ==================  =========  ========  =======  =======  =========

The top grows by 43 %, to 198,704 cells against the estimate of 175,000,
and its cell area at synthesis from 20,640 um2 to 30,036 um2. Three
modules make 93 % of the growth. The five largest modules spend their
cells as listed in the following table.

.. table:: Largest modules of the top, commit 1af0fbd

   ==============  ==========  ===========  =======================================================
   Module          Flops       Logic cells  Largest registers (flops)
   ==============  ==========  ===========  =======================================================
   tm_queue_mgr    7,327       61,115       head 1,536, tail 1,536, length 416, added 416,
                                            chase_hot 256, head_port 256
   tm_egress       13,400      19,941       run-ahead entries (``g_port[*].g_entry[*].value``)
                                            10,680, port_data 1,024, out_data 1,024
   tm_link_port    1,960       25,534       slot_data 768, slot_entry_addr 432, slot_port 192,
                                            held_data 128, issue_data 128
   tm_free_list    2,032       10,340       fifo 1,024, chain_count 144, fresh 144
   tm_ctrl         322         9,850        lost_part 144, released_cell 80, refused_cell 48
   ==============  ==========  ===========  =======================================================

The queue manager's pointers grow by a third with the fourth chain, and
its logic by 44 %, to 8.3 cells a flop. The egress block is mostly the
run-ahead entries, 40 of 267 bits for each port, with 1.5 logic cells a
flop for the lanes and the head selection. Each link port gains a sixth
write slot.

5. Not run
==========

The partition was counted on its own RTL only, and no count was made of
the layout's repair buffers.
