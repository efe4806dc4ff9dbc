====================
Filefish-TM runs
====================

1. Runs
=======

Every run of the layout flow is listed in the following table. Times are at
the slow corner (SS, 0.63 V, 100 C) with 5 % derates and 30 ps of setup
uncertainty. Placement runs use ideal clocks, and hold is repaired only
with the clock tree. Area is the placed standard-cell area, taps included.
Overflow is the global placer's final density overflow, or the global
router's overflow in tracks where the run reached routing. Run 6 gives the
sign-off command's slacks on the routed partition, with extracted
parasitics and propagated clocks, hold at FF, and run 60 those of its whole
sign-off run. Slice rows at the stage sign-off give the slacks of its slack
and electrical checks. The sign-off command writes ``runs/signoff.csv`` in a run with
``--record``, and later runs are held to it.

.. table:: Runs

   =====  ==============  ===========  ========  ==========  =========  ========  =====  ===========  ==============================
   Run    Level           Stage        WNS (ps)  TNS (ps)    Hold (ps)  Overflow  DRC    Area (um2)   Record
   =====  ==============  ===========  ========  ==========  =========  ========  =====  ===========  ==============================
   1a     tm_partition    placement    -32.2     -96.4       -8.8       0.100     --     2,075        001-partition-first-placement
   1b     tm_partition    placement    0         0           --         --        --     --           001-partition-first-placement
   1c     tm_partition    placement    -15.4     -343.8      --         --        --     --           001-partition-first-placement
   1d     tm_partition    placement    0         0           -11.0      0.099     --     2,089        001-partition-first-placement
   6      tm_partition    route        +34       0           +16        --        0      2,343        006-partition-route
   5a     tm_slice        placement    -882      -3,398,473  --         0.099     --     18,962       005-slice-first-placement
   5b     tm_slice        placement    -1,249    -3,849,650  -3.3       0.099     --     19,137       005-slice-first-placement
   7      tm_slice        global rt.   -928      -3,931,108  --         160,979   --     --           007-slice-route-attempt
   40a    tm_slice        placement    -827      -3,138,589  --         0.099     --     19,037       040-slice-clock-pin-and-trunk
   40b    tm_slice        global rt.   -853      -3,500,031  --         178,903   --     --           040-slice-clock-pin-and-trunk
   41     tm_slice        placement    -744      -1,811,675  --         0.100     --     19,875       041-slice-placement-953c0f7
   42     tm_slice        placement    -617      -1,558,919  --         0.099     --     20,188       041-slice-placement-953c0f7
   50a    tm_slice        global rt.   -314      -924,310    --         245,875   --     22,207       050-slice-spine-size
   50b    tm_slice        global rt.   -312      -906,394    --         24,362    --     22,217       050-slice-spine-size
   50c    tm_slice        global rt.   -333      -933,539    +1.2       202       --     22,629       050-slice-spine-size
   50d    tm_slice        global rt.   -322      -1,052,405  +2.2       69        --     22,519       050-slice-spine-size
   50e    tm_slice        global rt.   -327      -1,001,169  +2.2       19        --     22,519       050-slice-spine-size
   50f    tm_slice        global rt.   -347      -1,018,914  +2.0       55        --     22,519       050-slice-spine-size
   51     tm_slice        route        -326      -962,393    +1.8       19        0      22,621       051-slice-route-c7722f7
   52a    tm_slice        detail rt.   -86       -147,933    +1.4       94        950    23,070       052-slice-route-8becbf8
   52b    tm_slice        detail rt.   -87       -150,027    +14.5      179       435    22,946       052-slice-route-8becbf8
   52c    tm_slice        detail rt.   -101      -210,989    +7.4       205       886    23,095       052-slice-route-8becbf8
   52d    tm_slice        detail rt.   -108      -201,190    +7.5       10        656    23,121       052-slice-route-8becbf8
   52e    tm_slice        route        -69       -59,439     +5.9       24        0      22,909       052-slice-route-8becbf8
   53     tm_slice        sign-off     -43.8     -17,810     +4.2       8         0      22,689       053-slice-signoff-8b4db53
   54a    tm_slice        detail rt.   -20       -7,023      +20.0      6         626    22,547       054-slice-signoff-c97632c
   54b    tm_slice        sign-off     -11.8     -701        +12.5      35        0      22,788       054-slice-signoff-c97632c
   55a    tm_slice        route        -30.7     -7,824      +2.0       8         0      22,521       055-slice-eco-c656a1d
   55b    tm_slice        sign-off     +6.4      0           +21.1      10        0      22,835       055-slice-eco-c656a1d
   55c    tm_slice        route        -19.0     -3,435      +10.8      9         0      22,465       055-slice-eco-c656a1d
   55d    tm_slice        route        -15.3     -1,364      +12.7      2         0      22,596       055-slice-eco-c656a1d
   55e    tm_slice        detail rt.   -35.8     -20,088     +3.8       --        27     --           055-slice-eco-c656a1d
   56a    tm_slice        route        -28.0     -2,448      +6.8       2         0      --           080-clock-tree-and-grid
   56b    tm_slice        sign-off     +9.0      0           +20.8      2         0      --           080-clock-tree-and-grid
   60     tm_partition    sign-off     +18.8     0           +12.5      4,619     0      2,328        060-partition-signoff
   61     tm_partition    sign-off     +18.8     0           +12.5      4,619     0      2,328        060-partition-signoff
   62     tm_partition    sign-off     +18.8     0           +12.5      4,619     0      2,328        060-partition-signoff
   63     tm_partition    sign-off     +40.3     0           +12.1      --        0      2,383        080-clock-tree-and-grid
   57a    tm_slice        route        -28.0     -2,448      +6.8       2         0      --           090-slice-whole-signoff
   57b    tm_slice        sign-off     +9.0      0           +20.8      2         0      --           090-slice-whole-signoff
   64     tm_partition    sign-off     +40.3     0           +12.1      --        0      2,383        090-slice-whole-signoff
   58a    tm_slice        route        +1.0      0           +0.9       7         0      --           100-free-list-hold
   65     tm_partition    sign-off     +40.3     0           +12.1      --        0      2,383        100-free-list-hold
   58b    tm_slice        sign-off     +17.1     0           +21.4      7         0      23,124       100-free-list-hold
   58c    tm_slice        sign-off     +17.1     0           +21.4      7         0      23,124       110-watchdog-turns
   66     tm_partition    sign-off     +40.3     0           +12.1      --        0      2,383        110-watchdog-turns
   59a    tm_slice        route        -17.2     -6,143      +15.6      4         0      --           110-watchdog-turns
   59b    tm_slice        sign-off     +16.2     0           +21.2      4         --     23,036       110-watchdog-turns
   67a    tm_slice        route        +8.1      0           +12.6      4         0      --           120-slew-round
   67b    tm_slice        sign-off     +16.2     0           +21.2      4         0      23,036       120-slew-round
   68a    tm_partition    placement    +24.6     0           --         0.100     --     2,701        130-partition-read-channels
   68b    tm_partition    placement    +56.0     0           --         0.098     --     2,710        130-partition-read-channels
   68c    tm_partition    route        +26.6     0           --         10,909    0      --           130-partition-read-channels
   68d    tm_partition    sign-off     +28.6     0           +12.3      --        0      3,092        130-partition-read-channels
   70a    tm_slice        placement    -119.5    -58,789     --         0.100     --     21,835       160-slice-floorplan
   70b    tm_slice        global rt.   -9.0      -669        +20.0      79        --     23,752       160-slice-floorplan
   71a    tm_slice        global rt.   -417.2    -944,932    --         192,367   --     33,383       160-slice-floorplan
   71b    tm_slice        global rt.   -630.4    -2,325,260  --         193,371   --     34,099       160-slice-floorplan
   71c    tm_slice        global rt.   -18.4     -3,998      +20.0      5         --     36,474       160-slice-floorplan
   71d    tm_slice        global rt.   -624.8    --          --         861       --     33,645       160-slice-floorplan
   71e    tm_slice        global rt.   -18.4     -3,998      +20.0      5         --     36,474       160-slice-floorplan
   69     tm_partition    route        +26.6     0           --         --        0      2,710        170-closure-two-channels
   72a    tm_slice        route        +10.4     0           +21.6      --        319    --           170-closure-two-channels
   72b    tm_slice        route        +9.4      0           +22.4      --        0      32,699       170-closure-two-channels
   74     tm_partition    sign-off     +28.6     0           +12.3      --        0      3,092        170-closure-two-channels
   76c    tm_slice        route        +16.5     0           --         --        0      --           170-closure-two-channels
   76d    tm_slice        route        -18.3     -59         --         --        0      --           170-closure-two-channels
   77     tm_slice        route        +9.3      0           --         --        0      --           170-closure-two-channels
   78     tm_partition    route        +60.3     0           --         --        0      2,710        170-closure-two-channels
   78     tm_slice        route        +16.5     0           --         --        0      32,697       170-closure-two-channels
   75     tm_slice        sign-off     --        --          --         --        --     --           170-closure-two-channels
   79     tm_partition    sign-off     +62.5     0           +13.4      --        0      3,086        170-closure-two-channels
   80     tm_slice        sign-off     +26.1     0           +20.9      --        0      --           170-closure-two-channels
   84     tm_slice        ECO          +17.3     0           +22.2      --        0      --           180-partition-clock-taps
   85     tm_partition    sign-off     +62.5     0           +13.4      --        0      3,086        180-partition-clock-taps
   86     tm_slice        sign-off     +22.3     0           +20.9      --        0      --           180-partition-clock-taps
   87     tm_slice        ECO          +17.3     0           +22.2      --        0      --           180-partition-clock-taps
   88     tm_slice        sign-off     --        --          --         --        0      --           180-partition-clock-taps
   89     tm_slice        ECO          +17.3     0           +22.2      --        0      --           190-mended-rtl
   90     tm_slice        ECO          +20.6     0           +22.0      --        0      --           190-mended-rtl
   91     tm_partition    sign-off     --        --          --         --        --     --           190-mended-rtl
   92     tm_partition    sign-off     +62.5     0           +13.4      --        0      3,086        190-mended-rtl
   93     tm_slice        ECO          +10.7     0           +20.1      --        0      --           190-mended-rtl
   94     tm_slice        ECO          +8.5      0           +22.3      --        0      --           190-mended-rtl
   95     tm_slice        ECO          +12.1     0           +21.8      --        0      --           190-mended-rtl
   96     tm_slice        ECO          +12.1     0           +21.8      --        0      --           190-mended-rtl
   97     tm_slice        sign-off     +18.0     0           +21.2      --        --     --           190-mended-rtl
   98     tm_slice        sign-off     --        --          --         --        --     --           190-mended-rtl
   99     tm_slice        sign-off     --        --          --         --        --     --           190-mended-rtl
   100    tm_partition    sign-off     +62.5     0           +13.4      --        0      3,086        190-mended-rtl
   101    tm_slice        sign-off     --        --          --         --        --     --           190-mended-rtl
   102    tm_slice        sign-off     --        --          --         --        --     --           190-mended-rtl
   103    tm_slice        sign-off     --        --          --         --        0      --           200-survivor-cases
   104    tm_partition    sign-off     +62.5     0           +13.4      --        0      3,086        200-survivor-cases
   105    tm_slice        sign-off     --        --          --         --        --     --           200-survivor-cases
   106    tm_slice        sign-off     --        --          --         --        --     --           200-survivor-cases
   107    tm_partition    sign-off     --        --          --         --        --     --           200-survivor-cases
   108    tm_slice        sign-off     --        --          --         --        --     --           200-survivor-cases
   109    tm_partition    sign-off     +62.5     0           +13.4      --        0      3,086        200-survivor-cases
   110    tm_slice        sign-off     --        --          --         --        --     --           200-survivor-cases
   111    tm_slice        sign-off     --        --          --         --        --     --           200-survivor-cases
   112    tm_partition    sign-off     +62.5     0           +13.4      --        0      3,086        210-allocator-sides
   113    tm_slice        ECO          +18.8     0           +22.5      --        0      --           210-allocator-sides
   114    tm_slice        sign-off     --        --          --         --        0      --           210-allocator-sides
   115    tm_slice        sign-off     +13.6     0           +21.6      --        --     --           210-allocator-sides
   116    tm_slice        sign-off     --        --          --         --        --     --           210-allocator-sides
   117    tm_slice        sign-off     --        --          --         --        --     --           210-allocator-sides
   118    tm_slice        sign-off     --        --          --         --        --     --           210-allocator-sides
   119    tm_slice        sign-off     --        --          --         --        --     --           210-allocator-sides
   121    tm_partition    sign-off     +62.5     0           +13.4      --        0      3,086        220-allocator-queue-sides
   122    tm_slice        ECO          -6.1      -6.1        --         5         0      --           220-allocator-queue-sides
   123    tm_slice        ECO          +10.3     0           +22.6      5         0      --           220-allocator-queue-sides
   124    tm_slice        sign-off     +17.6     0           +21.7      --        --     --           220-allocator-queue-sides
   125    tm_slice        sign-off     --        --          --         --        0      --           220-allocator-queue-sides
   126    tm_slice        sign-off     --        --          --         --        --     --           220-allocator-queue-sides
   127    tm_slice        sign-off     --        --          --         --        --     --           220-allocator-queue-sides
   128    tm_slice        sign-off     --        --          --         --        --     --           220-allocator-queue-sides
   129    tm_partition    sign-off     +62.5     0           +13.4      --        0      3,086        230-watchdog-due-edge
   130    tm_slice        sign-off     --        --          --         --        --     --           230-watchdog-due-edge
   131    tm_slice        sign-off     --        --          --         --        --     --           230-watchdog-due-edge
   132    tm_partition    sign-off     +62.5     0           +13.4      --        0      3,086        230-watchdog-due-edge
   133    tm_slice        sign-off     --        --          --         --        --     --           230-watchdog-due-edge
   134    tm_partition    sign-off     +62.5     0           +13.4      --        0      3,086        240-allocator-port-sides
   135    tm_slice        ECO          +10.0     0           +22.8      1         0      --           240-allocator-port-sides
   136    tm_slice        sign-off     --        --          --         --        --     --           240-allocator-port-sides
   137    tm_slice        sign-off     --        --          --         --        0      --           240-allocator-port-sides
   138    tm_slice        sign-off     --        --          --         --        --     --           240-allocator-port-sides
   139    tm_slice        sign-off     --        --          --         --        --     --           240-allocator-port-sides
   140    tm_slice        sign-off     --        --          --         --        --     --           240-allocator-port-sides
   141    tm_slice        sign-off     +15.0     0           +21.7      --        --     --           240-allocator-port-sides
   142    tm_slice        sign-off     --        --          --         --        --     --           240-allocator-port-sides
   143    tm_slice        sign-off     --        --          --         --        --     --           240-allocator-port-sides
   144    tm_slice        sign-off     --        --          --         --        --     --           240-allocator-port-sides
   =====  ==============  ===========  ========  ==========  =========  ========  =====  ===========  ==============================

A dash marks a figure that the run did not record. DRC is not run before
routing. Where detailed routing did not close, DRC gives the violations
that the router left.

2. Other records
================

The following records hold decisions that no single layout run shows.

.. table:: Other records

   ==============================  ==================================================
   Record                          Subject
   ==============================  ==================================================
   002-partition-size              partition and slice sizes from the placed area
   003-check-bad-input             floorplan and scan check on a damaged database
   004-slice-synthesis             first synthesis of the slice top
   070-slice-signoff-groups        the slice judged in groups of sign-off checks, IR
                                   drop with bump sites, own checks on the routed slice
   080-clock-tree-and-grid         partition clock tree of LVT buffers, slice M8 and M9
                                   mesh and bump pads, sign-off groups of run 56b
   090-slice-whole-signoff         both levels rebuilt from an empty build folder, the
                                   slice's first whole sign-off run
   100-free-list-hold              the free-list hold, the slice laid out again from its
                                   new netlist, and the runs with ``--record``
   110-watchdog-turns              the slice's constraint audits, the chain hand-out case,
                                   the drain turns and the slice laid out from them
   120-slew-round                  the repair stage's slew round on extracted wires,
                                   control mutant 96 proved equivalent, and the slice's
                                   whole sign-off run 67b
   150-size-count                  cells, flops and registers by module at synthesis
   170-closure-two-channels        DRC at the slice's east pins, clock tree variants,
                                   gate-level runs from random states, and the sign-off
                                   runs of both levels
   180-partition-clock-taps        the partitions' clock taps for skew, the slice's whole
                                   run against a session's length, the IR drop at the
                                   partitions' pin centres and the straps over them
   190-mended-rtl                  the mended RTL and its cases, the clock tree's
                                   arguments and SLVT buffers, the supply straps in the
                                   grid, and the sign-off runs of both levels
   200-survivor-cases              the slice's DRC on the layout of run 96, bench cases
                                   for the mutant survivors, and the sign-off runs on them
   210-allocator-sides             the allocator's sides per partition and partition
                                   order, the slice laid out again from them, and the
                                   sign-off runs of both levels
   220-allocator-queue-sides       the allocator's sides by queue and shift-register
                                   partition pointer, the repair stage's sizing round, the
                                   slice laid out again, and the sign-off runs of both levels
   230-watchdog-due-edge           the watchdog's due-edge case, both levels rebuilt, and
                                   the sign-off runs on its bench
   240-allocator-port-sides        the allocator's sides per port and partition and its
                                   turned partition order, the slice laid out again, and
                                   the sign-off runs of both levels
   ==============================  ==================================================
