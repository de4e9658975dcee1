Stream throughput
=================

The workload run of the testbench (seed 1) counts the records that leave
both outputs in a window of 4,000 cycles. The specification asks for 2,000
records per kcycle. The frozen RTL (commit f8a2ccd) gives 1,995.8, so 17
cycles of the 8,000 output cycles in the window carry no record. Three
changes were tried. None reached the target, and the RTL stays at the
freeze.

Trace
-----

``scripts/stream_trace.py`` builds the testbench in Verilator with a probe
that logs the stream path every cycle, runs the workload and gives each cycle
without a transfer its cause. It fails when a lost cycle has no cause or when
its count differs from the bench's figure (``doc/checks.rst``). On the frozen
RTL at commit 4a9de67::

    workload_seed1.log: cycles 3106 to 7105, 1995.8 records per kcycle
      cause                                                               output 0  output 1  total
      refill holds the bank, started while the stream waited for credits        10         6     16
      full write queue takes the bank                                            1         0      1
      lost cycles                                                               11         6     17
    PASS stream_trace 17 lost cycles in 1 run, every one with its cause

The refills come in pairs of cycles. A stream that has used its eight
credits waits for the top's buffer to drain. The owed-credit counter in the
stream merge delays each returned credit by a cycle, so the round trip
from a pop to the next record in the buffer is eight cycles against eight
credits and leaves no slack. A refill that starts on the bank in that wait
holds the bank for two cycles, and both are lost at the output.

Attempts
--------

============================================================ =========== ===========================================
change                                                       records per  where the cycles went
                                                             kcycle
============================================================ =========== ===========================================
frozen RTL (commit f8a2ccd)                                  1,995.8     16 refill while waiting, 1 full write queue
1. refills held while a stream of the bank waits             1,986.8     writes and refills pushed into cell times
                                                                         of the stream (not traced)
2. a pop returns its stream credit in the next cycle         1,987.0     47 commands late behind the other output,
   (commit a2babe0)                                                      2 refill while waiting, 2 refill, 1 queue
3. as 2, with nine-entry stream buffers and nine credits     1,992.0     32 commands late behind the other output
   (commit c349569)
============================================================ =========== ===========================================

Attempt 1 is the figure of the earlier bench record in ``doc/testbench.rst``.
It was made before the trace existed and was not traced. Attempts 2 and 3
were traced with ``scripts/stream_trace.py --rtl`` on a copy of each commit's
``rtl/`` and the testbench of commit 4a9de67 (the same as at those commits).
The message of commit 4a9de67 records that both passed the bench, coverage
and mutants of both levels and both Murphi models on their commits.

Attempt 3 removes every loss inside the partitions. The 32 cycles it still
loses are commands that arrive late because the consumer holds the pair's
next command until the other output's cells are out. Both attempts that
took slack out of the credit loop moved the loss there, and the frozen RTL
gives the best figure.

Command stores (release 1.1)
----------------------------

Attempt 3 left two causes, and both had to go in one change. The credit loop
needs a ninth buffer entry, and the command path must not hold a pair back.
Release 1.1 takes attempt 3's stream merge (a pop returns its credit in the
next cycle, nine entries and nine credits) and adds a store of two commands
for each partition and output and for the halo reader and output in the
top's command decoder (``doc/interface.rst``, "Command stores"). A command
for a partition whose two stream registers of its output are busy now waits
in its store, and later commands pass it. Each output keeps its cell order,
which is recorded when a command leaves the command register. The partition
is unchanged. The change is the patch ``eco/stream_commands.patch``, which
make applies to a copy of ``rtl/`` and ``tb/``.

The consumer in the workload run held a pair while either command would be a
third stream of its output in one partition. With the stores it may have two
more commands of each output in each partition outstanding, as the interface
now states, and its feed rule follows that limit
(``eco/stream_feed_rule.patch``, a patch of its own). The workload's traffic
is otherwise as before.

Each figure below is the trace of the workload run (seed 1), window of 4,000
cycles, on the RTL and bench named:

============================ ============= ============== ===============================================
RTL                          bench         records per    lost cycles and cause
                                           kcycle
============================ ============= ============== ===============================================
release 1.0                  release 1.0   1,995.8        16 refill while waiting, 1 full write queue
release 1.0                  release 1.1   1,995.0        16 refill while waiting, 4 full write queue
release 1.1                  release 1.0   1,992.0        32 command late, its pair waited on the other
                                                          output's cells (4 on output 0, 28 on output 1)
release 1.1                  release 1.1   2,000.0        none
============================ ============= ============== ===============================================

The new bench alone does not lift the release 1.0 RTL. All 20 of its lost
cycles are in the credit loop, as at the freeze. The new RTL on the old bench
gives attempt 3's figure, since that consumer still holds its pairs. Only both
together remove every lost cycle.

The traces were run with ``scripts/stream_trace.py --rtl DIR --tb DIR`` on
copies of each side's ``rtl/`` and ``tb/``. As before, seed 1 only was traced,
which is the seed that the bench's figure comes from.
