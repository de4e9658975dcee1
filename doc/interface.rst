Natoma-PCC interface
====================

Natoma-PCC holds the atoms of one accelerator tile, binned by spatial cell,
and streams whole cells to the tile's two pair pipelines while the integrator
writes updated positions back. It is built as two levels, ``pcc_top`` and
``pcc_partition``. All ports of both levels are synchronous to the rising
edge of ``clk``.

Records and cells
-----------------

A record is 128 bits.

========= ==========================================
bits      field
========= ==========================================
[31:0]    x, unsigned 32-bit fixed point
[63:32]   y
[95:64]   z
[119:96]  atom ID
[127:120] type
========= ==========================================

The tile has 128 cells in an 8 x 4 x 4 grid (ix, iy, iz). Each cell has 32
slots. The 7-bit cell index is packed as follows.

========= ================= ========================================
bits      field             meaning
========= ================= ========================================
[1:0]     {iy[0], ix[0]}    partition (0 NW, 1 NE, 2 SW, 3 SE)
[3:2]     iz                bank inside the partition
[4]       iy[1]
[6:5]     ix[2:1]
========= ================= ========================================

The partition's local cell index is ``cell[6:2]``. Its low two bits are the
bank. The bank word address of a slot is ``{cell[6:4], slot[4:0]}``, so a
cell's 32 slots are 32 consecutive words of one bank.

A cell's state is its occupancy (0 to 32) and a 32-bit hole mask. Slots
below the occupancy hold a live record unless their hole bit is set. The slot
just below the occupancy is never a hole, because trailing holes lower the
occupancy at once. Hole mask bits at and above the occupancy are 0.

Cell bounds are the boundary registers ``x_bound[0..8]``, ``y_bound[0..4]``
and ``z_bound[0..4]``. A position lies in cell (ix, iy, iz) when
``x_bound[ix] <= x < x_bound[ix+1]`` and likewise for y and z. All
comparisons are unsigned. The reset value of each boundary ``k`` is
``k * 0x1000_0000``.

Top ports
---------

Every input goes to a register in the spine and every output comes from a
register. Budgets are from the mean clock arrival at the registers.
``cache_idle`` is on the north edge with the command pins and has the
budget of the clock, reset and test pins (350 ps).

========================== === ====== ======================================
port                       dir width  meaning
========================== === ====== ======================================
clk                        in  1      core clock, 1.0 GHz
rst_n                      in  1      synchronous reset, active low
scan_en                    in  1      scan shift enable
test_mode                  in  1      test mode, forces clock gates on
scan_in                    in  8      scan chain inputs
scan_out                   out 8      scan chain outputs
network_in_valid           in  1      packet present
network_in_kind            in  2      0 atom, 1 halo atom, 2 configuration, 3 reserved
network_in_data            in  128    record or configuration packet
network_in_credit          out 2      one pulse a freed buffer entry, bit c for class c
network_out_valid          out 1      packet present
network_out_kind           out 1      0 migrating atom, 1 configuration reply
network_out_direction      out 5      neighbor tile, (dx+1)*9 + (dy+1)*3 + (dz+1)
network_out_data           out 128    record or reply
network_out_credit         in  1      one pulse a credit returned by the router
command_valid              in  1      stream command present
command_ready              out 1      command accepted when valid and ready
command_data               in  32     stream command
writeback_valid            in  1      writeback present
writeback_ready            out 1      writeback accepted when valid and ready
writeback_cell             in  7      cell that the stream gave
writeback_slot             in  5      slot that the stream gave
writeback_data             in  128    updated record
stream0_valid              out 1      record present on output 0
stream0_ready              in  1      record taken when valid and ready
stream0_last               out 1      last transfer of the cell
stream0_empty              out 1      transfer carries no record (only with last)
stream0_slot               out 5      slot of the record
stream0_data               out 128    record
stream1_*                  --  --     same as stream0 for output 1
cache_idle                 out 1      no accepted writeback or network packet still in flight
                                      (streams are not counted)
========================== === ====== ======================================

Class 0 of network in carries atoms and configuration packets, and class 1
carries halo atoms. Kinds 0 and 2 use class 0 credits, and kind 1 uses class 1
credits. A packet of kind 3 uses a class 0 credit and is dropped and counted.

Stream command
~~~~~~~~~~~~~~

======= ============================================================
bits    meaning
======= ============================================================
[6:0]   cell index (with halo set: [3:0] is the halo cell and [6:4] is
        ignored)
[7]     output, 0 for stream0 and 1 for stream1
[8]     halo, stream a halo cell instead of a tile cell
[9]     release, free the halo cell when its stream ends (halo only, ignored
        on a tile command)
[31:10] reserved, written as 0 and ignored
======= ============================================================

Partition ports
---------------

Every partition input goes straight to a register and every output comes
straight from a register, so each boundary path is register to register.
The top registers its end of each port in the spine. Transfers across the
boundary use credits. A sender starts with none after reset. The receiver
returns one pulse for each entry of its buffer once it is out of reset, and
one more each time it frees an entry.

========================== === ===== ========================================
port                       dir width meaning
========================== === ===== ========================================
clk, rst_n                 in  1     clock and reset (rst_n registered once more inside)
scan_en, test_mode         in  1     test controls
scan_in                    in  4     scan chain inputs
scan_out                   out 4     scan chain outputs
partition_id               in  2     tied at the top, equals cell[1:0] of its cells
command_valid              in  1     stream command
command_output             in  1     output of the stream
command_cell               in  5     local cell
command_credit             out 2     bit k pulses when a stream register of output k frees
stream0_valid              out 1     record to output 0
stream0_last               out 1     last transfer of the cell
stream0_empty              out 1     transfer carries no record
stream0_slot               out 5     slot
stream0_data               out 128   record
stream0_credit             in  1     one pulse a freed entry of the top's stream buffer
stream1_*                  --  --    same as stream0 for output 1
writeback_valid            in  1     writeback
writeback_cell             in  5     local cell
writeback_slot             in  5     slot
writeback_data             in  128   record
writeback_credit           out 1     writeback queue entry freed
export_valid               out 1     migrating record
export_destination         out 8     [7] network, then [4:0] direction, else [6:0] tile cell
export_data                out 128   record
export_credit              in  1     crossbar input entry freed
import_valid               in  1     record to insert
import_cell                in  5     local cell
import_data                in  128   record
import_credit              out 1     import queue entry freed
config_valid               in  1     register access
config_write               in  1     1 write, 0 read
config_address             in  8     register
config_data                in  32    write data
config_read_valid          out 1     read reply, three cycles after the read is on the pins
config_read_data           out 32    read data
status_idle                out 1     no writeback, migration, insertion or queued write pending;
                                     low from the second cycle after a writeback or import is
                                     on the pins until its work is done
========================== === ===== ========================================

Credits at each boundary:

======================= ======= ===================================
credit                  count   holder
======================= ======= ===================================
command, each output    2       top (two stream registers an output)
stream, each output     9       partition (top stream buffer depth)
writeback               4       top (partition writeback queue)
export                  2       partition (crossbar input buffer)
import                  4       top (partition import queue)
======================= ======= ===================================

The configuration bus has no flow control. The top issues at most one read
at a time and waits for its reply. Writes to read-only or unused addresses
are ignored.

Each partition input and output has a budget from the mean clock arrival,
set for each interface. It is 500 to 665 ps in ``func`` and 3 ns in
``shift``.
The spine's register, wire and repeaters take that share of the cycle, and
the partition the rest after 30 ps of uncertainty. Outputs have a minimum
delay of -35 to -55 ps, so the partition holds them that long after its
clock. The numbers by interface are in "Natoma-PCC design plan", section
"Port budgets".

Streams
-------

A stream returns the records of one cell in descending slot order, each with
its slot. It returns exactly once every record that is in the cell from the
cycle its command is accepted to the cycle it ends. A record that leaves or
arrives during the stream is returned at most once for each stay in the
cell, so an atom that leaves and comes back during one stream can be
returned twice. The records that a stream owes are fixed when its command
register in the partition acts. They are the live records in that cycle, less
a vacate in the same cycle. A refill moves an owed record together with the
debt. The last transfer of a stream has ``last`` set. A stream that has no
record left to return, because the cell is empty or its unread records left,
ends with one transfer that has ``last`` and ``empty`` set, slot 0 and data 0.

Each output returns whole cells in the order of its commands, whatever
partitions or halo cells they come from. The two outputs are independent.

A command accepted in cycle 0 into an idle cache gives its first transfer on
the output by cycle 9. The stages are: command register, spine decode,
partition command register, stream set-up and bank address, SRAM read, read
register, partition stream register, stream buffer at the merge, output
register.

Each output gives one transfer a cycle while its ready is high, except when
both outputs read the same bank of the same partition (served in turn), when
a full write queue takes the bank for a cycle, or when a refill holds it.
The 9-cycle latency is measured into an idle cache, with no refill in
progress.

The two outputs share one command input, and commands are accepted in
order. For the full rate of both outputs, commands must interleave home cells
so that no bank is read for two successive cell times by either output.
Writes to a bank then drain in the gaps. A partition starts reading a cell as
soon as its command arrives, so the figures also need that no partition and
bank is named on both outputs by commands that are outstanding at the same
time, and that the two cells of each cell time hold the same number of
records.

Command stores
~~~~~~~~~~~~~~

A partition has two stream registers for each output, and the halo reader
two command slots for each output. The top holds a store of two commands for
each partition and output and for the halo reader and output. A command that
finds its partition's stream registers for its output busy waits in its store,
and later commands for other partitions and for the other output pass it.
Commands of one store start in order. Each output still returns whole cells
in the order of its commands, because the order is recorded when a command
leaves the command register.

The command register holds a command only while its store is full, or while
its output has 32 cells waiting behind the one in progress. The next command
goes to a one-entry skid, and ``command_ready`` is low from the cycle after
the skid fills until the register moves on. A consumer that keeps at most four commands of one output outstanding
in one partition, and at most four halo commands of one output, never finds
``command_ready`` low on account of a store. A command is outstanding from
its acceptance through the cycle of the last transfer of its cell.

Writeback, migration and insertion
----------------------------------

The integrator writes a cell's records back in descending slot order, with
the cell and slot that the stream gave. A stream whose records will be written
back is commanded only after ``cache_idle`` has been high since the last
writeback of the cell's previous written-back stream. The partition checks
each writeback:

======================================= =====================================
case                                    outcome
======================================= =====================================
slot is a hole, or at or above the      dropped, writeback error count + 1
occupancy
position within the cell's bounds       record written in place
position outside the cell's bounds      slot becomes a hole, record exported
======================================= =====================================

A record that leaves its cell moves one cell along each axis where it
crossed a bound (dx, dy, dz each -1, 0 or +1). When the new cell lies inside
the tile the record goes through the crossbar to that cell's partition,
otherwise to network out with direction ``(dx+1)*9 + (dy+1)*3 + (dz+1)``.
The record itself is not changed.

An atom that arrives on network in (kind 0) is placed in the cell that its
position lies in, by the top's copy of the boundary registers. A coordinate
below the lowest bound or at or above the highest takes the edge cell.

Insertion writes a record into the cell's lowest hole, or else at its
occupancy. A cell with 32 live records drops the record and counts an
insertion error. Insertion never waits on a stream.

A vacate only marks its slot as a hole, so it never waits. Refill runs in
the background. When no stream head that holds a credit is on a bank and the
bank's write queue is empty, the cell's highest live record is moved to its
lowest hole in one bank transaction (read, then write, with the bank held for
three cycles). The occupancy
and hole mask change when the read is granted. A refill is held back while
either of these holds:

* an active stream on the cell has returned the record but has not yet read
  the hole
* the record's slot is below the cell's writeback pointer

The writeback pointer of a cell is set to 32 when a stream command for the
cell is accepted by the partition and to the slot of each writeback of the
cell when the filter applies it (not when it enters the partition). A
refill therefore only moves a record whose writeback in the current pass is
already done.

Each bank has a write queue (``WRITE_QUEUE_DEPTH`` entries, 4) for in-place
and insertion writes. A slot chosen for an insertion is live from the cycle
the write is queued. Stream and refill reads compare their address with the
bank's queued writes and return the newest queued data for that word, so a
read always sees every write accepted before it.

Bank access order, for each bank and cycle:

1. a refill write that is due
2. the oldest queued write, when the write queue is full
3. stream reads (round robin when both outputs want the bank)
4. the oldest queued write
5. a refill read

Nothing on the migration path waits on a stream output's ready.

Requests that meet
------------------

=========================================== ===================================
requests                                    outcome
=========================================== ===================================
stream and vacate on one cell               the record is returned if its read
                                            was issued before the vacate, else
                                            not
stream and refill on one cell               every record is returned exactly
                                            once (refill held back as above)
stream and insertion on one cell            the new record is returned at most
                                            once, which one is free
read and vacate of one slot in one cycle    the read counts first, so the
                                            record is returned
insertion and refill on one cell            the bin manager changes a cell at
                                            most once a cycle, in the order
                                            filter, insertion, refill, so
                                            they never take the same hole
stream and write on one bank                the write waits in the write queue
                                            unless the queue is full, then the
                                            stream loses one cycle
two commands on one cell                    each stream returns the whole cell
two outputs on one bank                     served in turn, one cycle each
writeback names a hole or a slot at or      dropped and counted
above the occupancy
insertion into a full cell                  dropped and counted
configuration write during traffic          a record in the filter at that
                                            time is checked against either
                                            value
network atom behind a write of the top's    class 0 packets act in arrival
bounds                                      order, so the atom is placed by
                                            the new value
full halo buffer                            halo atoms wait in the class 1
                                            buffer, class 0 goes on
=========================================== ===================================

Halo cells
----------

The halo buffer holds 16 halo cells of 32 slots in two banks (halo cells 0
to 7 in bank 0, 8 to 15 in bank 1). Halo atoms (kind 1) fill halo cells in
index order, 0 to 15 and round again. A halo atom whose type is 8'hFF is an
end marker. It closes the halo cell being filled and is not stored. The next
halo atom opens the next index, and waits in the class 1 buffer until that
halo cell is free. The network must deliver the atoms of one halo cell and
its end marker without another source's halo atoms in between. A stream
command with the halo bit set streams the atoms of the halo cell from its
highest slot down. With release set, the halo cell is freed when its stream
ends.

A halo cell that already holds 32 atoms drops further atoms and counts a halo
error. A stream of a halo cell that is not yet closed returns the atoms that
it holds at one point between the command's acceptance and its first
transfer, and which point is free. A stream of a free halo cell returns one
transfer with ``last`` and ``empty``. An end marker that arrives with no halo
cell being filled claims the next index and closes it empty, and waits as an
atom does until that halo cell is free. A release is allowed only for a
closed halo cell, and no other stream of that halo cell may be outstanding on
either output while the release stream is.

Configuration
-------------

A configuration packet (network in, kind 2) has this format.

======== ===============================================================
bits     meaning
======== ===============================================================
[31:0]   write data
[39:32]  register address
[42:40]  target: 0 to 3 partition, 4 every partition and the top (write only), 7 top
[43]     1 read, 0 write
[52:48]  direction of the reply
[63:56]  tag
======== ===============================================================

Other bits of a request are ignored. Targets 5 and 6, and a read with
target 4, are dropped and counted. At
most one read may be outstanding at a tile. The top keeps the reply in a
separate register until network out has a credit for it, so a reply never
blocks migrating atoms behind it for longer than one transfer. A read is
answered on network out with kind 1. Data [31:0] is the register value,
bits [39:32], [42:40] and [63:56] repeat the request, and the other bits
are 0. The reply goes in the direction given by the request. Replies and
migrating atoms share the output credits.

Partition registers
~~~~~~~~~~~~~~~~~~~

========== ================ ===== ==============================================
address    name             acc   meaning
========== ================ ===== ==============================================
0x00-0x08  x_bound[0..8]    rw    x boundaries
0x09-0x0D  y_bound[0..4]    rw    y boundaries
0x0E-0x12  z_bound[0..4]    rw    z boundaries
0x20       control          rw    bit 0 refill enable (reset 1), bits [31:1] read 0
                                  and ignore writes
0x30       insert_errors    rc    [15:0] saturating count, [31] set by the first
                                  error after a clear
0x31       writeback_errors rc    [15:0] saturating count, [31] set by the first
                                  error after a clear
0x32       status           r     bit 0 idle
0x40-0x5F  occupancy[n]     r     occupancy of local cell n
0x60-0x7F  holes[n]         r     hole mask of local cell n
========== ================ ===== ==============================================

A write of any value clears an ``rc`` register. A read leaves an ``rc``
register unchanged, and a clear in the same cycle as an error leaves a count
of 1 with bit 31 set. The top's ``rc`` registers behave the same way. Unused
addresses read 0.

Top registers
~~~~~~~~~~~~~

========== ============== ===== ==============================================
address    name           acc   meaning
========== ============== ===== ==============================================
0x00-0x12  bounds         rw    the top's copy, for placing network atoms
0x30       packet_errors  rc    reserved kinds and bad targets
0x31       halo_errors    rc    atoms dropped from a full halo cell
0x32       status         r     bit 0 idle by the rule of ``cache_idle``, apart
                                from the read that returns it and any transfer
                                still in the top's input registers; bits [19:4]
                                halo cells closed
0x40-0x4F  halo_count[n]  r     atoms in halo cell n
========== ============== ===== ==============================================

Idle
----

``cache_idle`` is low from the cycle after a writeback or a network packet is
accepted until every effect of it (in-place write, export, insertion, network
output) has reached its bank or left the tile. The first stream command of a
new step must wait until ``cache_idle`` is high at every tile and the router
holds no atom in flight between tiles. The router state is outside this
design. Refills are not counted, because they do not change the result of
any stream.

Reset
-----

``rst_n`` resets the whole tile, including the router's port. The top
registers it once and each partition once more, so partitions leave reset one
cycle after the top. Reset empties the cache (every occupancy 0, every halo
cell free), clears all queues and counters, and restores all registers to
their reset values. Records in flight are lost. While any part is in reset,
``command_ready`` and ``writeback_ready`` are low, ``stream*_valid`` and
``network_out_valid`` are low, and no credit is returned. A partition returns
its credits to the top once it is out of reset. The top returns network
credits and raises its readies only when all partitions are out of reset.
Network in then returns its whole buffer depth (4 for each class) as one
credit pulse a cycle on each class, and the top's credit counters start
at 0.
