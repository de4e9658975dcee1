Natoma-PCC testbench
====================

The testbench drives ``pcc_top`` at its ports only and checks every output
against a reference model of the cache (``tb/pcc_model.sv``), written from
"Natoma-PCC interface". The model tracks each atom as a history of places.
A place becomes possible in the cycle its packet or writeback is accepted,
and certain once a stream shows it, ``cache_idle`` confirms it, or 512
cycles pass. From this history the model checks the following:

* the stream rule (exactly once for records present throughout a stream, at
  most once for each stay otherwise)
* descending slot order
* the ``last`` and ``empty`` rules
* per-output command order
* placement by the bounds
* the filter's one-cell moves
* network-out directions
* register reads
* the final contents of all 128 cells and 16 halo cells

The testbench fills the cache only through network in, as in the tile.

Runs
----

=================== ==========================================================
run                 covers
=================== ==========================================================
workload            sustained pair-pipeline traffic with every writeback
                    migrating, the three figures, design review R4, R6, S3
order               R5, the 9-cycle latency on every partition and output,
                    ready patterns, two commands on one cell, two outputs on
                    one bank
stall               R2 (``stream0_ready`` low for 2,000 cycles with writeback
                    at full rate), model finding 1, a held output whose cell
                    is vacated and refilled below and above its read position
refill              R1, R3, S1, S2, T2, T3, T7, model findings 2 and 3,
                    refill slot maps in every partition, forwarding with three
                    queued writes, a refill held by a queued write to the
                    vacated slot, a refill of every local cell
empty               R7 (empty cell, cell emptied while streamed)
halo                R8, halo fill, close, stream and release
reset               R9, resets of one, six and ten cycles in mid-traffic, an
                    access in the first cycle after each, T11
registers           configuration writes and reads of both levels, every error
                    counter, S5
idle                S4
random, seeds 1-3   mixed traffic, seed 2 with a reset in mid-traffic
=================== ==========================================================

The workload integrator writes back four cells at a time, one in each
partition, each in descending slot order, and offers one writeback every
cycle. Commands are issued in pairs (home cell on output 0, a neighbor on
output 1) as far ahead as ``command_ready`` allows, with home cells
interleaved so that no bank is read for two successive cell times.

Command store runs
~~~~~~~~~~~~~~~~~~

The bench of release 1.1 is applied with the RTL by ``eco/stream_commands.patch``,
its tests from ``ready_after_reset`` on by ``eco/stream_commands_tests.patch``,
and the workload consumer's feed rule by ``eco/stream_feed_rule.patch``.
The sign-off tool allows twelve runs, so each command store test runs after
the test of an existing run on the same subject. Each starts from a reset and
can also run alone with ``+test=NAME``.

===================== ======== ===============================================
test                  run      checks
===================== ======== ===============================================
busy_partition        order    third and fourth cells of one partition and
                               output wait in their store, later commands for
                               other partitions and the other output are
                               taken one a cycle and start first, and
                               ``command_ready`` stays high
alternating_outputs   order    both outputs of one partition ready in the same
                               cycle take turns
full_stores           order    every store of both outputs holds two commands;
                               whole cells in command order on each output
blocked_head          order    a fifth command of one store stays in the
                               command register, the skid fills and
                               ``command_ready`` falls the cycle after, and
                               rises as the store drains; the same with 32
                               cells waiting in an order queue
halo_stores           halo     four halo commands of each output with and
                               without release, tile cells passing them, the
                               freed halo cells
open_halo_count       halo     the atoms that a stream of an open halo cell
                               returns, on each output: a command waiting in
                               the halo store returns the atoms that arrived
                               while it waited, and neither it nor a command
                               taken by an idle halo reader returns atoms
                               that arrive after it was taken
release_after_stream  halo     a release of a halo cell accepted in the
                               cycle after another stream of it ends, for
                               each output of the stream and of the
                               release, and the freed halo cells
store_reset           reset    ``rst_n`` with commands in every store: no
                               stale stream, the reset rules, full rate and
                               latency after the reset
stream_credits        reset    a stream reads only as far as its nine stream
                               credits allow, in every partition and output
ready_after_reset     reset    after resets of one and of ten cycles, the
                               first command of each store waits at the port
                               and is taken in the first cycle that
                               ``command_ready`` is high, and three more in
                               the next three cycles. Each returns one empty
                               transfer, the first by cycle 9, and the store
                               then returns filled cells whole and in order
second_reset          reset    ``rst_n`` high for 1 to 15 cycles between two
                               resets while the credits return, then two
                               held stores of four commands, streams at full
                               rate and a writeback burst into one partition
command_in_reset      reset    a command offered in the cycle that ``rst_n``
                               falls and through the reset, for each store.
                               Nothing of it comes out, and the store and
                               the cell start empty
idle_stores           idle     ``cache_idle`` with 16 commands waiting in the
                               stores
consumer_rule         random   a consumer that keeps up to four commands of
                               each store outstanding, each offered in the
                               first cycle that its store allows, with each
                               output's ready rate drawn from 10% to 100%.
                               ``command_ready`` is never low with a command
                               offered, and each output returns whole cells
                               in command order
command_fields        random   random traffic with passes, migrations and
                               halo releases while every command has random
                               reserved bits, tile commands a random bit 9
                               and halo commands random bits [6:4]. Odd seeds
                               reset the tile in mid-traffic. The model
                               checks every port
===================== ======== ===============================================

The interface does not say what becomes of a command that meets
``command_ready`` in the cycle that ``rst_n`` falls. ``command_in_reset``
follows its reset rules instead. Records in flight are lost, so no transfer
may come of the command, and ``command_ready`` is low while any part is in
reset, which for the top is from the reset's second cycle. In half of the
rounds the port goes on offering the command after the reset, and it must
then be taken once and return the emptied cell.

The workload's consumer holds a pair while either command would be a fifth
outstanding command of its output in one partition, the limit that the
interface gives for the stores. The traffic is otherwise as before.

The random runs (seeds 1 to 3) run ``consumer_rule`` and ``command_fields``
after their random traffic, each from a reset. ``consumer_rule`` fills every
cell with 0 to 16 atoms and 12 halo cells with 0 to 24, and runs its consumer
for 8,000 cycles. The consumer holds eight wanted commands, half of them for
one store that changes with the ready rates every 500 to 1,500 cycles, and
offers the oldest one whose store has fewer than four outstanding. A command
counts as outstanding from its acceptance to its last transfer. No writeback
or packet arrives while the consumer runs, so the records of every cell are
known. In the passing runs 54% to 58% of the commands were the fourth
outstanding of their store, and the test fails if fewer than a quarter are.
``command_fields`` runs four rounds of 1,000 cycles of the random traffic.
Seed 1 resets the tile for one cycle and seed 3 for three cycles at the end of
the second round, and seed 2 has no reset there. The design review ran the
consumer rule for eight seeds of 20,000 cycles and the ignored bits for 14
seeds (rows V4 and V5 of "Natoma-PCC design review"). The bench runs three
seeds of each, with 8,000 cycles of the consumer and four rounds of traffic.

``open_halo_count`` follows "Natoma-PCC design plan", section "Halo cells".
"Natoma-PCC interface", section "Halo cells", lets a stream of a halo cell
that is not yet closed return the atoms that it holds at any one point
between the command's acceptance and its first transfer. The plan takes the
count when the halo reader starts the stream, so a command that waits in its
store counts the atoms that arrive while it waits. The test checks the plan's
point, which is stricter than the interface. On each output a command for a halo cell
that holds two atoms waits in the halo store behind two held streams of
closed halo cells of 20 atoms. Ten atoms arrive while it waits, and a read of
``halo_count`` shows 12 before the output is released. The output is held
again after the command's first transfer, five more atoms arrive, and the
stream must return exactly the 12. A second command, for a halo cell of 12
atoms, is taken by the idle halo reader while its output is held, and the
four atoms that arrive 30 cycles after its acceptance must not be returned.
No atom arrives between the release of the output and the waiting command's
first transfer, while the command may stand in the halo reader's second
command slot, so that window is not judged.

Halo release check
~~~~~~~~~~~~~~~~~~

"Natoma-PCC interface", section "Halo cells", allows a release only for a
closed halo cell, and only while no other stream of it is outstanding on
either output. The
bench checks its own commands against this in every run and test with
``check_halo_release``, which holds three assertions. ``release_accepted_alone``
fails when a halo command with release is accepted while another command for
the same halo cell is outstanding. ``release_ends_alone`` fails when the
release's last transfer, which frees the halo cell, comes while another
command for it is outstanding, and ``stream_after_free`` fails when a command
for the halo cell is accepted in the cycle of that transfer. A command counts
as outstanding from its acceptance through the cycle of its last transfer,
as "Natoma-PCC interface", section "Command stores", defines it, so the check
also fails a release accepted in the same cycle as the other stream's last
transfer.

``release_after_stream`` makes each release in the earliest cycle that the
rule allows. Four halo cells hold 5, 8, 11
and 14 atoms. Each is streamed without release on one output, and in the cycle
after that stream's last transfer a release of it is accepted on the same
output or the other one, so both outputs run each role. Both streams must
return every atom, the bench fails the test if the release is not accepted in
that cycle, and the four halo cells must then read as free and stream empty.

The check found that the random traffic released halo cells that another
stream still held. The random run of seed 3 accepted a release of halo cell 8
in cycle 11,180 with two other streams of it outstanding, and ``command_fields``
in seed 1 accepted a release of halo cell 4 in cycle 32,000 with one. The
model found no error in either run. The random traffic now issues such a
command without release, and the draw of the release bit comes before that
test, so the random numbers are drawn as before. Seeds 1 and 3 each lose one
release, leaving 31 and 19 in their random traffic, and their runs now take
33,825 and 32,153 cycles instead of 33,837 and 32,250. The traffic of seed 2
and of the other runs is unchanged, and the workload run prints the same
figures and cycle count. The halo run takes 3,476 cycles instead of 3,008
with the new test.

The check judges only the commands that the bench issues. The interface does
not say what the cache does with a release that breaks the rule, so no run
makes one on purpose, and the RTL's response is not checked. A release of a
halo cell that is still being filled is judged by the model when the release
ends, as before. A release of a free halo cell is not judged: the model frees
it without a failure. No run accepts a command in the same cycle as another
stream's last transfer of the same halo cell, so the RTL is not tried in that
cycle.

Broken copies
~~~~~~~~~~~~~

``consumer_rule``, ``command_fields`` and ``open_halo_count`` were each seen
to fail on a deliberately broken copy of the patched RTL. Three of the copies are kept as ``tests/cases/eco_mutant_*.patch`` and
run as faults of the release 1.1 sign-off, and each was caught in a trial run
of the faults check. The other two were made for the trial only. The last
column gives the result of the twelve runs of the bench without the three
tests, on the same copy.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - broken copy
     - failing runs
     - failing test
     - bench without the tests
   * - the halo reader's command slot credits reach the stores six cycles
       late (``eco_mutant_halo_credit_late``)
     - random, seeds 1 to 3
     - ``consumer_rule``
     - passes
   * - a tile command with bit 9 set goes to the halo reader
       (``eco_mutant_tile_release``)
     - random, seeds 1 to 3
     - ``command_fields``
     - passes
   * - a stream of an open halo cell returns the atoms held at acceptance
       (``eco_mutant_halo_count_accepted``)
     - halo
     - ``open_halo_count``
     - passes
   * - the partitions' command credits reach the stores six cycles late
     - random, seeds 1 and 2, and reset
     - ``consumer_rule``
     - fails in the reset run
   * - the halo reader's count grows with each atom written into the halo
       cell it streams
     - halo, and random, seeds 1 to 3
     - ``open_halo_count`` and the model
     - fails in the random runs

The halo release check was seen to fail on three broken copies of the bench,
made in scratch copies of the patched sources and each run with ``signoff run
signoff/pcc_top_eco.toml --only bench``. The RTL was unchanged, and the model
found no error in any of them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - broken copy
     - failing runs
     - first message
   * - ``release_after_stream`` queues the release once the stream ahead is
       accepted, and the random traffic sets the release bit as it did
       before the check
     - halo, and random, seeds 1 and 3
     - ``release_accepted_alone`` reports "a release of halo cell 0 was
       accepted on output 0 with 1 other streams of it outstanding", and the
       random runs stop at the two releases above
   * - ``release_after_stream`` queues the stream once the release is
       accepted
     - halo
     - ``release_ends_alone`` reports "the release of halo cell 0 ended on
       output 0 with 1 other streams of it outstanding", and the same for the
       other three halo cells
   * - ``release_after_stream`` offers a stream of the halo cell on the other
       output once the release has one atom left to return
     - halo
     - ``stream_after_free`` reports "a stream of halo cell 0 was accepted on
       output 1 in the cycle that a release freed it", and the same for the
       other three halo cells

Results
-------

From ``signoff run signoff/pcc_top.toml --only lock,design,bench,coverage,mutants``
on commit 13d91ee:

======================================= ========== ============
figure                                  measured   limit
======================================= ========== ============
stream records per kcycle (workload)    1995.8     at least 2000
migrations per kcycle, least partition  250.0      at least 250
first record after a command (cycles)   9          at most 9
line coverage                           100%       90%
branch coverage                         100%       90%
mutants caught, all modules             29 of 30   26
mutants caught, control logic           18 of 20   14
======================================= ========== ============

The stream figure misses its limit. Of the 17 cycles lost in the 4,000-cycle
window, 16 are stream reads held by a refill that started on the bank while
the stream waited for credits, and one is a full write queue. Three changes
were tried (1986.8, 1987.0 and 1992.0), and none was kept. The trace of each
lost cycle and the attempts are in ``runs/stream_throughput.rst``.

From ``signoff run signoff/pcc_top_eco.toml --only bench,coverage,mutants``
on the patched sources of commit f2239e2:

======================================= ========== ============
figure                                  measured   limit
======================================= ========== ============
stream records per kcycle (workload)    2000.0     at least 2000
migrations per kcycle, least partition  250.0      at least 250
first record after a command (cycles)   9          at most 9
line coverage                           100%       90%
branch coverage                         100%       90%
mutants caught, all modules             29 of 30   26
mutants caught, control logic           18 of 20   14
======================================= ========== ============

Every drawn mutant in the command decoder, the order queue and the stream
merge is caught. The survivors are the three below, in logic that the change
did not touch, and one mutant was proved to change no output. Twelve mutants
of the new logic are written by hand (``tests/cases/eco_mutant_*.patch``) and
run as faults of the release 1.1 sign-off, which the bench must catch. Each
was caught in a trial run of the faults check, the last three with the tests
``consumer_rule``, ``command_fields`` and ``open_halo_count``.

With those three tests, ``signoff run signoff/pcc_top_eco.toml --only
lock,design,bench,coverage,mutants -j 3`` on the patched sources of commit
76dffe2 gives the same figures as the table above, with the same three
survivors. The random runs now take about 32,000 cycles each instead of
about 15,000, and the halo run 3,000 cycles instead of 2,000. The twelve runs
took 8.6 s of simulation against 5.4 s for the same checks on commit 834fa52,
and the whole command took 12 minutes 27 seconds against 10 minutes 55
seconds (coverage 132 s against 62 s, mutants 745 s against 653 s). Both
were run with three jobs on a machine that was busy with other work, so the
times vary by some tens of seconds from run to run.

With the halo release check and ``release_after_stream`` on the patched
sources of commit 7fd96db, ``signoff run signoff/pcc_top_eco.toml --only
bench -j 4`` passes all 15 items in 40 s. The twelve runs took 13.4 s of
simulation, against 12.1 s for the same command without the change, on the
same busy machine. ``signoff run signoff/pcc_top_eco.toml --only
coverage,mutants -j 4`` gives the figures of the table above with the same
three survivors, in 36 s and 580 s.

The partition-level run (``signoff run signoff/pcc_partition.toml --only
mutants``, the same twelve runs on ``u_partition_nw``) catches 30 of 30 and
19 of 20 control mutants. The surviving mutant lets a refill's judge step
ignore a command for the cell that arrives between the refill's search and
its grant. The refill then starts one cycle early, but each stream still
returns the same records and slots, and no port shows the difference. The
case that catches a refill ahead of a queued write depends on timing, and in
a debug build it met the hazard in 7 of its 36 rounds.

At the top, three mutants survive:

* The writeback lane's spare flag stuck (``pcc_writeback_lane``). It only
  keeps ``writeback_ready`` low while one partition's lane holds one record
  with no credit, and the interface gives no rate for that case.
* The insertion unit choosing its slot again while it waits
  (``pcc_insertion_unit``). It differs only when a vacate lands on the cell
  during a two-cycle insertion wait, and the interface does not say when the
  slot is chosen.
* An SRAM enable stuck high (``pcc_bank_arbiter``). It adds only idle reads,
  which no port shows.
