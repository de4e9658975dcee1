Protocol models
===============

The transfer rules of the partition are checked with two Murphi models before
the RTL of the bin manager and the stream reader is written. The message
model (``model/pcc_messages.m``) follows each message between the integrator,
the partition, the crossbar, network in and the neighbor tile, one message a
step. The pipeline model (``model/pcc_bin_pipeline.m``) follows the bin
manager and one bank cycle by cycle. Both are checked with Rumur, and both are
kept at the smallest size at which the requests collide.

Each model checks four properties:

============ ==============================================================
property     check
============ ==============================================================
ownership    every atom is in exactly one place (a live cell slot, a queue,
             a crossbar or network buffer, the link, or the neighbor tile)
data         a stream returns the newest record of each slot, and in the
             pipeline model the bank (array, write queue or refill
             register) holds it
order        a stream returns slots in descending order, every record
             present throughout exactly once, every other record at most once
deadlock     from every state the writeback and migration path can drain,
             and every stream can end unless its output is stalled
============ ==============================================================

Deadlock is a Rumur ``liveness`` property, checked as "from every reachable
state some state is reachable in which the property holds". A stream output
that stalls forever is a rule that clears its ready for the rest of the run.

Message model
-------------

The model holds two cells of 3 slots in one bank, 3 atoms (atoms 0 and 1 in
cell 0, atom 2 in the neighbor tile), and one stream register for each
output. Cell 0 is streamed, and cell 1 is the destination of migration
inside the tile. Output 0 carries the home cell, whose records the integrator
writes back. Output 1 carries neighbor cells and halo cells, which are not
written back, and it is the output that can stall. A record carries its
atom and a 1-bit version, which is incremented by each writeback.

==================== ===========================================================
message              effect in the model
==================== ===========================================================
stream command       sets the cell's writeback pointer to 32 (3 in the model)
                     and starts the stream at the occupancy minus one
stream read          returns the highest live slot at or below the stream's
                     next slot, with ``last`` when no live slot is below it, or
                     one ``last`` and ``empty`` transfer
writeback            in place: the record is written. Out of bounds: the slot
                     becomes a hole and the record enters the migration queue.
                     Both set the writeback pointer to the slot
refill               moves the highest live record into the lowest hole
export, crossbar     migration queue to crossbar, then to the import queue or
                     to network out
insertion            lowest hole, else at the occupancy
network in           class 0 (atoms) and class 1 (halo atoms, end markers),
                     each with a 1-entry buffer and the router's credit counter
halo                 one halo cell of one slot, filled, closed and released
reset                clears the tile, zeroes every credit counter on both sides
                     of network in and network out, and returns the whole
                     depth afterwards
==================== ===========================================================

A message that its receiver does not expect is an error: a packet into a
full network buffer, a writeback that names a hole or a slot at or above the
occupancy, and a writeback whose slot holds another atom.

The model leaves out the following, to finish within five minutes:

* Configuration packets and replies, because they only share the class 0
  buffer and the network out credits with atoms.
* The credit loops at the partition boundary (command, stream, writeback,
  export, import). Each is collapsed into the full flag of a one-entry
  receiver. The network in loop is modeled in full.
* Streams of cell 1, more than two stream commands, more than one atom sent
  by the neighbor tile and more than two halo packets in one run.
* Network buffers deeper than one entry, so the return of the whole depth
  after reset is a single pulse for each class.
* The one-cycle skew between the top and the partitions leaving reset.

The model is run twice. The first run allows one reset at any point. A reset
would satisfy the liveness properties trivially, so they are checked only on
the states after the reset in that run. The second run (``RESET_IN_TRAFFIC``
off) has no reset and checks them on every state.

Pipeline model
--------------

The model holds one cell of 3 slots in one bank, 3 atoms (two in the cell,
one away), and these tables and registers:

============================ =================================================
item                         model
============================ =================================================
occupancy, hole mask         one cell
writeback pointer            one cell
stream registers             two for each output (active and next command)
bank write queue             2 entries, with forwarding to stream and refill
                             reads
refill transaction           read (tables change at the grant), hold, write
read register                one for each output
partition stream register    one for each output
top stream buffer            2 entries for each output, with 2 credits
bank arbiter                 refill write, full queue, stream reads (round
                             robin), queued write, refill read
============================ =================================================

Each step is one clock cycle, in which the environment chooses a stream
command, each output's ready, a writeback (none, in place or vacate, in
descending slot order from the records that output 0 returned) and an
imported atom. The arbiter, the refill, the writeback and the insertion
all use the tables as they were at the start of the cycle, so the model
contains no bypass that the specification does not state. A stream command
is taken at the end of the cycle and sees that cycle's updates, because its
register starts reading only in the next cycle.

The model leaves out the migration queue, the crossbar and the network,
which are in the message model, and uses a write queue of 2 entries and
stream credits of 2 instead of 4 and 9. It allows three stream commands in a
run.

Decisions
---------

The specification leaves the following open. Each model makes the smallest
choice that passes, and the specification should record it.

#. A record that leaves a cell and comes back during a stream can be
   returned once for each stay in the cell (finding 1).
#. The bin manager takes one table update a cycle for a cell. A writeback
   goes first and an insertion into the same cell waits one cycle
   (finding 2).
#. A refill read is not granted in a cycle in which its cell takes a
   writeback or an insertion (finding 3).
#. The writeback pointer rule holds only when a stream whose records will be
   written back is commanded after ``cache_idle`` has been high since the
   last writeback of the cell's previous written-back stream. The
   ``cache_idle`` rule gives this between steps, and within a step a cell is
   streamed as a home cell once. The models issue a home
   stream command only when the integrator has no record left to write back.
#. The filter and the insertion unit hold an in-place or insertion write
   while the bank write queue is full at the start of the cycle. A vacate
   needs no queue entry and is never held.
#. A stream starts at the occupancy minus one, taken when the command
   reaches the active stream register of its output. Records inserted above
   that slot are not returned.
#. A record carries ``last`` when no live slot is below it when its read is
   issued. A record inserted below it later is not returned.
#. The stream reader skips holes in the cycle of the read, choosing the
   highest live slot at or below its next slot from the hole mask.
#. A refill read takes its data with the same forwarding as a stream read,
   and is granted only when the write queue is empty at the start of the
   cycle.
#. A stream read and a vacate of the same slot in one cycle count as a read
   issued before the vacate, so the record is returned.
#. A stream command accepted in the same cycle as a table update sees the
   update when it records the cell's records and sets the writeback pointer.
#. Only the stream of the home cell is written back. Streams of neighbor
   cells and of halo cells are read only.
#. A halo end marker that arrives while no halo cell is being filled claims
   the next index and closes it empty, and waits as an atom does until that
   halo cell is free. A release is sent only for a closed halo cell, the
   only release that the interface allows.

Findings
--------

Each finding below is a testbench case.

**Finding 1, a record returned twice by one stream (message model).** With
every rule on, an early run stopped on "stream returns a record twice".

#. Cell 0 holds atom 0 in slot 0 and atom 1 in slot 1.
#. Output 1 streams cell 0 and returns atom 1 from slot 1.
#. Output 0 streams cell 0 and returns both records.
#. The writeback of slot 1 sends atom 1 to the neighbor tile. Slot 1 is a
   trailing hole and the occupancy drops to 1.
#. The writeback of slot 0 migrates atom 0 to cell 1, and the occupancy
   drops to 0.
#. The neighbor tile sends atom 1 back, and it is inserted into cell 0 at
   slot 0.
#. Output 1 reads slot 0 and returns atom 1 a second time.

Because the hardware cannot tell a returning atom from a new one at a
reasonable cost, the stream rule applies to each stay in the cell
(decision 1).

**Finding 2, vacate and insertion in one cycle (pipeline model).** With both
working from the tables at the start of the cycle
(``INSERTION_YIELDS_TO_WRITEBACK`` off):

#. The cell holds atoms 0, 1 and 2 in slots 0 to 2.
#. The vacate of slot 2 makes it a trailing hole, and the occupancy drops
   to 2.
#. In the next cycle the vacate of slot 1 arrives and atom 2 is imported.
   The vacate lowers the occupancy to 1.
#. The insertion, using the occupancy of 2, writes slot 2 and sets the
   occupancy to 3.
#. Slot 1 is below the occupancy, is not a hole, and holds no record.

Decision 2 removes it.

**Finding 3, refill grant and insertion in one cycle (pipeline model).**
With ``REFILL_YIELDS_TO_UPDATES`` off:

#. The cell holds atoms 0, 1 and 2 in slots 0 to 2. Atom 2 arrived after the
   stream of output 0 started, so the stream returns slots 1 and 0 only.
#. The vacate of slot 1 sets the writeback pointer to 1 and leaves a hole
   in slot 1.
#. In the next cycle atom 1 is imported, and the bank is free, so the refill
   read of slot 2 is granted. Both take slot 1 as the lowest hole.
#. The refill moves atom 2 into slot 1 and the insertion writes atom 1 into
   slot 1. Atom 2 is lost.

Decision 3 removes it.

**Design review cases.** Each run of ``make model-faults`` switches one rule
off and must stop with a counterexample. The steps of each are given below.

============================== ======== ===========================================
rule switched off              model    counterexample
============================== ======== ===========================================
WRITEBACK_POINTER_RULE         messages writeback names a hole or a slot at or
                                        above the occupancy
WRITEBACK_ORDER_RULE           messages writeback names a hole or a slot at or
                                        above the occupancy
VACATE_NEVER_WAITS             messages liveness "migration path drains"
SEPARATE_CREDIT_CLASSES        messages liveness "migration path drains"
ROUTER_PORT_RESET              messages invariant "router credits never exceed
                                        free entries"
EMPTY_LAST_TRANSFER            messages liveness "every stream ends unless its
                                        output stalls"
WRITEBACK_POINTER_RULE         pipeline writeback overwrites another atom, or
                                        names a slot at or above the occupancy
WRITE_FORWARDING               pipeline stream read returns a stale record
REFILL_YIELDS_TO_UPDATES       pipeline finding 3
INSERTION_YIELDS_TO_WRITEBACK  pipeline finding 2
============================== ======== ===========================================

Writeback pointer off, message model:

#. Output 0 streams cell 0 (atom 1 in slot 1, atom 0 in slot 0).
#. Slot 1 is written in place. Atom 0 migrates to cell 1, leaving a hole in
   slot 0, and the refill has not run yet.
#. Output 0 streams cell 0 again and returns atom 1 from slot 1.
#. The writeback of slot 1 is sent, and before the filter takes it the
   refill moves atom 1 into slot 0. The occupancy drops to 1.
#. The writeback names slot 1, at the occupancy, and atom 1's new position
   is dropped while its old record stays in slot 0.

Writeback pointer off, pipeline model. The run stops on the first of the
two writeback errors that a thread reaches, so either can appear. One run
gave the overwrite case:

#. The first pass leaves a hole in slot 1, with records in slots 0 and 2.
#. Output 0 streams the cell again and returns atom 2 from slot 2. The
   stream passes slot 1, which releases the stream hold.
#. The refill moves atom 2 into slot 1 before its writeback, and the
   occupancy drops to 2.
#. Atom 1 is imported and inserted at slot 2.
#. The writeback of slot 2 (atom 2's new position) overwrites atom 1.

Writeback order off, message model:

#. Output 0 streams cell 0 and returns atom 1 (slot 1) and atom 0 (slot 0).
#. The integrator writes slot 0 back first and atom 0 migrates. The pointer
   becomes 0.
#. The refill moves atom 1 from slot 1 into slot 0, and the occupancy drops
   to 1.
#. The writeback of slot 1 is dropped, and atom 1's update is lost.

Vacate waits for its refill (the plan before review), with output 1 stalled:

#. Atom 2 arrives and is inserted in slot 2, so cell 0 holds atoms 0, 1
   and 2.
#. Output 0 streams cell 0. Output 1 takes a command for cell 0.
#. Slot 2 is written in place. Atom 1 migrates from slot 1, and the refill
   moves atom 2 into slot 1.
#. Output 1 returns atom 2 from slot 1 into its stream buffer, which never
   drains.
#. The vacate of slot 0 waits for the refill of atom 2, which waits for
   output 1 to read slot 0. The writeback path stops for good.

One credit class for network in, with output 1 stalled:

#. A stream of the (free) halo cell is accepted on output 1, whose output
   never takes its transfer.
#. A halo end marker closes the halo cell. A second end marker waits in the
   shared buffer for a free halo cell.
#. The halo cell is freed only by a stream with release on output 1, which
   never ends. Atoms behind the end marker never reach their cells.

Router port not reset:

#. Network in returns a class 1 credit, so the router holds one credit.
#. The tile is reset but the router port is not. After reset, network in
   returns its whole depth, and the router holds two credits for one free
   entry.

No ``last`` and ``empty`` transfer:

#. Both records of cell 0 migrate out, leaving it empty.
#. Output 0 streams cell 0. The stream has no record to return and ends
   without a transfer, so the output waits for ``last`` forever.

Write forwarding off, pipeline model:

#. In one cycle atom 2 is inserted at slot 2 and its write is queued, and a
   command for the cell is accepted on output 0.
#. In the next cycle the stream read of slot 2 wins the bank over the queued
   write and reads the array, which does not hold atom 2 yet.

Command path model
------------------

The command stores of release 1.1 are checked with a third model
(``model/pcc_command_path.m``). It holds the command register and its skid,
a store of two commands for each source and output, the command credits of
each source's two stream registers, one order queue for each output, stream
buffers with stream credits, and the outputs. Two partitions and the halo
reader stand for the five sources, cells are one or two records long, and
the order queues and buffers hold two entries. Each output keeps a list of
its accepted commands, and every record it returns is checked against the
head of that list.

=========================== =================================================
property                    check
=========================== =================================================
order                       each output returns the cells of its commands,
                            whole and in command order
stores and queues           no store holds more than two commands, and no
                            order queue more than its depth
credits                     command credits and stream registers add up to
                            two, and stream credits and buffer entries to
                            the buffer depth, before and after a reset
deadlock                    every accepted command is delivered, and every
                            credit comes back
=========================== =================================================

A reset can happen once at any time, in the reset run. The model leaves out
cycle timing (the lag of ``command_ready`` behind the skid, the latency and
the credit pulse in flight), the release bit of halo commands, the stream
merge's stages and a stalled output. Turns between the two outputs of one
source are modelled but have no fault, because a liveness property cannot
show that one output starves.

Results
-------

The runs below were made with the command in the next section, with 4
threads on one machine. The message model is near the five-minute limit and
is the first to cut if the model grows.

================== ========== ========== ===========
run                states     time (s)   result
================== ========== ========== ===========
messages, reset    7,705,276  173        no error
messages, no reset 7,218,704  238        no error
pipeline           767,426    50         no error
commands, reset    2,317,796  80         no error
commands, no reset 609,140    27         no error
================== ========== ========== ===========

Each fault run stopped with its expected error. The runs that end on a
liveness property explore the whole state space before they report, so
they take about as long as the model itself.

=============================== ========= ========== ========
fault run                       states    time (s)   trace
=============================== ========= ========== ========
messages, no pointer            276,225   5.2        15 steps
messages, no order              23,716    0.4        13 steps
messages, vacate waits          6,949,600 235        liveness
messages, shared class          6,800,720 258        liveness
messages, router not reset      117       0.0        3 steps
messages, no empty transfer     7,166,256 225        liveness
pipeline, no pointer            54,154    1.3        14 steps
pipeline, no forwarding         15        0.0        2 steps
pipeline, refill with update    198       0.0        10 steps
pipeline, insert with writeback 402       0.0        8 steps
=============================== ========= ========== ========

The nine fault runs of the command path model (``make model-faults``, names
``command_*``) each stopped with its own error within 3.2 s.

Running the models
------------------

The models are run from the repository root::

   make -f model/model.mk model
   make -f model/model.mk model-faults

Rumur (Debian package ``rumur``, version 2025.02.02) generates C, which is
compiled with ``cc -O2 -mcx16`` and run with 4 threads. Each run is stopped
after five minutes, and a run that is stopped, crashes or reports an error
fails. A fault run passes only when it stops with its expected error. The
model copies, verifiers and logs go to ``build/model``.
