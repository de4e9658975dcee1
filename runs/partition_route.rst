Partition clock tree, routing and finishing
===========================================

The partition from ``build/pcc_partition/5_3_place.odb`` (SHA-256
``b581f78b...``, placed with ideal clocks: WNS -3.0 ps, 36,287 cells,
utilization 52.2%) through ``make partition-cts``, ``partition-route``,
``partition-final`` and ``partition-views``. The stages are in
``flow/pcc_partition/back.mk``: ``cts.tcl`` (6_cts), ``route.tcl`` (7_route,
with the 7_1_groute checkpoint), ``final.tcl`` (final/) and ``views.tcl``
(views/). OpenROAD runs with 8 threads; timing from the tree on has the SS
and FF corners loaded together.

Clock tree
----------

``clk`` enters at the middle of the spine edge. The tree is the stock builder
with BUFx12 (LVT) buffers only, clusters of 20 sinks within 50 um, clock wires
estimated on M5 (``set_wire_rc -clock -layer M5``) and no non-default rule.
It builds one tree for the 989 ungated flops and 90 clock gates and one below
each clock gate, and balances them with a chain of delay buffers.

The four bank clock pins are taken off the net before the tree is built. Each
bank then gets a BUFx12 of its own beside its pin, fed from the net above the
nearest leaf buffer of ungated flops or a net further up: the script walks up
from that net, one estimate for all banks a step, and keeps the feed whose
arrival at the slow corner is nearest the flops' mean. All four settled on
``delaynet_14_clk``, about 100 um from their pins::

   sram clock: flops' mean arrival 311.8 ps
   sram clock: g_bank[0].u_sram.u_ram/clk from clk_regs arrives at 332.1 ps
   sram clock: g_bank[0].u_sram.u_ram/clk from delaynet_14_clk arrives at 312.3 ps
   sram clock: g_bank[0].u_sram.u_ram/clk from delaynet_13_clk arrives at 260.6 ps

Arrival at every flop, clock gate and bank clock pin is written to
``reports/6_cts_clock.txt`` (late at SS, early at FF), with a summary::

   clock 6_cts flop: 7546 pins, slow late 262.3..369.3 mean 300.6, fast early 126.2..192.3
   clock 6_cts sram: 4 pins, slow late 305.1..312.4 mean 308.7, fast early 174.3..180.0
   clock 6_cts sinks: slow insertion 262.3..369.3, skew 107.0 ps

The sign-off constraints are then read again with ``::clock_tree_built`` set,
so the port budgets count from the mean arrival, and setup and hold are
repaired with both corners loaded (hold margin 10 ps).

What failed on the way
~~~~~~~~~~~~~~~~~~~~~~

* Leaf nets below clock gates. The first way to rejoin the banks took the
  nearest leaf net of any kind, which hung two banks on a gated net: a
  functional change. The search now walks only buffers from the clock port,
  never through a gate, and takes leaves that drive flops alone.
* Banks 70 ps late. Fed from the parent of the nearest leaf, 100 um away, the
  banks arrived at 375 to 388 ps against the flops' 312; fed from the root
  tree's first level, at 223 to 250. Hence the walk up the tree.
* Hold repair stopped (RSZ-0060) at 20% buffers, after 8,218 hold buffers:
  the scan links and the flop to flop paths between the gated and the
  ungated trees, which the builder balances only to about 80 ps, plus 5%
  derates on about 300 ps of tree. With room for 40%, 10,332 hold buffers
  closed hold (+6.4% area, utilization 52.2% to 57.1%).
* Clock gating checks. The builder balances the ungated flops against the
  gated ones, so every clock gate's clock pin arrives ahead of the flops by
  the gate's own delay and its subtree, 170 to 205 ps: the gates' enable paths
  went from 0 to -235 ps. Repair took them to -101.6 ps.

Two other trees were tried on the same placement and given up:

==========================================  ======  =========  ==========
tree (before repair)                        WNS ps  skew ps    mean ps
==========================================  ======  =========  ==========
stock, gates balanced (kept)                -241.7  88.6       315.3
gates as sinks, moved and upsized (1)       -199.6  161.8      290.8
as (1), no insertion-delay balancing        -156.8  196.2      330.9
==========================================  ======  =========  ==========

Tree (1) puts one buffer level below each gate, upsizes the gates and moves
them to the middle of their flops, and puts the ungated flops one level down
as well. Both cut the gates' penalty but left the gated flops 80 to 120 ps after the
ungated ones, which hold repair would pay for many times over.

Before and after
----------------

===============  =========  ==========  ===========  ========  ==========
stage            WNS SS ps  TNS SS ps   hold FF ps   cells     util.
===============  =========  ==========  ===========  ========  ==========
5_3_place        -3.0       -12         (ideal)      36,287    52.2%
6_cts_tree       -241.7     -105,615    -107.4       37,941    53.6%
6_cts            -101.6     -25,745     +1.6         48,373    57.1%
7_1_groute       --         --          --           --        --
final            --         --          --           --        --
===============  =========  ==========  ===========  ========  ==========

In the flow's timing ``scan_en`` and ``test_mode`` are free, so most of the
TNS after the tree is ``scan_en`` into the scan flops at 1 GHz, which neither
sign-off mode times (functional mode holds ``scan_en`` at 0, shift runs at
10 ns). The functional misses are the clock gates' enables::

      slack levels  cell_ps  wire_ps buffer_ps  start -> end
     -101.6     23    723.7     17.7    167.5  command_cell_q[*] -> u_stream_reader.g_output[*].g_register[*].u_gate.u_icg
      -38.9     20    617.3     57.7    239.5  u_migration_filter.u_writeback_queue.read_pointer[*] -> u_bin_manager.g_cell[*].u_gate.u_icg

Routing
-------

M2 to M6 carry signals, M4 to M6 the clock. Global-route capacity is cut by
0.5 on M2, 0.3 on M3 and 0.2 above: M2 and M3 carry pin access and the rails'
vias. A trial on the placed database routed with no overflow after 12 extra
iterations (usage 42% M2, 37% M3, 40% M4, 20% M5, 33% M6; 505,095 um). The
stage stops before detailed routing if setup after global route is worse
than -150 ps.

On the tree's database, with 10,332 hold buffers more, global routing was
still removing overflow after 26 extra iterations (about 45 s each), and a
trial with less capacity held back (0.3 on M2, 0.2 on M3, 0.1 above, clock on
M2 to M6) after 18. Detailed routing, fill, the GDS, the views and sign-off
follow in the same run; their figures are not in this record yet.

Not checked here
----------------

* Flat timing with the top, and the views against it.
* The workload's power and drop beyond what sign-off reports.

The global route on the database after the tree was still removing overflow
at iteration 27 of 50 (about 45 s an iteration) when it was stopped, so
detailed routing, the GDS and the views were not reached on this tree. The
run that followed, with a lighter hold margin, the kit's delay cells for
hold, the pins east of the halo column and rebalanced clock groups, is
recorded in ``partition_back.rst``.
