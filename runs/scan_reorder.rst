Scan reorder: the top's changed registers, and the partition's hold cells
=========================================================================

The top of the revised budgets (``runs/top_column.rst``) failed sign-off's
equivalence check on 2 of 16,713 registers, ``stream1_data[48]`` and
``u_stream_merge.g_output[1].u_output.skid_record[48]``, and 12 of its 24
gate-level runs failed on stream1's data. The partition of the same budgets
routed at 56.0% utilization against 53% within 3 points. Both come from the
order of the scan chains.

Where the top's logic changed
-----------------------------

Both registers take ``u_stream_merge.g_output[1].east_record[48]``. Its cone
in the exported final netlist was compared gate by gate with the
synthesized netlist by a random simulation of every register's next state
(4,096 patterns, ``scan_en`` at 0), a diagnostic written for this search and
not kept in the repository; sign-off's equivalence check stays the proof.
The first differing gate is ``_41857_`` (OA222), whose input C1 the
synthesized netlist drives from ``entry_data[723]`` of the stream buffer,
while the final netlist drives it through the long-wire buffer
``wire13419`` from ``u_stream_merge.g_output[0].g_partition[1].owed[3]``.

The net on that pin was then read from every saved database of the run:

============== ===================================================
database       driver of ``_41857_/C1`` (through buffers)
============== ===================================================
2_scan to      ``entry_data[723]``
5_1_global
5_2_repair     ``wire13419`` from ``entry_data[723]``
5_3_place      ``wire13419`` from ``entry_data[723]``
6_cts and on   ``wire13419`` from ``owed[3]``
============== ===================================================

Placement repair put ``wire13419`` on ``entry_data[723]``'s output, where it
drives both ``_41857_`` and the path to a ``scan_out`` port, since that flop
ended a chain. In the tree stage the chains are put in clock leaf order, and
the reorder then rejoined the port to the new last flop at the input of the
repeater nearest the old last flop: ``wire13419``'s own input. Its functional
load moved with it.

The reorder (``flow/scan_order.tcl``) now rejoins the chain's end past the
last net that other loads share, and stops with an error if the rejoined
input's buffer drives anything besides the chain. A trial on the globally
routed database of that run, with each chain put in the reverse of its leaf order
so that every chain's last flop changes, gave:

========================= =========================================
reorder                   registers whose next state changed
========================= =========================================
before the change         272 of 16,713
after the change          0 of 16,713
========================= =========================================

The first column top passed the equivalence check with the same flow only
because none of its chains ended on a flop whose output buffer repair had
shared.

The partition's hold cells
--------------------------

The partition stitched its chains by place before the tree and was never
reordered. After the tree, 3,846 scan inputs missed hold by up to 56 ps, and
of the routed partition's 5,320 delay cells (543 um2, 2.5% of the core),
3,743 drove a scan input directly. The partition now runs the same reorder
after its tree, before repair. On the tree stage's database of the last run
it makes 6,488
of 7,546 links share their leaf (965 before), and the same simulation finds
every register's next state unchanged (also with the chains reversed).

Partition
---------

``make signoff`` from an empty build folder at commit fc96162 (eight
threads), with the second ECO round on the routed partition
(``flow/pcc_partition/back.mk``), then ``signoff run
signoff/pcc_partition.toml -j 4 --record`` on that layout.

================================== ====================== =====================
figure                             revised budgets        with the reorder
                                   (partition_rebudget)
================================== ====================== =====================
scan links sharing a clock leaf    965 of 7,546           6,488 of 7,546
scan inputs short of hold after    3,846 (-56.3 ps)       818 (-45.1 ps)
the tree
tree at SS, after the tree stage   281.5 to 326.1 ps      281.5 to 326.1 ps
routed, before the ECO             -12.7 ps setup,        -30.2 ps setup,
                                   -7.1 ps hold at FF,    -10.4 ps hold at FF,
                                   16 slew                55 slew
first ECO round                    -2.9 ps, -8.1 ps FF    +2.5 ps, +6.1 ps FF
second ECO round                   (none)                 +8.3 ps, +6.1 ps FF;
                                                          threshold swaps, 16
                                                          nets rerouted, no
                                                          delay cell
delay cells in the final layout    5,320 (543 um2), 3,743 1,576 (161 um2), 20
                                   on scan inputs         on scan inputs
cells (without fill and taps)      43,165                 39,484
utilization in the fixed outline   56.0%                  54.3%
setup at SS (sign-off)             -2.9 ps                +7.9 ps
hold at FF (sign-off)              -6.0 ps                +5.7 ps
================================== ====================== =====================

The flow figures are from the stage reports of that build; the sign-off
figures are from the ``--record`` run. Sign-off passes every check of the
partition (SIGNOFF PASS, below), and the floorplan check
(``scripts/check_floorplan.tcl``) passes with 54.3% utilization.

Top
---

The same ``make signoff`` run built the top on that partition. Its stage
reports give:

================================== =============================================
figure                             rebuilt top (fc96162)
================================== =============================================
scan links sharing a clock leaf    14,304 of 16,713 (1,867 before the reorder)
flops over 50 um from their leaf   6, each given a buffer of its own
clock at the top's flops, SS,      497.3 to 595.6 ps, 98.3 ps (the previous
after the tree stage (estimate)    top: 497.7 to 544.7 ps, 46.9 ps)
hold buffers after the tree        76
setup after the tree, global route -2.1 ps, -7.4 ps
routed, before the ECO             -4.5 ps setup, -9.8 ps hold at FF, 40 slew
after the ECO's repair             -4.5 ps setup (network interface output
                                   clock gate enable), hold +6.0 ps on its
                                   estimates, 53 hold and 12 slew buffers
================================== =============================================

The spread at the top's flops comes from the balancing of its gate and leaf
groups: after four passes the worst group was still 57 ps from its target
(55.6, 62.9, 58.5 and 57.0 ps before each pass), and a branch of the ungated
register tree (``clkbuf_1_1_1_clk_regs``) ended 50 to 80 ps late. The
passes move every group at once, and a group moved up the tree loads its new
net, which makes the other groups on that net late; the procedure is the
same as on the previous top, where it happened to end at 46.9 ps.

The run stopped in the top's clean-up route after the ECO: the router found
no access point on a scan enable pin (DRT-1231), which only the ECO's own
route handled. The clean-up route of the top now takes that net's wires out
and routes again, and then reroutes the nets that the restarted route leaves
in violations. The restarted route began with 1,308 violations and ended its
64 iterations with 331 on 203 nets, most of them shorts on M2 to M4 of
``partition_import_data`` and ``partition_export_data`` nets in the 4 um
strip between the die's south edge and the south-west partition (x 120 to
200 um), where no cells stand and the previous top routed clean. A second
restart of those 203 nets climbed past 900 violations in mid-route and was
stopped. The top has no routed layout without violations yet. The random simulation above, on the
rebuilt top's globally routed database, finds every register's next state
equal to the synthesized netlist's.
