Natoma-PCC design plan
======================

Natoma-PCC is the particle cache of one tile of a molecular-dynamics
accelerator. It holds the tile's atoms binned by spatial cell, streams whole
cells to the tile's two pair pipelines and takes the integrator's updated
positions back. An atom that has left its cell is moved to another cell of the
tile or sent to a neighbor tile. The design is built in ASAP7 at 1.0 GHz as
two hardened levels. This plan and "Natoma-PCC interface", which gives every
port, register and transfer rule, form its specification.

Design
------

Levels
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - level
     - instances
     - contents
   * - ``pcc_partition``
     - ``u_partition_nw`` and ``u_partition_ne`` at R0, ``u_partition_sw``
       and ``u_partition_se`` at MX
     - 32 cells in four single-port banks, bank arbiter and write queues, bin
       manager, stream reader, migration filter, migration queue, insertion
       unit, configuration registers
   * - ``pcc_top``
     - once in each tile
     - the four partitions, network interface, configuration decoder,
       migration crossbar, halo buffer, command decoder, stream merge,
       writeback router

The four partitions share one netlist, one layout and one constraint set.
Each learns its place from ``partition_id``, which the top ties to the
partition's value of ``cell[1:0]`` (0 NW, 1 NE, 2 SW, 3 SE) and which is
registered inside like every other input.

Both levels run on one clock, ``clk``, with one synchronous active-low reset,
``rst_n``. There are two modes.

===== ======= ========= ===========
mode  clk     scan_en   test_mode
===== ======= ========= ===========
func  1.0 GHz 0         0
shift 100 MHz 1         1
===== ======= ========= ===========

The specification's timing limits apply at both levels. Setup is closed at
the SS corner (0.63 V, 100 C) and hold at SS and FF, with 5% on-chip
variation, 30 ps setup and 10 ps hold uncertainty. Power and IR drop are
taken at TT (0.7 V). Because the SRAM model has a typical view only, its
arcs carry a 10% derate in place of 5%, and any figure that rests on it is an
estimate.

Cells and banks
~~~~~~~~~~~~~~~

The tile's 128 cells form an 8 x 4 x 4 grid. A cell at (ix, iy, iz) belongs
to partition {iy[0], ix[0]} and to bank iz of that partition. Its 32 slots are
32 consecutive words of the bank, so each bank holds 8 cells. The bit order of
the 7-bit cell index, the local cell index and the bank word address are given
in "Natoma-PCC interface", section "Records and cells".

A cell's x and y neighbors differ from it in ix[0] or iy[0], and its z
neighbors in iz. A cell and any of its 26 neighbors therefore never share a
partition and bank, which is what lets a home cell and its neighbors be read at
the same time.

Partition
---------

========================= ====================================================
unit                      job
========================= ====================================================
``pcc_sram_256x128`` x4   banks 0 to 3, single port, read data registered in
                          the cycle after the read
bank arbiter              one access a bank a cycle in the bank access order,
                          a write queue for each bank with forwarding to reads
bin manager               for each cell the occupancy (0 to 32), the 32-bit
                          hole mask and the writeback pointer, changed at most
                          once a cycle and checked in the same cycle against
                          the four stream registers
stream reader             four stream registers (cell, next slot, output), two
                          for each output, and a stream port for each output
migration filter          compares each written-back position with its cell's
                          bounds, then writes in place or exports and vacates
migration queue           ``MIGRATION_QUEUE_DEPTH`` entries of record and
                          destination ahead of the export port
insertion unit            places each imported record in its cell's lowest
                          hole or at its occupancy
configuration registers   bounds, control, error counters and status, on the
                          configuration bus
========================= ====================================================

A stream command arrives with its output and local cell. The stream reader
loads a free stream register of that output with the cell and its top slot,
and issues one bank read a cycle while it holds a stream credit for that
output, stepping down and skipping holes. Read data passes the read register
and leaves through the output's stream port, one record a cycle in that
output's command order. The two stream ports work independently unless both
streams read the same bank.

Writebacks enter the writeback queue. The filter takes one a cycle and checks
it against the occupancy and hole mask of its cell, then against the cell's
bounds. A record within bounds is queued as a write to its slot. A record
outside them gets its destination cell or neighbor tile, enters the migration
queue, and its slot is vacated in the same cycle. Records from the crossbar
enter the import queue, and the insertion unit queues each as a write to the
lowest hole of its cell, or to the slot at its occupancy.

Top
---

========================= ============== =========================================
unit                      place          job
========================= ============== =========================================
network interface         spine, west    pin registers, an input buffer for each
                          end            credit class with credit return and the
                                         output credit counter, which sort atoms
                                         to the crossbar, halo atoms to the halo
                                         buffer and configuration packets to the
                                         decoder
configuration decoder     spine, east of decodes configuration packets, drives the
                          the column     partitions' configuration buses and its
                                         own registers, returns read replies
halo buffer               column at the  two ``pcc_sram_256x128`` with their
                          west end, and  writer and reader, holding 16 halo cells
                          spine          of 32 slots
command decoder           spine, below   sends each command to its partition or
                          the north      the halo reader and records its source in
                          channel        that output's order queue
migration crossbar        spine, middle  five sources (four exports, network
                                         atoms) to five destinations (four
                                         imports, network out), round robin for
                                         each destination, registered at both
                                         sides
stream merge              spine, west    a west stage with a stream buffer for
                          and east       each output and each of NW, SW and the
                          stages         halo reader, and an east stage with the
                                         same for NE, SE and the west stage and
                                         the output registers, each picking in
                                         command order
writeback router          spine, east    one writeback bus along the spine with a
                          end            valid for each partition, a small queue
                                         for each partition
========================= ============== =========================================

A network packet is registered at the west edge and held in the buffer of its
credit class. Atoms are placed in a tile cell by the top's copy of the
boundary registers and go through the crossbar to that cell's partition. Halo
atoms are written into the halo buffer. Configuration packets go to the
decoder. A partition's exports go through the crossbar to another partition's
import port or to network out.

Each command is sent to its source, and the source number (partition 0 to 3,
or halo) is pushed into the order queue of its output. Each output returns
records only from the source at the head of its order queue, and pops the
queue when that source delivers ``last``. Only the two merged streams cross
the middle of the spine. A writeback is routed by ``writeback_cell[1:0]`` to
its partition over the shared bus.

Streams and cell state
----------------------

What a stream returns is specified in "Natoma-PCC interface", section
"Streams". This section gives the mechanism.

Stream reader
~~~~~~~~~~~~~

A stream starts at the slot below the occupancy, which is never a hole, and
reads down one live slot a cycle. The next slot is taken from the hole mask
as it is in the cycle of the read, so a slot vacated before its read is
skipped and a slot filled before its read is returned. The record read from
the lowest live slot carries ``last``. When the slots below a record that was
sent without ``last`` have all been vacated before their reads, the stream
ends with one transfer that has ``last`` and ``empty``, as it does for an
empty cell. The stream register is then freed, which returns a command
credit.

Bin manager and refill
~~~~~~~~~~~~~~~~~~~~~~

The bin manager holds the occupancy, hole mask and writeback pointer of each
of the 32 cells in flip-flops. It makes at most one change to a cell in a
cycle, and when requests for one cell meet it takes them in this order: the
filter (in-place write or vacate), the insertion, the refill. A request that
loses is made again in the next cycle. A vacate sets the slot's hole bit, or
lowers the occupancy when the slot is the top one, together with any holes
just below it. An insertion takes the lowest hole, or the slot at the
occupancy.

Refill moves a cell's highest live record into its lowest hole. It runs only
when the bank has a free cycle and an empty write queue, and only while bit 0
of ``control`` is set. The read and the write of one refill hold the bank for
three cycles, and the occupancy and hole mask change in the cycle the read is
granted. The two conditions that hold a refill back are given in
"Natoma-PCC interface", section "Writeback, migration and insertion".

Writeback order and writeback pointer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Streams return a cell in descending slot order and the integrator writes it
back in the same order. A refill moves only the highest live record, which
is one whose writeback is already done. The cell and slot of a writeback
therefore still name its record when it arrives.

The writeback pointer of a cell makes this hold across steps. It is set to 32
when a stream command for the cell is accepted at the partition, and to the
slot of a writeback in the cycle the filter applies that writeback (the cycle
its in-place write is queued or its slot is vacated). A refill may move only a
record at or above the pointer. Moving the pointer earlier, when the writeback
enters the partition, would let a refill read the old record while the new one
still waits in the writeback queue.

Bank write queues
~~~~~~~~~~~~~~~~~

Each bank has a write queue of ``WRITE_QUEUE_DEPTH`` entries (word address and
record) for in-place and insertion writes. Each stream and refill read compares
its word address with the queued entries of its bank and takes the newest
match in place of the SRAM data. The bank access order is given in
"Natoma-PCC interface", section "Writeback, migration and insertion".

Links
-----

Top ports
~~~~~~~~~

The command, writeback and stream ports at the top use valid and ready.
Because every input is registered and every output comes from a register, each
port has a two-entry buffer that can take the transfer that arrives in the
cycle after its ready falls. Budgets are input and output delays from the mean
clock arrival at the registers. The minimum (hold) delay is 0 ps on every
port.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - ports
     - edge
     - func
     - shift
   * - ``network_*``
     - west
     - 550 ps
     - 3 ns
   * - ``command_*``
     - north
     - 450 ps
     - 3 ns
   * - ``writeback_*``
     - east
     - 400 ps
     - 3 ns
   * - ``stream0_*``, ``stream1_*``
     - east
     - 350 ps
     - 3 ns
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``, ``cache_idle``
     - north
     - 350 ps
     - 3 ns

Partition boundary
~~~~~~~~~~~~~~~~~~

Every partition port goes straight to or comes straight from a register next
to its pin, and the top registers its end of each port in the spine. Each
boundary path is thus register to register through wire and buffers only.
Transfers across the boundary carry a valid and are paced by credits. The
credit counts are given in "Natoma-PCC interface", section "Partition ports",
and their derivation under `Sizes and margins`_.

Network credit classes
~~~~~~~~~~~~~~~~~~~~~~

Network in has two credit classes with a buffer each. Class 0 carries atoms
and configuration packets, and class 1 carries halo atoms. A full halo buffer
stops only class 1. Class 0 always drains, because insertion never waits and
an atom from the network is always placed in a tile cell. A configuration read
is the one class 0 packet whose reply needs network out. The decoder takes a
read from the class 0 buffer into its reply register at once. This holds as
long as each tile has at most one read outstanding (row T6 of "Natoma-PCC
design review"). Network out carries migrating atoms and configuration
replies on one credit counter, which counts the router's credit pulses.

Migration and insertion
-----------------------

The filter's outcomes and the destination rule are given in "Natoma-PCC
interface", section "Writeback, migration and insertion". The destination is
the cell one step along each axis where a bound was crossed, computed from the
partition's copy of the bounds. A destination inside the tile is sent to the
crossbar with its 7-bit cell index, one outside with ``export_destination[7]``
set and the direction.

Nothing on the migration path waits on a stream output. The filter stops only
when the migration queue is full, the migration queue only when the export
port has no credit, and the crossbar only when a destination has no credit.
Imports never wait on a stream. An insertion into a full cell is dropped and
counted, and an insertion whose bank write queue is full takes the bank for
one cycle.

Halo cells
----------

The halo buffer's rules are given in "Natoma-PCC interface", section "Halo
cells". The top keeps, for each of the 16 halo cells, its state (free,
filling or closed) and its count, and one fill index. The first halo atom
after an end marker claims the halo cell at the fill index if it is free, and
otherwise waits at the head of the class 1 buffer until it is. The end marker
closes the halo cell and advances the fill index. A stream command with the
halo bit set reads the halo cell from the slot below its count when the halo
reader starts the stream. When the stream ends with release set, the halo cell
returns to free and its count to 0. Reset frees every halo cell and sets the
fill index to 0.

Halo cells 0 to 7 lie in halo bank 0 and 8 to 15 in halo bank 1. In each halo
bank, stream reads come first (round robin when both outputs want the bank) and
a halo write takes a cycle that no stream read uses. A halo write that waits
holds the class 1 buffer, which is allowed to stop.

Configuration and error counters
--------------------------------

Configuration packets arrive on network in as kind 2. Their format and the
registers of both levels are given in "Natoma-PCC interface", sections
"Configuration", "Partition registers" and "Top registers". The decoder
handles one packet at a time. A write with target 4 is applied to every
partition and to the top in the same cycle, so the five copies of the bounds
stay equal. A read is sent on the target's configuration bus, and
``config_read_valid`` with the data returns three cycles after the read is
on the partition's pins. The decoder builds the
reply in its reply register and sends it on network out with kind 1 when a
credit is available.

Four counters record what the design drops: ``insert_errors`` and
``writeback_errors`` in each partition, ``packet_errors`` and ``halo_errors``
at the top. Each saturates at 16 bits, sets bit 31 at the first error after
a clear and is cleared by a write.

Idle
----

``cache_idle`` follows the rule in "Natoma-PCC interface", section "Idle".
Each partition drives ``status_idle`` high when its writeback queue, filter,
migration queue, import queue and write queues are empty. The top drives
``cache_idle`` high when ``status_idle`` is high from all four partitions, its
network buffers, crossbar, writeback router and halo writer are empty, and no
transfer that it has sent to a partition is still on its way there. Because
``status_idle`` reaches the top through the partition's output register and
the top's input register, the top holds ``cache_idle`` low for each writeback
and import that it sends to a partition until that partition's
``status_idle``, as seen at the top, can reflect it.

Reset
-----

There is one clock domain and one reset. What a reset does is given in
"Natoma-PCC interface", section "Reset". It is built as follows.

``rst_n`` is registered once at the top and once more in each partition. The
top keeps a second register that copies the partitions' reset stage. While
that copy is asserted, the top ignores every partition output, returns no
credit and holds ``command_ready``, ``writeback_ready`` and every valid output
low. Taking cycle 0 as the first cycle in which ``rst_n`` is high at the pin:

===== ==========================================================================
cycle state
===== ==========================================================================
0     The top's reset register still holds reset.
1     The top is out of reset. The partitions and the top's copy are in reset.
2     The partitions are out of reset and the top's copy is released. The top
      and the partitions start to return their buffer depths as credit pulses.
3     ``command_ready`` and ``writeback_ready`` are high at the pins from this
      cycle, and the first ``network_in_credit`` pulses can appear.
===== ==========================================================================

A reset of a single cycle is enough. The partition output registers still
hold the values of the cycle before their reset in the first cycle after the
top's reset, and the top ignores them because its copy is then asserted.

The planned directed runs reset the tile alone, in mid-traffic with every
queue busy, and try an access in the first cycle after reset ends.

Throughput and latency
----------------------

Stream rate
~~~~~~~~~~~

Each partition has a stream port for each output and each bank gives one read
a cycle, so the two outputs give two records a cycle unless both read the same
bank of the same partition. Because a home cell never shares a partition and
bank with its neighbors, the pair-pipeline pattern (home cell on output 0,
neighbors on output 1) runs at two records a cycle. A cell time is the time
one output takes for one cell, at most 32 cycles.

Command interleaving
~~~~~~~~~~~~~~~~~~~~

When the home cell is read again for each of its neighbors, its bank would be
read in every cell time and writes to it would have no free cycle. The host
therefore interleaves home cells. The k-th commands of the two outputs form
cell time k, and no partition and bank that is named in cell time k may be
named in cell time k + 1. For example output 0 alternates between two home
cells in different banks, and each neighbor on output 1 avoids both banks of
the cell time before. Every bank then has at least one cell time without
stream reads in every two, and its queued writes drain there. The throughput
figures hold for command sequences that follow this rule. A partition starts
reading a cell as soon as its command arrives, so the figures also need that
no partition and bank is named on both outputs by commands that are
outstanding at the same time, and that the two cells of each cell time hold
the same number of records. A sequence that
breaks it still returns correct streams. The planned workload run of the
testbench measures both figures with the pair-pipeline pattern under this
rule.

Writeback and bank writes
~~~~~~~~~~~~~~~~~~~~~~~~~

Writeback accepts one record a cycle. Spread over the four partitions this is
one written-back record per partition every four cycles (250 in 1,000 cycles),
which the design must absorb while the outputs run at two records a cycle.
Each written-back record costs one bank write, either in place or as an
insertion in its new cell.

Spread over a partition's four banks, one write every four cycles gives about
one write every 16 cycles to each bank. A 32-cycle cell time in which the bank
is streamed therefore brings about 2 writes, and a write queue of 4 entries
holds them with a factor of two in hand until the next cell time without
stream reads. A full queue takes the bank for one cycle (the stream loses that
cycle), so the queue depth affects throughput but not correctness. Refills use
only bank cycles that reads and queued writes leave free.

The spread over banks is an assumption. A cell lies in one bank, and when the
integrator writes back one cell per partition in turn, each partition's writes
all go to one bank, 8 in a cell time. That case and its proposed fix are row
T1 of "Natoma-PCC design review".

Latency
~~~~~~~

The nine stages from command to first record are listed in "Natoma-PCC
interface", section "Streams". The chain has no spare stage, so no register
may be added on it. Two of the stages are long wires: the spine decode
register to the partition command register, and the west stage of the merge
to the output registers at the east edge (about 200 um for a west
partition's records). A refill that holds the bank when the first read is due
delays the first record by up to two cycles (row T7 of "Natoma-PCC design
review").

Floorplan
---------

Top
~~~

The top is a landscape rectangle of 413.64 x 344.52 um (1.20:1). The north
partitions stand at R0 and the south partitions at MX, so every partition's
pins face the spine. The two halo SRAMs stand upright in a column at the west
end of the die, one north and one south of the spine. From west to east there
are 4.05 um to the die edge, the column (33.4 um), a partition (179.98 um), a
plain channel of 12 um, a partition and 4.23 um to the edge. From south to
north there are 4.05 um, the south partitions (124.47 um), the spine (324
rows, 87.48 um), the north partitions and 4.05 um. The channels between the
partitions hold wires, the clock trunk and repeaters only, and a soft
placement blockage keeps other logic out of them. All other top logic lies in
the spine and in the column.

Each partition and SRAM is then moved by at most 0.04 um, so that each
signal pin lies on a track of its layer and of the layer above. The
floorplan stage (``flow/pcc_top/floorplan.tcl``) places them as follows:

==================== =================== =================== ===========
block                x (um)              y (um)              orientation
==================== =================== =================== ===========
``u_partition_sw``   37.488 to 217.470   4.090 to 128.560    MX
``u_partition_se``   229.392 to 409.374  4.090 to 128.560    MX
``u_partition_nw``   37.488 to 217.470   215.984 to 340.454  R0
``u_partition_ne``   229.392 to 409.374  215.984 to 340.454  R0
halo bank 0          4.088 to 20.808     217.104 to 301.104  MY
halo bank 1          4.088 to 20.808     43.464 to 127.464   R180
spine                4.050 to 409.590    128.560 to 215.984
partition channels   217.470 to 229.392  south and north of
                                         the spine
SRAM pin channel     20.808 to 37.488    beside each SRAM
==================== =================== =================== ===========

The spine is thus 87.42 um tall between the partitions, the channels between
the partitions are 11.92 um wide and the SRAM pin channel is 16.68 um wide.
Rows stop 2.16 um short of a macro's sides, which leaves 7.56 um of rows in a
partition channel and 12.31 um in the SRAM pin channel.

Along the spine from west to east:

=============== ===============================================================
x (um)          contents
=============== ===============================================================
4.1 to 37.5     the column's band: network pin registers, network buffers and
                halo writer
37.5 to 198.4   configuration decoder, west stage of the merge, top-side
                registers of NW and SW under their pin fields (from 123.0)
198.4 to 314.9  command decoder under the channel mouth (217.5 to 229.4),
                crossbar, clock trunk, east stage of the merge, writeback
                router
314.9 to 409.6  top-side registers of NE and SE under their pin fields (to
                390.3), east pin registers
=============== ===============================================================

The halo SRAMs stand against the core's west edge, bank 0 north of the spine
at MY and bank 1 south of it at R180, each about 1.1 um clear of the spine
(the macro halo of 1.08 um above and below, on the row grid). Both pin edges
face east into the SRAM pin channel, which holds the halo read registers and
the write data and address registers next to the pins. Both read data ends
face the spine. The clock pins lie at the
column's far ends (y = 300.68 and 43.88 um). The spine's band of the column
holds no macro and is left to the network pins and the network interface.

The first plan turned the halo SRAMs a quarter turn to lie in a 60 um spine,
but the pin access trial found no access point on any pin of a turned SRAM
(row T13 of "Natoma-PCC design review"). Upright inside the spine they set its
height to 90.72 um and the die to 1.09:1. In a column of their own they leave
the spine's height to its cut budget, and the column's width brings the die to
1.20:1 (section `Top outline`_). The pin access trial routed all 534 pins of
upright SRAMs at MY and R0 in the spine without a violation. It has not been
run on the column, where bank 1 stands at R180.

Partition
~~~~~~~~~

The partition is 179.98 x 124.47 um (1.45:1) after the first synthesis. In
its own frame the spine edge is the south edge. The four banks stand upright
(84 um tall) against the north edge, in two pairs at the west and east ends.
The two banks of a pair face each other across a pin channel of 20 um that
holds their read registers, write data and write queues. From west to east the
banks are at MY, R0, MY and R0. Their clock and address pins lie at the north
end of the pin edge and their read data at the south end. The rest of the
partition, between the pairs and along the spine edge, holds the bin manager,
stream reader, filter, queues, insertion unit and port registers. In the south
instances the banks appear at R180 and MX.

Pins
~~~~

The top's pins lie in one span for each interface. A span holds its pins in
bit order at an even pitch with the layers alternating, and every pin lies on
a track. On the west edge the network spans take the two halves of the spine's
height, and on the east edge the stream and writeback spans take its thirds.

.. list-table::
   :header-rows: 1
   :widths: 36 8 44 12

   * - pins
     - count
     - place
     - layers
   * - ``network_in_*``, ``network_out_credit``
     - 134
     - top, west edge, y = 172.27 to 215.98 um
     - M4, M6
   * - ``network_out_*`` without ``network_out_credit``
     - 135
     - top, west edge, y = 128.56 to 172.27 um
     - M4, M6
   * - ``stream0_*``
     - 137
     - top, east edge, y = 186.84 to 215.98 um
     - M4, M6
   * - ``writeback_*``
     - 142
     - top, east edge, y = 157.70 to 186.84 um
     - M4, M6
   * - ``stream1_*``
     - 137
     - top, east edge, y = 128.56 to 157.70 um
     - M4, M6
   * - ``command_*``
     - 34
     - top, north edge, x = 217.97 to 222.43 um
     - M5, M7
   * - ``clk``
     - 1
     - top, north edge, x = 223.44 um, with 1 um free on each side
     - M7
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``cache_idle``, ``scan_in``,
       ``scan_out``
     - 20
     - top, north edge, x = 224.43 to 228.89 um
     - M5, M7
   * - partition, all ports
     - 786
     - partition, spine edge, from x = 85.5 to 160.9 um, two tracks a pin
       (``clk`` at 126.0 um)
     - M5

In the top's frame the partitions' pin fields run from x = 123.0 to 198.4 um
for the west pair and from 314.9 to 390.3 um for the east pair, with ``clk``
at 163.45 and 355.36 um. The field keeps off the west 66.4 um of the
partition's edge and is centred in the rest (x = 85.5 to 160.9 um of the
partition's edge), where it was moved when the halo SRAMs stood in the spine
under the west partitions (row T14 of "Natoma-PCC design review"). With the
SRAMs in the column, that part of a west partition's edge faces the
configuration decoder and the west stage of the merge. The field is grouped by
interface, with ``stream0``, command, import and writeback west of ``clk`` and
the control pins, export, configuration and ``stream1`` east of it. The
channels hold no registers, so the command and control pins at the north edge
are registered in the spine below the channel mouth, at least 128.5 um away.

Layers
~~~~~~

========= ================ ====================================================
level     signals          supply
========= ================ ====================================================
partition M1 to M6         M1 and M2 rails, M5 straps, M6 straps that are the
                           supply pins, M5 straps over each bank onto its M4
                           stripes
top       M1 to M7, M7     M1 and M2 rails, M5 straps, M6 strap pairs every
          also over the    10.8 um outside the partitions, M7 straps over the
          partitions       whole die, M8 and M9 mesh from the bumps, M5
                           straps over each halo SRAM onto its M4 stripes
========= ================ ====================================================

The top's M7 straps cross each M6 supply pin of the partitions and drop onto
it. M6 and M8 both run east-west, and the south instances are mirrored, so an
M8 strap alone could not reach the pins of both rows. In the spine, M6 carries
only sparse straps because its M4 and M6 tracks are kept for the signals that
cross it. The halo SRAMs stand upright as the banks do, so their M4 supply
stripes run across their width. M5 straps every 2.7 um pick up each stripe
and meet the top's M6 and M7 straps above.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The tile's bumps stand 40 um apart on each rail with 16 um pads, VSS offset
from VDD by half a pitch in both directions. The pattern is centred on the
die, with 90 VSS pads in 10 columns of 9 from (16.82, 12.26) um and 80 VDD
pads in 10 columns of 8 from (36.82, 32.26) um. Each M9 strap (4 um wide) runs
under one column of pads, and the drop analysis is fed at three points on the
strap under each pad, level with the pad's centre and 6 um above and below it.

Because the drops of the two levels add, the 3% limit is split into 0.5%
(3.5 mV at 0.7 V) inside a partition and 2.5% (17.5 mV) in the top. Each SRAM
is taken at 5 mW. The top gets the larger share because its mesh carries the
current of all four partitions and because each halo SRAM draws 5 mW over its
16.72 x 84 um, about 3.6 W/mm2, at the die's west edge. The first VSS strap on
M9 (x = 16.87 to 20.87 um) runs over the pin edges of both halo SRAMs, and the
first VDD strap along the column's east edge (x = 36.87 to 40.87 um). A
partition's grid is short by comparison, since its M6 pins are fed at every
crossing of a top M7 strap.

M8 straps (1.6 um) run every 10 um on each rail. The sign-off drop analysis
draws a partition's current at the middle of each of its M6 supply pins, so
a VSS and VDD strap pair on M7 runs over those middles in the west and in
the east partitions, 0.448 um to each side of them. Without the pair the
middles lay 10.8 um from the nearest M7 strap and the top read 4.04% of
drop. With M8 every 20 um the pair's current ran up to 10 um along M7 to
the next crossing (``runs/top_clock_route.rst``, "Power feed over the
partitions").

Clocks, clock gating and scan
-----------------------------

``clk`` enters on M7 at the middle of the channel mouth on the north edge
(x = 223.44 um), with 1 um free on each side. A BUFx16f beside the port heads
the partition trunk, which runs down the channel to the centre of the spine
(x = 223.43, y = 172.27 um) and then west and east along the spine's centre
line. Trunk buffers are BUFx16f, spread evenly with at most 90 um of wire
between them. There are two more down the channel, one on the 60 um west
branch and two on the 132 um east branch. The last buffer of each branch
stands between a north and a south partition's clock pins (x = 163.45 um for
the west pair and 355.36 um for the east pair, 43.7 um above and below it) and
drives both. The branch that reaches its pins first gets BUFx12 buffers at its
head until the two pairs are within 20 ps.

The top's register tree and the halo SRAM branch hang from a second BUFx16f
beside the port, so that their wires do not load the trunk's first net. The
halo SRAM branch runs from there to the column at the spine's centre line,
2.16 um east of the SRAMs' pin edge, and splits north and south to the two
clock pins at the column's far ends, with the trunk's buffer and spacing. It
is padded at its head with BUFx12 buffers until the SRAMs' clock pins are
within 15 ps of the top flops' mean arrival.

Clock budget
~~~~~~~~~~~~

The budget is set at SS with propagated clocks and extracted parasitics, where
the flat limits are 600 ps of insertion to every flop and SRAM clock pin and
100 ps of skew between any two of them. The first full pass spent the skew
inside the partition (flops from 299.6 to 385.1 ps after its clock pin). The
top's register tree was then padded late with root buffers to meet the
partitions' flops, which gave 499.2 to 622.0 ps and 122.8 ps flat. Each level
therefore gets a window:

======================================================= ============ =========
item                                                    arrival (ps) width
======================================================= ============ =========
clock port to the four partition clock pins (trunk)      at most 200  20
partition clock pin to its flops and bank clock pins     290 to 340   50
partition sinks, flat (trunk plus partition)             470 to 540   70
top flops and the two halo SRAM clock pins, flat         480 to 530   50
every sink, flat                                         470 to 540   70
margin to the insertion limit                            60
margin to the skew limit                                 30
======================================================= ============ =========

The partition's window is built into the partition's tree, because the top
cannot shift one group of a partition's flops against another. The top's sinks
are balanced into the middle of the partitions' window rather than to its
latest flop. The top tree is therefore built after the trunk and against the
partitions' views, which carry their insertion delay in the clock-to-output
arcs.

Hold between the levels is repaired at FF by the top against the partition's
FF view, written in a session with only that corner loaded. A boundary path
sees at most the flat window (70 ps at SS, about half of it at FF), which
the top's hold repair covers with the kit's delay cells. The 30 ps of skew
margin covers the difference between the views' boundary arcs and flat
timing (4 to 6 ps of hold in the first flat run) and the clock wire
that detailed routing adds over the estimate.

Two builds of the same stage inputs gave 83.7 and 93.2 ps of flat skew and
+2.4 and +1.1 ps of flat hold at FF on two machines (release 1.0 and a clean
checkout of it elsewhere), so the spread between runs can take about 10 ps of
the 30 ps skew margin and all of a flat hold slack below about 2 ps. On one
machine the flow repeats exactly. The first routed tree of the release 1.1
top gave 118.3 ps of flat skew ("Release 1.1", own checks), from one branch
net of 24 leaves whose loads saw 205 ps of slew. Its flow now splits each
branch net whose loads see more than 95 ps after routing, and a build with
that split gave 454.8 to 548.4 ps, 93.5 ps of flat skew. The latest sinks
there were 675 gated flops of one stream merge buffer, 24 to 26 ps late behind
two delay buffers of the tree, so the clock stage now takes out each delay
buffer whose registers all arrive more than 20 ps after the mean. The
release 1.1 top then gave 455.4 to 532.8 ps at SS, 77.4 ps of flat skew
("Release 1.1", release run at a1f889c). The earliest sinks are the
partitions' SRAM clock pins and the latest the ``stream1_data`` output
registers. The skew leaves a margin of 22.6 ps to the limit, which the
spread seen between runs (9.5 ps) does not use up. A flat skew at or below
85 ps is the target for later builds.

Hold between the levels keeps the 3 ps that the hold repairs leave at each
endpoint, which the spread seen between machines (1.3 ps of flat hold) does
not use up. The release 1.1 top has +3.2 ps of flat hold at FF in both
modes, on the paths from the skid registers of output 1 to the
``stream1_data`` registers, which are clocked about 57 ps later.

Clock trees
~~~~~~~~~~~

The partition's tree is the stock builder's with BUFx12 buffers, clusters of
12 sinks within 25 um and clock wires estimated on M5. Clusters of 20 sinks
within 50 um gave leaf wires of up to 65 um, whose clock slew (106 ps at
TT) broke the 60 ps limit. The banks' clock pins are taken off the net
before the tree is built, because the builder would give them a separate
macro tree. Each is then fed by a buffer beside its pin, from the level of
the tree that brings it nearest the flops' mean arrival. The builder balances
the ungated flops against the gated ones with a chain of delay buffers, and
surplus buffers of that chain are removed. The flops of each clock gate and
of each leaf buffer are then moved up the tree or given a delay buffer until
their mean arrival lies within 10 ps of the flops' mean.

At the top the register tree is built the same way, without the partitions
and halo SRAMs, and is then moved onto its head buffer at the port. A
partition's flops follow its clock pin by the partition's insertion delay,
taken from its routed run. The earlier side then gets BUFx12 buffers until the
top's flops and the partitions' flops arrive within 15 ps of each other. These
go at the root of the register tree, or at the heads of both partition
branches alike. The top's gate and leaf groups are then balanced to within
25 ps of the partitions' flops, one judged change at a time. Because the
partitions' flops lie 21 ps before to 29 ps after their mean, this keeps the
flat skew near 70 ps. A gate whose enable misses setup and whose group is
early gets a delay buffer beside it. The halo SRAM branch is padded last, as
described above. The top's clock gates use LVT cells, whose enable setup time
is 14 to 17 ps shorter.

In the routed top, the trunk reaches the partitions' clock pins about 30 ps
sooner than these estimates, and the two branches differ. After the clean-up
route, a threshold swap stage puts the end buffer of a branch whose partitions
come more than 8 ps early in RVT. On the final layout the flat clock spreads
over 461.2 to 550.9 ps at SS (89.7 ps, ``runs/top_clock_route.rst``).

The builder puts a flop that stands apart from the other flops of its clock
gate into the nearest cluster, however far that is. On the top of the
revised budgets, two skid flags and two stream flags of output 1 of the
stream merge hung 90 to 107 um from their leaf buffers, at up to 75.6 ps of
clock slew at TT. After the tree, each top flop more than 50 um from its leaf
buffer gets a dedicated BUFx12 beside it, fed from the net that feeds its
leaf buffer, so that it keeps its depth in the tree. A flop that the
builder hangs on a branch net, beside leaf buffers, gets a BUFx12 beside it
fed from that net (commit 187b00d). One such flop had 101.8 ps of clock slew
at TT on the final layout of e423b17.

Clock gating and scan
~~~~~~~~~~~~~~~~~~~~~

Wide registers are gated with ``pcc_clock_gate`` (ASAP7 ICG) at both levels,
one gate for each queue entry and each register group. ``test_mode`` forces
all gates open, so all flops shift in shift mode.

Both levels have full scan with synchronous resets only, because no ASAP7 scan
flop has an asynchronous reset. Each partition has four chains, cut in x order
after placement. The top has eight chains. Top chains 2i and 2i + 1 thread
chains 0 and 1 and chains 2 and 3 of partition i, together with an eighth of
the top's flops. Each join across the boundary is timed in shift mode as
an ordinary hold path.

Both levels stitch their flops into the chains by place after global
placement, before any clock tree exists, so most links would join flops under
different leaf buffers and become short hold paths whose clock paths part near
the root. After the tree, the flops of each chain (a partition's, or the
top's between the partitions' pins) are therefore put in the order of their
clock leaves. Leaves under one parent are kept next to each other, and the
flops of each leaf run from west to east. Nearly every link then shares its
leaf, and hold repair is left with the functional paths and the few links
between leaves. In the partition this raises the links that share a leaf from
965 to 6,488 of 7,546. Without it, 3,743 of the 5,320 delay cells in the
routed partition stood on scan inputs.

Repair can put a buffer on a flop's output that drives both the chain's next
element and functional loads. Where the reorder rejoins the chain's end to the
output port, it therefore moves the first input past the last net that other
loads share, and not a shared buffer's input. A shared buffer left between two
moved links keeps its functional loads.

Sizes and margins
-----------------

Figures marked as estimates rest on cell counts before synthesis or on the
typical-only SRAM model.

Partition outline
~~~~~~~~~~~~~~~~~

The outline follows the first synthesis:

   core = (cell area x 1.1 + SRAM area) / 0.53

The factor 1.1 leaves room for the clock tree and repair buffers, and 0.53 is
the specification's utilization over cells, taps and SRAMs. Each bank is 16.72
x 84 um = 1,404 um2, so the four banks take 5,618 um2.

The planned outline of 158 x 106 um (16,748 um2) leaves (16,748 x 0.53 -
5,618) / 1.1 = 2,962 um2 for cells, or 0.118 um2 a cell for the estimated
25,000 cells. The storage that the interface fixes does not fit in that:

================================================== ===========
storage (estimate)                                 flip-flops
================================================== ===========
port registers                                     772
read registers, 4 x 128                            512
write queues, 4 banks x 4 x (128 + 8)              2,176
migration queue, 8 x (128 + 8) (later 4 deep)      1,088
writeback and import queues, 4 x 138 + 4 x 133     1,084
occupancy, hole mask, writeback pointer, 32 cells  1,408
configuration registers and counters               643
stream registers, filter and insertion stages      about 800
total                                              about 8,500
================================================== ===========

As SDFHx1 scan flops (0.3645 um2) they take about 3,100 um2. With the other
16,500 cells at about 0.08 um2 the partition needs about 4,400 um2 of cells,
and the formula gives about 19,800 um2, or about 172 x 115 um at 1.49:1
(estimate, row T8 of "Natoma-PCC design review"). The floorplan script derived
the outline from the synthesized netlist until the first full run, which gave
a core of 178.90 x 123.39 um (die 179.98 x 124.47 um). That outline is now
fixed because the top's floorplan is built around it. A later netlist only
changes the utilization (52.9% on the RTL of the freeze).

Top outline
~~~~~~~~~~~

The top is built around the fixed partition of 179.98 x 124.47 um. The
margin to the die edge is 4.0 um rounded up to whole rows, 4.05 um (15 rows),
and the die's width and height are rounded up to whole rows as well:

   width = 2 x 179.98 + 12 + 33.4 + 2 x 4.05 = 413.46 um, rounded up to 413.64 um

   height = 2 x 124.47 + 87.48 + 2 x 4.05 = 344.52 um

The spine's 324 rows (87.48 um) come from its cut budget (section `Spine
cut`_). The column's width then sets the outline. Of 1.2 x 344.52 =
413.42 um, the partitions, the channel and the margins take 380.06 um, which
leaves 33.36 um, taken as 33.4 um. That holds an upright SRAM (16.72 um) and a
pin channel of 16.68 um for its one pin edge, where a partition gives 20 um to
the two banks that face each other across its channel. The die is 413.64 x
344.52 um, 1.20:1.

The spine's logic needs far less height than its cut budget. The top's
synthesis of the present RTL (``make top-synth``) gives 40,182 standard cells
of 7,323 um2, 16,713 of them flip-flops. As SDFHx1 scan flops (0.3645 um2 in
place of 0.2916 um2) they take about 8,540 um2, and about 9,400 um2 with the
factor of 1.1 for the clock tree and repair. The spine's band is 405.54 x
87.42 = 35,450 um2, and its rows, which stop at the partitions' halos, cover
about 33,700 um2. The logic fills about 28% of them. At the placement
density of 0.50 a spine of about 46 um would hold it.

Pins against tracks
~~~~~~~~~~~~~~~~~~~

The track pitches of the ASAP7 technology LEF are 0.036 um on M3, 0.048 um on
M4 and M5 and 0.064 um on M6 and M7. The partition's spine edge is horizontal,
so its pins use the vertical layer M5. The top's west and east pins lie along
the spine's 87.42 um on M4 and M6, which give 1,821 and 1,366 tracks there,
and its north pins lie in the 11.92 um channel mouth on M5 and M7, which give
248 and 187 tracks.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - case
     - result
   * - 786 partition pins from x = 85.5 to 160.9 um, M5, two tracks a pin
     - 75.4 um of edge, 50% of the M5 tracks in that span
   * - 269 network pins on the west edge, M4 and M6
     - 3,187 tracks, 8% used (M4 7%, M6 10%)
   * - 416 stream and writeback pins on the east edge, M4 and M6
     - 3,187 tracks, 13% used, and 13% in the writeback span (142 pins on
       1,063 tracks)
   * - 55 pins in the channel mouth, M5 and M7
     - 435 tracks, 13% used, and in the 4.46 um command span 18% of the M5
       and 24% of the M7 tracks

Spine cut
~~~~~~~~~

Signals cross the spine on M4 and M6, with M2 for local wiring.

================================================================ =========
traffic across the middle (estimate)                              signals
================================================================ =========
two merged streams from the west stage, with their returns       274
writeback bus to NW and SW, with credits                         142
exports of NW and SW into the crossbar, with credits             276
imports from the crossbar to NW and SW, with credits             270
network atoms into the crossbar, network out from it             272
configuration buses and read data of NE and SE                   150
commands to NW, SW and the halo reader, with credits             27
reset, status and scan                                           10
total                                                            about 1,420
================================================================ =========

The spine is 87.42 um tall between the partitions (its 324 rows less the
0.056 um that the partitions lose to track alignment), so a vertical cut
crosses 1,821 M4 tracks and 1,366 M6 tracks. M4 carries no supply strap in
the spine, but it holds the pads of the via stacks from the M2 rails to the
M5 straps, one at each rail under each strap. A cut beside a strap loses
274 to 283 M4 tracks at a VDD strap and 316 to 324 at a VSS strap (two tracks
a rail, and one where the rail lies on a track, as every fourth VDD rail
does). A cut between straps loses none. Eight pairs of M6 straps cross
each cut (0.288 um straps 0.096 um apart, a pair every 10.8 um). With
the 0.072 um that wide metal keeps from a signal they take 106 M6 tracks (13
or 14 a pair), which leaves 1,260. These counts come from the spine cut check
on the top's global route after the clock tree, built by the flow of commit
cabdc52. The halo SRAMs stand clear of the spine, so the cuts through the
column keep all their tracks. The budget is 70% of the free tracks:

=========================================== ============= ============= =============
cut                                         M4            M6            M4 and M6
=========================================== ============= ============= =============
free tracks between M5 straps               1,821         1,260         3,081
free tracks beside a VSS strap              1,505         1,260         2,765
budget (70%) between straps                 1,274         882           2,156
middle, traffic in the table (estimate)     --            --            1,420 (46%)
busiest recorded cut, global route guides   1,271 (69.8%) 773 (61.3%)   2,044 (66.3%)
=========================================== ============= ============= =============

The busiest recorded cut outside the halo SRAMs lay at x = 146.78 um in the
first global route of the upright floorplan (run B of "Top placement and first
global route"). That is 142.7 um east of the west partitions' edge, which is
x = 180.2 um here. The router keeps 30% of M4 and of M6 free (layer adjustment
0.3), so each layer must carry its traffic within 70% of its tracks. M4 is the
tighter of the two. Its 1,271 guides need 1,816 M4 tracks, or 87.17 um of
spine. With 323 rows the floorplan script leaves 87.168 um between the
partitions. That is 1,816 tracks with nothing in hand, so the spine has one
row more, 324 rows. M6 then has 109 tracks in hand within its budget. That
route still had the partitions' pins at the west end of their edge. With the present pin field,
the routed run of "Top to GDS" had its worst cut at 55.5%. The sizing counts
a cut between M5 straps. Beside a VSS strap the same 1,271 guides would be
84.5% of the 1,505 free M4 tracks.

The spine cut check judges M4 and M6 separately, each against the free
tracks of that layer at the cut. On the global route after the clock tree of
commit cabdc52, its worst M4 cut was 975 of 1,505 free tracks (64.8%) at
x = 312.07 um, beside a VSS strap, and its worst M6 cut 637 of 1,260 (50.6%)
at x = 203.78 um. The first global route has not been run on this floorplan.

Port budgets
~~~~~~~~~~~~

Each partition port has an input or output delay from the mean clock
arrival. The spine's side of a boundary path (its register's clock to output,
wire and buffers) gets the delay, and the partition's side (a register next to
the pin and its port buffer) gets the rest of the 1,000 ps period less the
30 ps of uncertainty. The first plan gave the spine 600 ps on every port and
left the partition 370 ps, with 0 ps minimum delay and 3 ns in shift mode.

The split was then moved once, from the flat slack of the first full run.
That run had the partition of commit 5db4ed0 (routed, with extracted
parasitics) inside the top of the column floorplan after its clock tree and
global route, with the top's parasitics from global routes.
``scripts/port_budget.py`` sets the flat slack of each port beside the
partition's own slack at that port. Both are in
``runs/port_slack_before.txt``. The flat slack is the sum of the two sides'
slack, so the spine's is the difference. For each interface and direction the
worst of each side gives the move that leaves both sides the same slack.

* Setup (SS): the maximum delay moves by half the difference of the two
  sides' worst slack, rounded to 5 ps. A move under 10 ps is not made.
* Hold (FF): the minimum delay moves by the same rule, but only where the
  spine's side misses. This is the case at every output, whose register in
  the spine sees the partition's data early. The inputs' spine side holds by
  16 to 64 ps and keeps 0 ps.
* Shift mode keeps 3 ns on every port, with the functional minimum delays.

============== === ======== ========= ====== ===== ======== =========
interface      dir setup:   partition spine  max   hold:    min
                   flat     side      side   (ps)  spine    (ps)
                   (ps)     (ps)      (ps)         side
============== === ======== ========= ====== ===== ======== =========
reset and test in  -8.5     60.8      -69.3  665   52.6     0
reset and test out 395.4    117.7     225.7  545   -38.7    -50
command        in  374.9    97.5      266.7  515   22.4     0
command        out 596.2    185.8     386.3  500   -42.2    -50
stream         in  283.2    107.6     175.6  565   28.4     0
stream         out 384.6    135.4     135.8  600   -71.7    -55
writeback      in  272.0    88.2      180.9  555   16.1     0
writeback      out 670.0    236.6     433.4  500   -22.8    -35
export         in  265.2    103.6     161.6  570   63.7     0
export         out 236.0    156.5     32.8   660   -59.6    -50
import         in  219.8    107.5     87.2   610   36.2     0
import         out 618.8    248.3     370.5  540   -27.3    -35
configuration  in  310.6    120.1     190.5  565   17.9     0
configuration  out 456.7    196.4     207.9  600   -43.6    -45
============== === ======== ========= ====== ===== ======== =========

The setup columns are worst slacks at SS, and the hold column is the worst
slack of the spine side at FF (``runs/port_budget_before.txt``). The flat hold
misses at the outputs are at most 13.5 ps (``export_data`` and
``stream1_data``), and the spine's side reads worse because the top had not
yet been repaired after routing. A negative minimum output delay makes the
partition hold its outputs that long after its clock, and its hold repair adds
the delay there. The numbers are the same for all four instances. They are set
in ``constraints/pcc_partition_func.sdc`` and ``_shift.sdc`` and in the
partition's sign-off configuration.

Credit loops and buffer depths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A credit is spent when a transfer is launched and can be spent again only
after the receiver has freed the entry and its pulse has crossed back. A depth
of n credits sustains n transfers in each loop of L cycles.

Stream buffer. A stream credit is spent at stream set-up (the bank address
register is loaded), and the record then passes the SRAM, the read register and
the partition's output register into the top's buffer. The entry is freed in
that cycle at the earliest. A pop returns its credit in the next cycle: the
credit register and the partition's input register carry the pulse back, and
the credit is spent again in the seventh cycle. Seven entries would just
sustain one record a cycle. Each (partition, output) buffer has nine entries
and nine credits, and the two spare entries cover a refill that holds the bank
just as the credits come back.

=========== ======= ============= =========================== ===========================
link        credits loop (cycles) sustained                   needed
=========== ======= ============= =========================== ===========================
stream      9       7             1 record a cycle            1 record a cycle
export      2       about 5       0.4 a cycle                 0.25 a cycle
writeback   4       about 5       0.8 a cycle                 0.25 a cycle
import      4       about 5       0.8 a cycle                 0.25 a cycle
command     2       a stream      one stream and one waiting  one stream and one waiting
=========== ======= ============= =========================== ===========================

Migration queue
~~~~~~~~~~~~~~~

The migration queue holds exports while their destination gives no credit.
At the required rate of one written-back record every four cycles, all of
them migrating in the worst case, ``MIGRATION_QUEUE_DEPTH`` = 8 covers 32
cycles (one cell time) of a blocked destination before the filter stops and
writeback backs up. Each entry is 136 scan flops (about 50 um2). With 4
entries the queue saves about 200 um2 and covers 16 cycles, and with 16
entries it costs about 400 um2 and covers 64 cycles. Values from 4 to 16 are
allowed. The trial synthesis gave 30,117, 31,227 and 33,337 cells for depths
4, 8 and 16. All are above the 25,000-cell estimate, so the depth is set to 4,
the nearest. With that depth the sustained run still absorbs 250 migrating
records per kcycle in every partition.
