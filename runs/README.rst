Runs
====

Each row is one run of the flow that decided something. Slacks are at the
SS corner with 5% derates and 30 ps setup uncertainty, with ideal clocks
before the clock tree. Area is the core outline. A dash means the figure is
not produced at that stage.

========================= ====== ======== ======== ========= ========= === =============== ===================
run                       stage  WNS (ps) TNS (ps) hold (ps) overflow  DRC area (um)       record
========================= ====== ======== ======== ========= ========= === =============== ===================
partition, depth 8        placed -17.4    -1,688.6 --        --        --  184.68 x 127.98 partition_place.rst
partition, depth 4        placed -3.0     -12.0    --        --        --  179.93 x 124.47 partition_place.rst
top, rotated halo SRAMs   global +31.0    0        +19.4     --        --  389.61 x 324.27 top_pin_access.rst
top, upright, density 0.7 placed -6.1     -6.6     +3.5      0         --  380.16 x 347.76 top_place.rst
top, upright, density 0.5 placed +25.3    0        +2.8      0         --  380.16 x 347.76 top_place.rst
partition, clock tree     cts    -101.6   -25,745  +1.6      --        --  179.93 x 124.47 partition_route.rst
partition, first route    groute --       --       --        (stopped) --  179.93 x 124.47 partition_route.rst
partition, pins east      placed -2.6     -7.4     --        --        --  179.93 x 124.47 partition_back.rst
partition, balanced tree  cts    -14.0    -201     --        --        --  179.93 x 124.47 partition_back.rst
partition, routed         final  -132.0   -36,212  -11.0     0         0   179.93 x 124.47 partition_back.rst
top, routed               final  -17.3    -79      -11.7     0         0   380.16 x 347.76 top_back.rst
partition, refill change  cts    +17.8    0        --        --        --  179.98 x 124.47 partition_refill.rst
partition, refill change  groute -4.2     -32.1    --        0         --  179.98 x 124.47 partition_refill.rst
partition, after ECO      eco    -6.5     --       --        0         0   179.98 x 124.47 partition_refill.rst
partition, clock fixes    cts    +35.4    0        --        --        --  179.98 x 124.47 partition_clock.rst
partition, clock fixes    eco    +0.2     0        +4.2      0         0   179.98 x 124.47 partition_clock.rst
top, column floorplan     cts    -6.3     -6.3     --        --        --  413.64 x 344.52 top_column.rst
top, column floorplan     groute -17.1    -17.1    --        0         --  413.64 x 344.52 top_column.rst
top, column floorplan     final  -13.0    -13.0    +3.7      0         0   413.64 x 344.52 top_column.rst
partition, new budgets    placed -1.7     -8.4     --        --        --  179.98 x 124.47 partition_rebudget.rst
partition, new budgets    cts    +31.4    0        --        --        --  179.98 x 124.47 partition_rebudget.rst
partition, new budgets    final  -2.9     -4.9     -6.0      0         0   179.98 x 124.47 partition_rebudget.rst
top, new partition        cts    -7.4     -9.2     --        --        --  413.64 x 344.52 top_column.rst
top, new partition        groute +0.8     0        --        0         --  413.64 x 344.52 top_column.rst
top, new partition        final  +11.4    0        +5.9      0         0   413.64 x 344.52 top_column.rst
partition, scan reorder   cts    +40.4    0        --        --        --  179.98 x 124.47 scan_reorder.rst
partition, scan reorder   groute +10.0    0        --        0         --  179.98 x 124.47 scan_reorder.rst
partition, scan reorder   final  +7.9     0        +5.7      0         0   179.98 x 124.47 scan_reorder.rst
top, scan reorder         cts    -2.1     -2.1     --        --        --  413.64 x 344.52 scan_reorder.rst
top, scan reorder         groute -7.4     -7.4     --        0         --  413.64 x 344.52 scan_reorder.rst
top, scan reorder         eco    -4.5     -4.5     +6.0      --        --  413.64 x 344.52 scan_reorder.rst
top, clock groups         cts    +18.1    0        --        --        --  413.64 x 344.52 top_clock_route.rst
top, clock groups         groute +8.1     0        --        0         --  413.64 x 344.52 top_clock_route.rst
top, full clean-up route  eco    +6.1     0        +4.3      --        0   413.64 x 344.52 top_clock_route.rst
top, threshold trim       final  +6.1     0        +4.3      --        0   413.64 x 344.52 top_clock_route.rst
top, long wires split     final  +5.5     0        +1.5      --        0   413.64 x 344.52 top_clock_route.rst
top, partition power feed cts    +18.1    0        --        --        --  413.64 x 344.52 top_clock_route.rst
top, partition power feed groute +6.0     0        --        0         --  413.64 x 344.52 top_clock_route.rst
top, partition power feed eco    +7.4     0        +4.2      --        --  413.64 x 344.52 top_clock_route.rst
partition, release 1.0    final  +7.9     0        +5.7      0         0   179.98 x 124.47 release.rst
top, release 1.0          final  +7.4     0        +4.2      0         0   413.64 x 344.52 release.rst
top, release 1.1 (dev)    final  +11.0    0        -1.5      0         --  413.64 x 344.52 release_1_1.rst
top, release 1.1 feea012  final  +8.4     0        +3.4      0         0   413.64 x 344.52 release_1_1.rst
top, release 1.1 a1f889c  final  +11.6    0        +3.2      0         0   413.64 x 344.52 release_1_1.rst
========================= ====== ======== ======== ========= ========= === =============== ===================

The routed rows are sign-off's figures, except the release 1.1 development
row (the flow's final stage) and the column floorplan's top rows, which are the flow's timing after the ECO (the top's functional setup
of the first routed top read -60.7 ps in flow timing with the test ports
free). Hold is at FF, with
ideal clocks before the clock tree. The top's overflow is that of its first
global route, which needed 41 and 43 extra iterations to reach zero; on that
route's parasitics the merge path misses setup by 2,570 and 1,760 ps. Cell
counts: the partition synthesizes to 33,919 cells and places at 36,287; the
top synthesizes to 40,293 cells and places at 42,877 (without the
partitions).
