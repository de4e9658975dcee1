Partition to GDS
================

``make handoff`` from synthesis of the RTL of commit a67e078 through scan,
floorplan, power grid, placement, clock tree, routing, fill, extraction,
GDS and the timing views, with the flow of commit b92babd. OpenROAD runs
with 8 threads. Timing in the flow's own reports has SS and FF loaded
together, 5% derates, 10% on the banks, and ``scan_en`` and ``test_mode``
free, so that the shift paths are repaired at 1 GHz; sign-off holds them in
each mode. This run replaces the one in ``partition_route.rst``, whose
global route did not converge.

What changed from the first tree
--------------------------------

The hold buffers of the first tree (10,332) were counted by the pin that
each drives. 4,538 drove a scan input directly and 3,314 another hold
buffer, so most of them sat on the scan links. Of the scan inputs' hold
slacks before repair, 3,139 lay between 0 and 10 ps, where the 10 ps margin
alone called for a buffer. The margin is now 5 ps, which is what flat
timing is expected to take from a block's hold, and the kit's HB delay cells
(barred with the other fractional drives) are freed for hold repair only.

The first tree's flops fell in two groups. The 989 ungated flops arrived
340 to 369 ps, about 50 ps after the gated ones, behind a chain of delay
buffers that the builder put above them. Two steps now follow the builder:
delay buffers above the ungated flops are taken out while that brings the
two groups' means closer, and each clock gate's flops and each leaf buffer's
flops are moved up the tree, or given a delay buffer, until their mean lies
within 10 ps of the flops' mean. The banks are fed as before.

The stream reader's register gate no longer waits for the bank grant and
the mask search, which had given the -101.6 ps enable path of the first
tree (RTL of commit a67e078). The pins keep off the west 66.4 um of the
spine edge (row T14 of "Natoma-PCC design review"), and global-route
capacity is cut by 0.4 on M2, 0.25 on M3 and 0.15 above, against 0.5, 0.3
and 0.2 before.

Clock tree
----------

::

   clock balance: 989 ungated flops -10.8 ps after 6557 gated ones, 4 delay buffers above them
   clock groups: pass 0, 140 groups, worst 39.0 ps from 308.3, 3 moved up, 50 delayed
   clock groups: pass 2, 140 groups, worst 20.9 ps from 308.3, 0 moved up, 0 delayed
   clock 6_cts sinks: slow insertion 293.9..367.4, skew 73.5 ps

On this placement the builder's chain did not overshoot, so no delay buffer
was taken out. Group balancing brought every group within 21 ps of the
mean, but the spread inside the large groups (queue entries of 136 flops)
kept the skew at 73.5 ps. Hold repair after the tree inserted 1,659 buffers
and after global routing 813 more, against 10,332 on the first tree.

Routing
-------

Global routing reached no overflow after 4 extra iterations (M2 40%, M3 37%,
M4 34%, M5 18%, M6 28% of the derated tracks, 507,525 um). Detailed routing
took 34.5 minutes and 5 iterations, from 19,851 violations after the first
to none; 561,609 vias, and no antenna violation.

Results
-------

===============  =========  ===========  ==========  ========  ============
stage            WNS SS ps  TNS SS ps    hold FF ps  cells     utilization
===============  =========  ===========  ==========  ========  ============
5_3_place        -2.6       -7.4         (ideal)     36,222    52.2%
6_cts_tree       -219.1     -54,590      --          37,921    53.6%
6_cts            -14.0      -201         --          41,803    55.4%
7_1_groute       -116.8     -26,218      --          42,733    55.9%
8_final          -132.0     -36,212      -11.0       42,733    --
===============  =========  ===========  ==========  ========  ============

The final row is on the flow's own extraction. Setup at FF is +62.6 ps and
hold at SS +2.2 ps. The clock arrives at the flops at 299.9 to 362.4 ps
(mean 328.3) and at the banks at 289.0 to 298.1 ps, 31.7 ps of which is the
clock port's own drive.

The setup misses are all on the stream reader's head paths::

      slack levels  cell_ps  wire_ps buffer_ps  start -> end
     -132.0     19    787.4    181.3    294.3  u_stream_reader.g_output[*].g_register[*].is_head -> live_masks[*]
     -127.5     21    771.6    193.7    146.1  u_stream_reader.g_output[*].g_register[*].is_head -> u_stream_reader.g_output[*].g_register[*].pending_q[*]
      -93.1     16    640.4    138.0    168.8  u_stream_reader.g_output[*].g_register[*].is_head -> u_bin_manager.g_cell[*].u_gate.u_icg
      -75.2     17    638.5    127.0    167.2  u_stream_reader.g_output[*].g_register[*].is_head -> u_stream_reader.g_output[*].g_register[*].u_gate.u_icg

They run from the head register through the head's valid bit and mask, the
bank request, the bank arbiter and the refill grant to the bin manager's
masks, or through the mask search to the stream registers. Repair after the
tree had them at -14 ps on placement estimates, and at -6.7 ps after repair
at global route, but hold repair and the incremental reroute took them back
to -116.8 ps. Removing them needs a change to the stream reader or the bank
arbiter, for example deciding the refill's bank grant from the previous
cycle's requests. No such change is made in this run.

ECO that failed
---------------

An ECO stage on the routed database was tried twice. Repair in incremental
global-route mode stopped on the first buffering move::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_43423_/Y' and net '_11014_' at grid (88635, 44745): found route to 2 pins, expected 8

A fresh global route ahead of it gave the same error. Repair on the extracted
parasitics, without incremental global routing, crashed (signal 11 in
``grt::GlobalRouter::getPinGridPositions`` from
``rsz::Resizer::makeBufferedNetGroute``), and so did repair limited to
threshold swaps (signal 11 in ``grt::GlobalRouter::addDirtyNet`` from
``odb::dbInst::swapMaster``). With a global route made first, repair limited
to threshold swaps ran on a copy of the routed partition with its extracted
parasitics::

   before: setup -132.0
       final |       0 |    1047 |        0 |      0 |     0 |    +0.1% |  -80.030 |    -2020.6 |    -7047.8 |    209 | u_stream_reader.g_output\[1\].g_r
   after: setup -80.0

1,047 cells changed threshold, no buffer was added, and 209 endpoints still
miss (7.0 ns in all, against 916 and 34.6 ns). A swap keeps the cell's
footprint and pins, so the routing stands. That repair is now the ECO stage
(``flow/eco.tcl``, ``make partition-eco``) between routing and finishing.
The layout of this record was made without it; the next run of the
partition includes it.

Not checked here
----------------

* Sign-off's own figures: ``signoff run signoff/pcc_partition.toml``, in
  ``signoff.rst``.
* Flat timing with the top.

Picture: ``pcc_partition_route.png`` (cells and banks of the routed
partition; the red bar is the pin field on the spine edge).
