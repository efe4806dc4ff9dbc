.. ============================================================================
.. integration.rst -- integration notes for the chip
.. ============================================================================

==================================================
Filefish-TM Integration Notes
==================================================

--------------------------------------------------
1. Design
--------------------------------------------------

Filefish-TM is one slice of the switch's traffic manager. The chip
carries 32 slices, and each slice serves four ingress and four egress
MACs of 200GbE. The slice is a hard macro of two levels, the top
``tm_slice`` and four placements of the buffer partition
``tm_partition``. It has one clock, ``clk``, at 1.0 GHz, and one
synchronous reset, ``rst_n``. Its ports and registers are specified in
the Filefish-TM Interface Specification, and its floorplan and clocking
in the Filefish-TM Slice Specification.

--------------------------------------------------
2. Clock and Port Budgets
--------------------------------------------------

``clk`` enters on M7 at the north edge, 7.04 um from the NW corner,
from the chip clock spine tap that the slice shares with its
neighbour. The chip balances the slice's clock tree with its
neighbour's from that tap, so the slice's own insertion delay is not
seen at its ports. The measured arrivals are listed in the following table, from the
project's clock script on the routed slice of run 135 (RTL of commit
3914713) at SS.

=============================================  ====================  ==========
Figure                                         Run 135               Limit
=============================================  ====================  ==========
Insertion, corner pin to every sink            476.2 to 565.0 ps     600 ps
Mean arrival at the 2,199 port registers       522.7 ps
Port registers about that mean                 18.3 ps               30 ps
Skew over all 53,458 sinks, both levels        88.9 ps               100 ps
=============================================  ====================  ==========

The slice's trunk and tree are built of SLVT buffers. The earliest sinks
are the partitions' SRAM clock pins, which each partition's tree clocks
about 35 ps ahead of its earliest registers, and the latest are the
partitions' latest registers. The slice's ECO stage drives each
partition's clock pin through the RVT twin of its leaf buffer, which
clocks every sink of the partition about 11 ps later at SS.

The port budgets (Filefish-TM Interface Specification, section 2) count
from the mean clock arrival at the slice's port registers, because the
chip balances the slice's tree with its neighbour's. The constraints of
both levels refer every input and output delay to the register clock pin
nearest that mean, and every port register must arrive within 30 ps of
it. The chip must therefore launch and capture the neighbouring MAC
registers against the same mean arrival, which was 522.7 ps behind the
corner pin in run 135. Counted from the corner pin instead, the
``pfc_`` and ``eg_`` budgets could not be met. Minimum delays are 0 ps
on every port, so hold at the MAC registers rests on the same balance.

The partition ports are budgeted in the same way, against the mean clock
arrival at the partition's own registers. Every partition data port is
registered at its pin, so the partition keeps 320 ps of each cycle
(1,000 ps less 650 ps and 30 ps of uncertainty) and the top the rest.
The budgets are listed in the following table. Inputs are driven by a
BUFx4 of the kit and outputs load 2 fF.

=================================  ======  ================  ==========
Ports                              Mode    Max delay         Min delay
=================================  ======  ================  ==========
``wr_``, ``rd_``, ``rst_n``        func    650 ps input      0 ps
``rsp_``                           func    650 ps output     0 ps
``scan_en``, ``scan_in``           func    200 ps input      0 ps
``scan_out``                       func    200 ps output     0 ps
Every port                         shift   4,000 ps          0 ps
=================================  ======  ================  ==========

--------------------------------------------------
3. Reset
--------------------------------------------------

``rst_n`` must be driven by the chip reset, synchronous to ``clk`` and
held low for at least 16 cycles. Its pin lies on M5 on the north edge at
the middle of the vertical arm, and its input budget is 500 ps. It is
registered next to its pin and again inside each partition, and every
valid bit is cleared in the first cycle in which reset arrives, so the
16 cycles leave a wide margin for the chip reset tree.

The slice must be reset together with its MAC partners, so that no cell
or credit is in flight between them when reset ends. The slice ignores
credits while reset is asserted and restarts every credit count at its
reset limit, so a credit that a MAC returns across the end of reset
would let the slice overrun that MAC.

While reset is asserted no port accepts a transfer, the egress outputs
are idle and every ``pfc_xoff`` bit is asserted. A cell offered in the
first cycle after reset is accepted.

--------------------------------------------------
4. Egress MACs
--------------------------------------------------

Every credit count starts at 32 after reset, the reset value of its
CREDIT_LIMIT. Until the limits are programmed the slice may therefore
send 32 cells of each priority to an egress MAC without a returned
credit. Each MAC partner must buffer at least 32 cells per priority, and
in general as many cells per priority as the CREDIT_LIMIT of that queue.
A later limit write changes the count by the new limit minus the old
one, so a limit may be lowered while cells are in flight.

An egress port runs ahead of read conflicts by holding up to 20 cells
granted and not yet sent, and only a queue with enough credits can keep
them in flight. Let R be the MAC's credit turnaround, the cycles from a
cell's ``eg_valid`` to the ``cr_valid`` of its credit when the MAC can
pass the cell on at once. A credit on ``cr_`` in cycle t allows a grant
in cycle t + 4, so a cell's credit is spent again R + 4 cycles after the
cell leaves, and a cell granted with the port at its cap leaves 20
cycles after its grant. The minimum limit per queue is derived in the
following table.

=====================================================  ===============
Quantity                                               Cycles
=====================================================  ===============
Grant to ``eg_valid``, port at its cap of 20           20
``eg_valid`` to ``cr_valid``, MAC turnaround           R
``cr_valid`` to the next grant (K)                     4
Minimum CREDIT_LIMIT per queue                         24 + R
=====================================================  ===============

With a limit below 24 + R a single-queue port cannot hold its cap, and
it loses throughput after read conflicts. The reset value of 32 covers
a turnaround R of up to 8 cycles. A MAC with a longer turnaround must
have the limits of its queues raised to at least 24 + R, and must buffer
that many cells per priority. The testbench's MAC model returns credits
with R = 4, and at a limit of 28 its four single-queue ports still sent
4,000 cells per 1,000 cycles (four_single, run 72b).

The management replies of egress port 0 (``eg_cfg`` high) spend credits
of priority 7 like cells of that priority, so the MAC of egress port 0
must return a credit for every reply it takes.

A closing cell (``eg_sop`` low, ``eg_eop`` and ``eg_err`` high, no
bytes) ends a packet that a watchdog drain or a link parity flush cut
short. After a link parity error the slice cannot tell whether a packet
was open, so a closing cell may also arrive with no packet open. Each
egress MAC must accept it then as an empty packet in error.

--------------------------------------------------
5. Ingress MACs and Flow Control
--------------------------------------------------

Ingress never stalls. A cell that admission refuses, or that finds no
free cell or link write space, is dropped with its packet and counted.
``pfc_xoff`` bit 8 i + p asks ingress MAC i to pause priority p. It is
driven by a register with a budget of 550 ps, and it follows a change of
the cell count of its port and priority, or of its thresholds, within 8
cycles of the edge that samples the accepted cell, the edge that samples
the management write of the threshold, or the grant that dequeues the
cell. The slice itself keeps accepting cells of a paused priority
under the admission rule, so the pause is only as good as the MAC's
reaction.

For a priority that must not drop, PFC_HIGH must leave room below the
admission limit of its queues for the cells that arrive after the count
crosses it, which are the 8 cycles of the slice plus the MAC's own
reaction time, one cell a cycle. The reset thresholds (PFC_HIGH 1,024
and PFC_LOW 768 cells per port and priority) are meant to be programmed.
A link parity flush clears the four counters of its priority, which
then undercount that priority until its cells have left, so a pause
can come late after a link parity error.

--------------------------------------------------
6. Management Cells
--------------------------------------------------

Configuration and status travel as cells on ingress and egress port 0,
in the format of the Filefish-TM Interface Specification, section 4.3.
The MAC of ingress port 0 marks a management cell with ``in_cfg`` and
sends it in place of a traffic cell, also between the cells of a packet.
The MAC of egress port 0 must pass every cell with ``eg_cfg`` high to
the management agent rather than to the line, and returns its credit
(section 4).

Every management cell gets one reply, in the order of the cells, and
the tag in bits 31:24 comes back unchanged. Replies wait in a FIFO of 8
entries, and a management cell that finds it full is dropped without a
reply and counted in DROP_MGMT. An agent that keeps at most 8 requests
unanswered therefore never loses one. A write reaches every use of its
register within 4 cycles after the cell is sampled.

--------------------------------------------------
7. Placement and Pins
--------------------------------------------------

The slice is a square hard macro of 433.08 um. Its four partitions sit
at the corners, flush with the slice edges, with a horizontal arm of
228.96 um between the north and south pairs and a vertical arm of
45.144 um between the west and east pairs. The partition is one
abstract of 193.968 by 102.06 um, placed as listed in the following
table. In its own frame its 860 pins lie on M5 along the south edge in
the east half, from x = 104.268 to 186.732 um at a pitch of 0.096 um,
with ``clk`` at x = 137.58 um. Its width is a whole number of M5
pitches, so the pins of the mirrored copies land on tracks. Every pin
group therefore faces the horizontal arm next to the vertical arm.

============  ========  ===========  =====================================
Instance      Corner    Orientation  Pin group in the slice
============  ========  ===========  =====================================
``u_part0``   NW        R0           south edge, east half
``u_part1``   NE        MY           south edge, west half
``u_part2``   SW        MX           north edge, east half
``u_part3``   SE        R180         north edge, west half
============  ========  ===========  =====================================

The partitions route signals on M1 to M6 and have their supply pins on
M6. The top routes signals on M2 to M7, crosses a partition only on M7,
and keeps M8 and M9 for its power mesh.

The slice pins are listed in the following table. On the west and east
edges the pins are grouped by port, port 0 at the north end, which is the
port order of the neighbouring MACs. The management flag of each edge
(``in_cfg``, ``eg_cfg``) comes first, north of port 0. The pins of each
edge are spread over the horizontal arm, from 1 um inside its north
boundary (y = 331.02 um) to 1 um inside its south boundary
(y = 102.06 um), alternating between every second track of M4 and of M6.

==========================================  ==========  ====================================
Pins                                        Edge        Place and layer
==========================================  ==========  ====================================
``in_``, ``pfc_``                           west        horizontal arm, M4 and M6
``eg_``, ``cr_``                            east        horizontal arm, M4 and M6
``clk``                                     north       7.04 um from the NW corner, M7
``rst_n``                                   north       middle of the vertical arm, M5
``scan_en``, ``scan_in``, ``scan_out``      south       middle of the vertical arm, M5
==========================================  ==========  ====================================

Within a port the ingress pins run ``in_valid``, ``in_sop``,
``in_eop``, ``in_bytes``, ``in_prio``, ``in_dest``, ``in_data`` and
``pfc_xoff``, and the egress pins ``eg_valid``, ``eg_sop``, ``eg_eop``,
``eg_bytes``, ``eg_prio``, ``eg_err``, ``eg_data``, ``cr_valid`` and
``cr_prio``, each bus from its lowest bit, north to south.

--------------------------------------------------
8. Power
--------------------------------------------------

The slice assumes a bump site on a 50 um pitch for each rail, nine rows
of nine VDD sites and nine rows of eight VSS sites over its side. The
first VDD site lies 16.7 um from the west and south edges, and each VSS
site 25 um east of a VDD site. Each site needs a pad of at least 16 um
over the slice's M9 straps (2.0 um wide on a 6.0 um pitch), and sign-off
feeds each rail at points every 2 um along the straps of that rail
lying under a pad. A chip bump map with fewer sites, or sites offset from
these, is not covered by the slice's IR-drop results. The drop in the
chip's grid and package up to the bumps is not part of the limit.

The static IR-drop limit of 3 % of the supply is shared as 2.5 % in the
top grid and 0.5 % in the partition grid, since the drops add at a
partition cell. The macro power assumed is 3 mW per
``fakeram_256x128`` and 1.5 mW per other macro. The figures of each
level at the present outlines are listed in the following table, from
the partition's whole sign-off run 134 and the slice's sign-off run 143
(power checks of the layout of run 135), on the uniform
workload at TT. The slice's analysis takes each partition at the 76.07
mW of its own run.

================  =========  ==================================================
Level             Share      Static drop
================  =========  ==================================================
``tm_partition``  0.5 %      0.212 % VDD, 0.214 % VSS (run 134)
``tm_slice``      2.5 %      2.12 % VDD, 2.09 % VSS (run 143); 3.82 % VDD and
                             2.81 % VSS without the straps over the partitions'
                             pin centres (run 86)
================  =========  ==================================================

The slice's analysis feeds each partition's current in at the centre of
each of its M6 supply pins. The slice's grid draws an M7 strap of each
supply over each partition's pin centre, and these straps are part of
the slice's grid in the hand-off GDS.

--------------------------------------------------
9. Scan
--------------------------------------------------

The slice has 24 scan chains, eight in the top and four in each
partition, with one pin pair a chain. Scan shift runs at 100 MHz with
``scan_en`` high, and every scan port has a budget of 4,000 ps in that
mode. The chip must hold ``scan_en`` low in functional mode, because it
also forces every clock gate on. The chains are stitched in the layout,
so the scan outputs are held low in the RTL only. In the netlist of
run 135 the top chains hold 4,376 or 4,377 flops and the partition
chains 1,149 or 1,150 flops, 53,402 flops in all.

--------------------------------------------------
10. Results
--------------------------------------------------

The partition was laid out in run 78 at commit 03ae247 and rebuilt
unchanged from its files. The slice was laid out in run 135 from the RTL
of commit 3914713 and the layout files of commit 79784e0. The checks run
on them are listed in the following table.

==============================================  ================================================  ==========
Check                                           Result                                            Run
==============================================  ================================================  ==========
Partition whole sign-off, ``--record``          SIGNOFF PASS, 27 passed: setup +62.5 ps at SS,    134
                                                hold +13.4 ps at FF, IR drop 0.214 %, mutants
                                                30 of 30 and 19 of 20
Slice timing checks, ``--only``                 4 passed: setup +15.0 ps at SS, hold +21.7 ps     141
                                                at FF
Slice function and logic checks, ``--only``     13 passed: equivalence, rtl, gate-level runs,     138
                                                mutants 29 of 30 and 19 of 20, levels, goals
Slice layout and power checks, ``--only``       placement, grid, macros, routing, power, IR       143, 144
                                                drop 2.12 % on VDD and 2.09 % on VSS, LVS
                                                passed
Slice DRC, ``--only``                           passed on 388 of 1,936 windows, no violation      137
Slice whole sign-off                            not run: more than 9 h against a session's 8 h;   140
                                                its four audit checks alone stopped 34 min in;
                                                the clocks, sdc, constrained and exceptions
                                                checks are pending for the tool
Partition floorplan and scan check              18 passed, utilization 53.0 % (limit 54 %)        78
Slice floorplan and scan check                  23 passed, SLVT on 10.1 % of the placed cells     135
Flat timing over both levels                    func setup +9.1 ps at SS, hold +15.9 ps at FF,    135
                                                shift setup +5,180.6 ps, hold +15.9 ps; every
                                                port, register and endpoint constrained
Clock insertion, skew and port registers        565.0 ps (limit 600 ps), 88.9 ps (limit 100 ps),  135
                                                18.3 ps (limit 30 ps)
Scan shift, both levels                         24 chains, 53,402 flops, pass                     135
Four-state reset check, RTL and both netlists   no unknown control output after 16 cycles         135
Partition port budgets                          every port of both modes                          135
Testbench, 12 runs on the RTL                   all pass (Filefish-TM Slice Specification,        134, 138
                                                section 7)
==============================================  ================================================  ==========

The timing of every macro rests on the kit's typical-only models with a
10 % derate, so every timing figure above is an estimate. The slice is
not signed off: no whole sign-off run of it has ended (the run record of the
partition clock taps, section 3, gives why).

--------------------------------------------------
11. Hand-off Views
--------------------------------------------------

The hand-off views are built by ``make handoff`` into ``build/handoff``
after both levels are laid out and signed off, and after the flat timing
runs and the testbench. The target copies every view by name, stops when
one is missing, and writes a ``README.txt`` that lists every file. The
views of the partition are listed in the following table.

======================================  ==================================================
File                                    Content
======================================  ==================================================
``tm_partition.lef``                    abstract of the routed partition
``tm_partition.gds``                    layout of the routed partition
``tm_partition.v``                      routed netlist, as exported by sign-off
``tm_partition.SS.spef`` (TT, FF)       extracted parasitics of each corner, from sign-off
``tm_partition_slow.lib`` (typical,     timing model at SS, TT and FF, an estimate
fast)
======================================  ==================================================

The Liberty views are estimates. The data and side macros of the
partition have typical-only models in the kit, so the SS and FF views
carry typical timing on every arc through a macro.

The views of the slice are listed in the following table.

======================================  ==================================================
File                                    Content
======================================  ==================================================
``tm_slice.gds``                        assembled slice with the four partition layouts
                                        merged
``tm_slice.v``                          routed netlist of the top, the partitions as
                                        instances of ``tm_partition``
``tm_slice.SS.spef`` (TT, FF)           extracted parasitics of each corner, from sign-off
``tm_slice.func.sdc``                   constraints of mode func (``clk`` at 1.0 ns,
                                        ``scan_en`` held at 0)
``tm_slice.shift.sdc``                  constraints of mode shift (``clk`` at 10 ns,
                                        ``scan_en`` held at 1)
======================================  ==================================================

The committed constraints hold both modes in one file, which takes its
mode from the sign-off environment and measures the mean clock arrival
with procedures of the sign-off tool. Each hand-off SDC is therefore the
timer's reading of that file for one mode, on the routed netlist with
the SS parasitics, written out as plain SDC. Every port delay names the
slice register nearest the mean clock arrival as its reference pin, so
the budgets count from that arrival as section 2 states. Times are in
ps and loads in fF.

The reports are listed in the following table.

======================================  ==================================================
File                                    Content
======================================  ==================================================
``tm_partition_budgets.txt``            input and output budget of every partition port,
                                        modes func and shift
``flat_timing.txt``                     worst slack of the four flat timing runs
``flat_func_slow.setup.rpt``            flat setup paths of mode func at SS
``flat_func_fast.hold.rpt``             flat hold paths of mode func at FF
``flat_shift_slow.setup.rpt``           flat setup paths of mode shift at SS
``flat_shift_fast.hold.rpt``            flat hold paths of mode shift at FF
``latency.txt``                         read latency of each of the 16 sub-banks
======================================  ==================================================

The flat timing runs link the four partition copies as instances of the
routed partition netlist, each with the partition's parasitics. The
latency table gives the partition, sub-bank and read channel of each
sub-bank number, and the credit and ``eg_valid`` cycles of the
testbench's latency run. The latency is the ``eg_valid`` cycle minus
the credit cycle minus K, with K = 4 (Filefish-TM Interface
Specification, section 6.5).

No LEF or Liberty view of the whole slice is delivered. The views were
built by ``make handoff`` at commit 03c6aa3, with only documents changed
in the working tree, from the partition's layout of run 78 and its
sign-off run 134, and the slice's layout of run 135 with the netlist and
SPEF files that the slice's sign-off run 141 exported and extracted from
it (a folder that links both runs' output folders by level name given to
the target as the sign-off folder). The read latency table comes from
the latency run of the bench of commit 3914713 in the four-state
simulator (read latency 10 cycles, spread 0, as in the latency run of
sign-off run 138). Their sizes are listed in the following table.

======================================  ==============
File                                    Bytes
======================================  ==============
``tm_partition.lef``                    132,975
``tm_partition.gds``                    38,525,876
``tm_partition.v``                      2,223,070
``tm_partition.SS.spef``, each corner   46,665,425
``tm_partition_slow.lib``               2,349,159
``tm_partition_typical.lib``            2,298,439
``tm_partition_fast.lib``               2,347,037
``tm_slice.gds``                        463,978,374
``tm_slice.v``                          34,751,808
``tm_slice.SS.spef``, each corner       591,272,190
``tm_slice.func.sdc``                   999,836
``tm_slice.shift.sdc``                  1,002,135
======================================  ==============

The three SPEF files of a level are identical as sign-off wrote them,
so the corners differ in their Liberty views alone. The short reports (port budgets, flat timing and the
latency table) are also kept in ``doc/handoff``, each with its generator
named in its first line. The GDS, netlists, SPEF and logs are not kept
in the repository.
