Natoma-PCC integration notes
============================

Natoma-PCC is handed to chip integration as one hardened block, ``pcc_top``,
placed once in each tile of the chip beside the tile's pair pipelines and
router. ``pcc_top`` contains four instances of the hardened
``pcc_partition`` and the two halo SRAMs. Ports, registers and transfer
rules are specified in "Natoma-PCC interface", and the design, floorplan and
clocking in "Natoma-PCC design plan".

Status
------

Release 1.1 adds the command stores to the top ("Natoma-PCC interface",
section "Command stores"), with the partition unchanged. It is signed off in
the release run of the run record "Release 1.1" (stage inputs of commit
a1f889c): SIGNOFF PASS at both levels, ``signoff run --release`` PASS on
the partition, and every own check passes. ``signoff run --release`` on the
release 1.1 top has no verdict. Its hand-off views are built in
``build/eco/handoff``. The flat clock skew of its top is 77.4 ps against the
100 ps limit (insertion 455.4 to 532.8 ps at SS), and flat hold at FF is
+3.2 ps in both modes. The rest of this section is release 1.0's.

Release 1.0 is not signed off. The partition gives SIGNOFF PASS. The top
gives SIGNOFF OPEN, with every check passed and one goal open, stream
throughput (1,995.8 against 2,000 records per kcycle). Both verdicts come
from the release run of the run record "Release 1.0", which built both
levels from an empty build folder. The figures of both levels and of the
flat run are given in that record and in the results table of the README.

Each measured figure below names the run that made it.

Levels and views
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - level
     - instances
     - views handed off
   * - ``pcc_partition``
     - ``u_partition_nw``, ``u_partition_ne``, ``u_partition_sw``,
       ``u_partition_se`` inside ``pcc_top``
     - GDS, LEF abstract, Liberty at SS, TT and FF, Verilog netlist, SPEF,
       SDC for func and shift
   * - ``pcc_top``
     - one in each tile
     - GDS (with the partitions merged), LEF abstract, Liberty at SS, TT and
       FF, Verilog netlist (referring to ``pcc_partition``), SPEF, SDC for
       func and shift

The Makefile builds every view from a clean checkout with the installed tools,
the partition first, because the top is hardened against the partition's LEF
and Liberty. ``make handoff`` collects them in ``build/handoff/pcc_partition``
and ``build/handoff/pcc_top`` and ends by reading them back ("Natoma-PCC own
checks", section "Hand-off read-back"). Each LEF abstract has the level's
supply pins, on M6 in the partition and on M9 in the top. Each Liberty view is
written in a session with only its own corner loaded, from a copy of the
functional constraints without the driving cell on the ports and without the
modes' case analysis. The SDC files stand alone: they are written by
``write_sdc`` from the project's constraints, source no script, and give
every port budget as a number with the register it counts from as
``-reference_pin``. The flow extracts with the kit's one set of RC rules, so
each level has one SPEF, which serves SS, TT and FF alike. The top's
clock tree takes the partition's insertion delay, from the loads of its clock
port to its flops, from the partition's routed run. Flat timing reads the
partition's netlist and SPEF four times, once for each instance, under the
top's netlist and SPEF.

Outline and pins
----------------

Top
~~~

The top is 413.64 x 344.52 um (1.20:1). The two halo SRAMs stand upright in
a column at the west end of the die, one north and one south of the spine.
The four partitions lie east of the column, two north and two south of a
spine of 87.48 um (324 rows), with a channel of 12 um between the west and
east pairs. Signals are routed on M1 to M7, and M8 and M9 carry the supply
mesh. All signal pins lie on the west, east and north edges, within the
spine's height or the mouth of the channel, and the south edge has none.
Each span holds its pins in bit order at an even pitch, with the layers
alternating and each pin on a track.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 30 14

   * - edge
     - pins
     - count
     - span (um)
     - layers
   * - west
     - ``network_in_*``, ``network_out_credit``
     - 134
     - y = 172.27 to 215.98
     - M4, M6
   * - west
     - ``network_out_*`` without ``network_out_credit``
     - 135
     - y = 128.56 to 172.27
     - M4, M6
   * - east
     - ``stream0_*``
     - 137
     - y = 186.84 to 215.98
     - M4, M6
   * - east
     - ``writeback_*``
     - 142
     - y = 157.70 to 186.84
     - M4, M6
   * - east
     - ``stream1_*``
     - 137
     - y = 128.56 to 157.70
     - M4, M6
   * - north
     - ``command_*``
     - 34
     - x = 217.97 to 222.43
     - M5, M7
   * - north
     - ``clk``, with 1 um free on each side
     - 1
     - x = 223.44
     - M7
   * - north
     - ``rst_n``, ``scan_en``, ``test_mode``, ``cache_idle``, ``scan_in``,
       ``scan_out``
     - 20
     - x = 224.43 to 228.89
     - M5, M7

The supply pins ``VDD`` and ``VSS`` are the M9 straps, one under each column
of bump pads (section `Power`_).

Partition
~~~~~~~~~

The partition is 179.98 x 124.47 um. Its four banks stand against the edge
away from the spine, and all 786 signal pins lie on the spine edge (the south
edge in the partition's own frame) on M5, two tracks a pin, from x = 85.5 to
160.9 um of that edge. ``clk`` is at x = 126.0 um. West of ``clk`` lie the
``stream0``, command, import and writeback pins, and east of it the control
pins, export, configuration and ``stream1``. The other three edges have no
signal pins. The supply pins are the partition's M6 straps, and the partition
routes signals on M1 to M6.

Partition instances
~~~~~~~~~~~~~~~~~~~

The four partitions are one netlist, one layout and one constraint set
(``constraints/pcc_partition_func.sdc`` and
``constraints/pcc_partition_shift.sdc``). Only their placement and the value
tied to ``partition_id`` differ. The north instances stand at R0 and the
south ones at MX, so all four pin fields face the spine.

================== =========== ================ =================== ===================
instance           orientation ``partition_id`` x (um)              y (um)
================== =========== ================ =================== ===================
``u_partition_nw`` R0          0                37.488 to 217.470   215.984 to 340.454
``u_partition_ne`` R0          1                229.392 to 409.374  215.984 to 340.454
``u_partition_sw`` MX          2                37.488 to 217.470   4.090 to 128.560
``u_partition_se`` MX          3                229.392 to 409.374  4.090 to 128.560
================== =========== ================ =================== ===================

In the top's frame the pin fields run from x = 123.0 to 198.4 um for the west
pair and from 314.9 to 390.3 um for the east pair, with the partitions'
``clk`` pins at x = 163.45 and 355.36 um.

``partition_id`` is tied by cells in the spine and registered inside the
partition like every other input. It therefore needs no case analysis, and
the one constraint set holds for all four. The four contexts differ only in
the wire from each partition pin to its register in the spine, which the
flat run measures.

Port budgets
------------

Each partition port is registered next to its pin, and the top registers its
end in the spine. Each port has an input or output delay from the mean clock
arrival at the registers, which is the spine's share of the path. The
partition keeps the rest of the 1,000 ps period less the 30 ps setup
uncertainty. The first plan gave the spine 600 ps on all ports with a minimum
of 0 ps. The budgets were revised once, for each interface and direction, from
the flat slack of the first full run (run record "Port budget revision"), by
the rule in "Natoma-PCC design plan", section "Port budgets". The rule shares
the worst setup slack of each interface about equally between the partition
and the spine, and moves the minimum only on outputs, where the spine's side
missed hold. The revised budgets are the same for all four instances.

.. list-table::
   :header-rows: 1
   :widths: 44 8 16 16

   * - ports
     - dir
     - maximum (ps)
     - minimum (ps)
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``partition_id``
     - in
     - 665
     - 0
   * - ``scan_out``, ``status_idle``
     - out
     - 545
     - -50
   * - ``command_valid``, ``command_output``, ``command_cell``
     - in
     - 515
     - 0
   * - ``command_credit``
     - out
     - 500
     - -50
   * - ``stream0_credit``, ``stream1_credit``
     - in
     - 565
     - 0
   * - ``stream*_valid``, ``_last``, ``_empty``, ``_slot``, ``_data``
     - out
     - 600
     - -55
   * - ``writeback_valid``, ``_cell``, ``_slot``, ``_data``
     - in
     - 555
     - 0
   * - ``writeback_credit``
     - out
     - 500
     - -35
   * - ``export_credit``
     - in
     - 570
     - 0
   * - ``export_valid``, ``_destination``, ``_data``
     - out
     - 660
     - -50
   * - ``import_valid``, ``_cell``, ``_data``
     - in
     - 610
     - 0
   * - ``import_credit``
     - out
     - 540
     - -35
   * - ``config_valid``, ``_write``, ``_address``, ``_data``
     - in
     - 565
     - 0
   * - ``config_read_valid``, ``config_read_data``
     - out
     - 600
     - -45

The maximum is the func mode's setup budget and the minimum its hold budget.
In shift mode all ports keep a maximum of 3 ns and the minimum of func mode. A
negative minimum output delay makes the partition hold its output that long
after its clock edge, and the partition's hold repair adds the delay. The
top's pin budgets are given in "Natoma-PCC design plan", section "Top ports".

Clock
-----

``clk`` enters on M7 at the middle of the channel mouth on the north edge. A
BUFx16f beside the port heads the trunk, which runs down the channel and along
the spine to the partitions' clock pins. A second BUFx16f beside the port
feeds the top's register tree and the branch to the two halo SRAMs. The limits
apply flat across both levels at SS with propagated clocks and extracted
parasitics: at most 600 ps of insertion delay from the pin to every flop and
SRAM clock pin, and at most 100 ps of skew between any two of them. Each level
is built to a window inside these limits.

====================================================== ============ ==========
item                                                   arrival (ps) width (ps)
====================================================== ============ ==========
clock pin to the four partition clock pins (trunk)     at most 200  20
partition clock pin to its flops and bank clock pins   290 to 340   50
partition sinks, flat                                  470 to 540   70
top flops and halo SRAM clock pins, flat               480 to 530   50
every sink, flat                                       470 to 540   70
====================================================== ============ ==========

This leaves 60 ps to the insertion limit and 30 ps to the skew limit.

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - measured at SS
     - result
     - run
   * - partition clock pin to its sinks, routed
     - 291.8 to 351.1 ps (59.3 ps)
     - "Partition clock tree and sign-off"
   * - every sink, flat, top parasitics from global routes (estimate)
     - 493.9 to 603.6 ps, skew 109.7 ps
     - "Port budget revision"
   * - every sink, flat, both levels routed and extracted (46,897 flops,
       18 SRAM clock pins)
     - 459.0 to 542.7 ps, skew 83.7 ps; partitions 459.0 to 534.0 ps, top
       472.9 to 542.7 ps
     - "Release 1.0"

The first flat row was taken before the top was routed, on an earlier top.
The routed row is the flat run of the release. Routed, the trunk reaches the partitions' clock pins about 30 ps
sooner than the tree stage's estimate, so the partitions' sinks lie below
the window above; a threshold swap on the routed top brings the east
branch's partitions level with the west's. The chip's
clock tree delivers ``clk`` to the tile pin so that the cache's registers,
the pair pipelines and the router port see the same arrival within the skew
limit.

In func mode ``scan_en`` and ``test_mode`` are held at 0. In shift mode both
are 1, ``clk`` runs at 100 MHz and every clock gate is forced open.

Reset and credit initialization
-------------------------------

``rst_n`` is synchronous and active low, and ``clk`` must run while it is
low. One cycle low is enough. The same ``rst_n`` must reset the router's
ports that face the cache, because after reset every credit counter on both
sides starts at 0. Taking cycle 0 as the first cycle in which ``rst_n`` is
high at the pin, the cache behaves as follows.

======== ======================================================================
cycle    at the tile pins
======== ======================================================================
0 to 2   No ready or valid output is high and no ``network_in_credit`` pulse
         appears. ``network_out_credit`` pulses are counted from cycle 1, so
         the router sends its buffer depth as credit pulses from cycle 1 on.
from 3   ``command_ready`` and ``writeback_ready`` are high.
         ``network_in_credit`` returns 4 pulses on each class, one a cycle,
         which the router counts from then on.
======== ======================================================================

Records in flight when reset is asserted are lost, and every occupancy, halo
cell, queue and counter is cleared, as given in "Natoma-PCC interface",
section "Reset".

The router's buffer toward the tile holds at most 31 entries. The top counts
network out credits in five bits, so a 32nd credit wraps the count to 0 and
network out never sends again.

Rules for the host and the integrator
-------------------------------------

The following rules lie outside the block and are kept by the host, the
integrator and the network.

* The integrator writes a cell's records back in descending slot order, each
  with the cell and slot that the stream gave. A stream whose records will be
  written back is commanded only after ``cache_idle`` has been high since the
  last writeback of the cell's previous written-back stream.
* For the throughput figures, commands interleave home cells. The k-th
  commands of the two outputs form cell time k, and no partition and bank that
  is named in cell time k is named in cell time k + 1 ("Natoma-PCC design
  plan", section "Throughput and latency"). A partition starts reading a
  cell as soon as its command arrives, so the figures also need that no
  partition and bank is named on both outputs by commands that are
  outstanding at the same time, and that the two cells of each cell time
  hold the same number of records. A sequence that breaks these rules gives
  correct streams at a lower rate.
* ``cache_idle`` is low from the cycle after a writeback or a network packet
  is accepted until every effect of it has reached its bank or left the tile.
  A new step's first stream command waits until ``cache_idle`` is high at
  every tile. This does not cover atoms that are still inside the tile network
  between two tiles, so the host also waits for an empty network, which the
  network must report (row T4 of "Natoma-PCC design review").
* Each tile has at most one configuration read outstanding, and the host
  waits for its reply before it sends the next (row T6).
* The network delivers the atoms of one halo cell and its end marker from one
  source, with no halo atom of another source in between (row
  T5). The type 8'hFF is reserved for the halo end marker.
* The host issues the two commands of each pair of cells one after the other
  (row T12). One command input serves both outputs. A command that waits for
  its partition's stream registers waits in its store, and later commands
  pass it. A host that keeps at most four commands of one output outstanding
  in one partition, and four halo commands of one output, never sees
  ``command_ready`` fall on account of a store ("Natoma-PCC interface",
  section "Command stores").

Power
-----

The tile's bumps stand 40 um apart on each rail with 16 um pads, VSS offset
from VDD by half a pitch in both directions. The pattern is centred on the
die, with 90 VSS pads in 10 columns of 9 from (16.82, 12.26) um and 80 VDD
pads in 10 columns of 8 from (36.82, 32.26) um (pad centres). Each M9 strap
of the top is 4 um wide and runs under one column of pads, and the chip
feeds each rail at the pads. The top's M9 and M8 mesh reaches M7 straps over
the whole block, which drop onto the partitions' M6 supply pins.

The static IR drop limit is 3% a rail at TT (0.7 V). The drops of the two
levels add, so the limit is shared out as follows, measured from the feed
points on the M9 straps under the pads. Drop in the package and the bumps is
outside these budgets. Each of the 18 SRAMs is taken at 5 mW.

========== ================ ======================== ===================================
level      share            measured                 run
========== ================ ======================== ===================================
partition  0.5% (3.5 mV)    0.450% VDD, 0.348% VSS   "Release 1.0"
top        2.5% (17.5 mV)   1.654% VDD, 1.603% VSS   "Release 1.0"
========== ================ ======================== ===================================

Scan
----

The top has eight chains, with ``scan_in[7:0]`` and ``scan_out[7:0]`` on the
north edge beside ``scan_en`` and ``test_mode``. Top chains 2i and 2i + 1
run through chains 0 and 1 and chains 2 and 3 of the partition with
``partition_id`` i, and each also through an eighth of the top's flops.

========== ====================================
top chain  partition chains
========== ====================================
0, 1       ``u_partition_nw`` 0 and 1, 2 and 3
2, 3       ``u_partition_ne`` 0 and 1, 2 and 3
4, 5       ``u_partition_sw`` 0 and 1, 2 and 3
6, 7       ``u_partition_se`` 0 and 1, 2 and 3
========== ====================================

In the routed top of the release each top chain holds 5,862 or 5,863 flops
(run record "Release 1.0"), so one load takes about 59 us at 100 MHz. Scan flops have synchronous resets only, so ``rst_n`` plays
no part in shifting.

Typical-only SRAM model
-----------------------

The SRAM macro ``fakeram_256x128`` (wrapped as ``pcc_sram_256x128``) has a
typical Liberty view only, at 0.7 V and 25 C. The same arcs therefore serve
at SS and FF. The following figures rest on it and are estimates:

* paths that start or end at an SRAM, at SS and at FF, in both levels
  (the 16 banks and the two halo SRAMs)
* the SRAM power (section `Power`_)
* the IR drop of both levels, which includes that power

Timing at both levels, sign-off included, therefore derates the SRAM arcs
by 10% (0.90 early, 1.10 late) in place of the 5% that all other cells and
nets carry.
