Release 1.1
===========

Release 1.1 adds the command stores to the top (``eco/stream_commands.patch``,
"Natoma-PCC interface", section "Command stores"). The partition is that of
release 1.0, and the top is synthesized again from the patched copy of
``rtl/`` and built in ``build/pcc_top_eco`` with the top's scripts, on the
release 1.0 floorplan and constraints.

Development build
-----------------

The release 1.1 top was built from synthesis in the build folder of the
release 1.0 run, on that run's partition views and layout (make given
``-o`` for the partition's views, final layout and clock report, so that no
partition stage ran). Its stage inputs are those of the release commits in
code, with comments of the scripts before the style pass. The build was
stopped and continued three times from the stage that a fix changed: after
the clock tree (far flops), after the clean-up route (second ECO round) and
after that round (hold stage).

Cells
~~~~~

Instances by unit after placement (``5_3_place``), frozen top against
release 1.1. Synthesis flattens the logic, so only registers, clock gates and
macros keep their unit's name, and combinational cells and buffers stand
under "other cells".

======================= ======== ============ ======
unit                    frozen   release 1.1  change
======================= ======== ============ ======
``u_command_decoder``   201      407          +206
``u_stream_merge``      10,046   11,158       +1,112
five other units        3,997    3,997        0
other cells             28,942   30,265       +1,323
all instances           43,190   45,831       +2,641
======================= ======== ============ ======

The instances include the two halo SRAMs and the four partitions.

Synthesis gave 42,490 cells against 40,188 (+5.7%) and 10,585 um2 of cell
area against 10,075 um2.

Placement
~~~~~~~~~

Placed timing at SS with ideal clocks was +18.8 ps (frozen top +22.5 ps).
The worst paths are port paths of the network interface and the command
input, as in the frozen top. The command decoder's own paths had at least
38.4 ps (``u_order.count`` of output 0, through the head's decode), and the
command input to the skid +21.2 ps.

Clock tree
~~~~~~~~~~

The first tree put the top's flops at 468.9 to 576.8 ps (SS). Sixteen output
data flops of ``stream0`` and eleven of ``stream1`` stood 50 um and more from
their leaf buffers in two tight groups. Each had been given its own buffer on
the feed net 85 um from its driver, and they came 50 ps after the other
flops. Far flops of one net within 25 um of each other now share one buffer
at their centre (``TOP_CLOCK_SINK_GROUP_UM``, set for this top only): 32
flops in 9 buffers, and the top's flops at 468.9 to 544.7 ps, skew 75.7 ps
with the partitions by their mean.

After routing
~~~~~~~~~~~~~

============================ ======== ======== ======== =============================
stage                        setup SS hold TT  hold FF  note
============================ ======== ======== ======== =============================
route (before the ECO)       -14.4    -2.1     -15.1    network to halo SRAM, stream
                                                        buffer to ``stream1_slot``
ECO and clean-up route       -1.7     -1.4     -14.7    ``command_data[4]`` to skid
second ECO round             +11.0    -1.4     -14.7    hold repair judged on estimates
hold stage                   +11.0    +10.8    +3.7     3 delay cells
final (flow's extraction)    +11.0             -1.5     ``command_data[9]`` to skid
============================ ======== ======== ======== =============================

The skid flops of the command input hang on a leaf buffer whose input sees
170 ps of clock slew at FF on a branch of 24 loads, and arrive about 23 ps
after the budget's reference flop at SS. Their hold from ``command_data``,
whose minimum input delay is 0, was -14.7 ps at FF. The ECO round's hold
repair judged the nets it changed by estimates and saw no violation. The
second round, as in the partition, and then the hold stage, which judges on
the extracted database, added 3 delay cells at the skid flops. The flow's
analysis in the next stage, which reads the written SPEF, still shows
-1.5 ps at FF on ``skid[9]``.

The top's GDS step failed on 14 notes of KLayout that it joins a wire
segment shorter than its half width at the end of a path. For the
development build the note was accepted, to go on to sign-off, whose LVS
then found 11 wires of the database missing from the GDS, all on M2. The
note is therefore not accepted in the flow, and the GDS step fails on it.

Repeatability
-------------

On another machine, a clean checkout of ac71691 with an empty build folder
gave the release 1.0 verdicts but other figures for the top from its global
route on (global route setup +9.4 against +6.0 ps, 47,962 against 47,925
placed cells, sign-off setup +28.6 against +7.4 ps, flat hold at FF +1.1
against +2.4 ps, flat skew 93.2 against 83.7 ps).

On this machine the top repeats:

* The global route stage of the frozen top, run again twice at the same time
  from the release 1.0 clock tree database with 8 threads, and once each with
  1 thread, with 8 threads on 4 CPUs, with 4 and 48 CPUs reported to the
  tool and with the maths library off its vector code, gave databases
  byte-identical to the release 1.0 one. Five runs of the clock tree stage
  from the placed database were byte-identical too. Only a ``MAX_FANOUT``
  set in the caller's shell changed the result (+3.5 ps, 747 more buffers),
  since make passed it on to the stage.
* The release run of this release (a clean checkout with an empty build
  folder, on the style-passed scripts and the shared ECO clean-up script)
  rebuilt the partition's final database and the frozen top's databases from
  synthesis through the ECO stage byte-identical to those of the release 1.0
  build, and the release 1.1 top's databases from synthesis through the
  global route byte-identical to those of the development build.

The cause of the other machine's figures was therefore not found here. The
caller's ``MAX_FANOUT``, ``REPORT_PATHS``, ``CORE_SIZE_UM`` and
``ROUTE_LAST_STEP`` are no longer passed to the stages, and the global
route's stamp now holds what the stage reads besides its database and
scripts (the partition's views, the kit's libraries, the wire parasitics
and Liberty suppressions, the constraints' helper and the tool's binary), so
that the stamps of two machines name the input that differs.

Own checks on the development build
-----------------------------------

Flat timing (``make flat-timing`` on the release 1.1 top's final netlist and
SPEF with the partition's, four instances)::

    flat func SS: setup WNS 8.3 ps TNS 0.0 ps, hold WNS 20.2 ps TNS 0.0 ps, unconstrained endpoints 0
    flat shift SS: setup WNS 6330.5 ps TNS 0.0 ps, hold WNS 20.2 ps TNS 0.0 ps, unconstrained endpoints 0
    flat func FF: setup WNS 241.0 ps TNS 0.0 ps, hold WNS 3.8 ps TNS 0.0 ps, unconstrained endpoints 0
    flat shift FF: setup WNS 6563.5 ps TNS 0.0 ps, hold WNS 3.7 ps TNS 0.0 ps, unconstrained endpoints 0
    clock insertion: min 455.0 ps, max 573.3 ps, mean 497.5 ps, skew 118.3 ps
      pcc_top           18027 sinks, insertion 465.5 to 573.3 ps
      u_partition_ne     7550 sinks, insertion 460.4 to 521.0 ps
      u_partition_nw     7550 sinks, insertion 462.6 to 523.3 ps
      u_partition_se     7550 sinks, insertion 455.0 to 515.7 ps
      u_partition_sw     7550 sinks, insertion 461.9 to 522.6 ps
    flat clock: insertion max 573.3 ps (limit 600), skew 118.3 ps (limit 100): FAIL

The flat check fails on skew alone. The latest sinks, at 573 ps, are control
flops of the migration crossbar's export and import sides and of the stream
merge's credits. At the clock tree stage the top's flops ended at 544.7 ps,
so the routed clock adds about 30 ps to that group. One branch net of the
routed tree (``clknet_3_6_0_clk_regs``, 24 leaf buffers, 37 fF of wire)
brings 170 ps of slew and 56 ps of wire delay at FF to one of its leaves,
the one of the command input's skid flops. Whether the latest sinks hang on
the same branch was not checked. The release 1.0 top gave 459.0 to 542.7 ps
(83.7 ps) on its routed tree.

Port slack (``make port-budget``): setup +173.5 ps at SS (``rst_n``), hold
+5.5 ps at FF (``stream0_data[35]`` of ``u_partition_se``). The tables are
``runs/port_slack_release_1_1.txt`` (every port) and
``runs/port_budget_release_1_1.txt`` (by interface), beside the before and
after tables of the budget revision.

SLVT share 0% of 51,254 cells. Scan shift: 8 chains of 6,026 to 6,027 flops,
0 of 527 shifted bits wrong at 100 MHz. Reset check: 0 of 11 control
outputs unknown within 200 cycles after reset (final netlist).

The hand-off read-back of the first attempt failed, because the hold
stage's delay cells had names that began with a digit and the netlist
could not be parsed; the cells are now named ``hold_1_hold_N``. In the same
attempt the make of the flat run and of the read-back rebuilt the
partition's ECO stage in the development folder (a nested make does not
inherit the ``-o`` options), and the two extra routes took the memory that
the sign-off run needed, which the system stopped. Both were stopped, and
the sign-off run and the flat run were made again by hand. The read-back made
again on the renamed netlist passes all 24 items in both modes (setup
+11.0 ps and hold +22.1 ps at SS with the stand-alone constraints, 740
signal pins against 740 ports).

Sign-off of the development build
---------------------------------

``signoff run signoff/pcc_top_eco.toml -j 8 --record`` on the development
build (the first attempt was stopped by the system for memory at the
``grid`` check, see above; this is the second)::

   SIGNOFF FAIL pcc_top_eco (not signed off): 27 passed; failed: routing, drc, lvs, clocks; not applicable: antenna, rebuilt, record
   figures: bench_stream_records_per_kcycle=2000 setup_slack_ns=0.010982 hold_slack_ns=0.00344 power_mw=179.66 synth_cells=42484 timed_endpoints=76426 exceptions=4

Passed, among the 27: bench, coverage, mutants, the nine hand-written
faults, equiv, rtl, gatesim, frozen (pins, pin order and outline equal to
the frozen top's), slack (setup +11.0 ps, hold +3.4 ps), ir, power, grid,
electrical, crossings, constraints and goals. The stream throughput goal is
met. Failed:

=========== ===================================================================
check       what failed
=========== ===================================================================
routing     5,136 corner spacing violations on M2 to M6 and 12 end-of-line
            keep-out violations on M3
drc         487 M2 and 2,545 M3 corner-to-corner spacings, 36,543 V1
            enclosures by M2, one M2 and two M4 spacings, and the 11 missing
            wires below
lvs         11 M2 wires of the database missing from the GDS, at the ends that
            KLayout joined (see "After routing")
clocks      port register skew 63.9 ps at SS, 57.9 ps at TT and 55.4 ps at FF
            against 50 ps, latest at the migration crossbar's export credit
            flops (18 of 786 port registers over at SS)
=========== ===================================================================

The flow's own routes reported no violation after any stage, and the frozen
top's routes, from the same scripts without the release 1.1 top's extra
stages, have none in sign-off. The routing check's list above is not whole:
it also failed on 35,030 minimum-area violations on M2 to M6 (29,589 on M2),
and its note says that no wire of the database has a patch.

Causes found after the development build
----------------------------------------

Routing, DRC and LVS
~~~~~~~~~~~~~~~~~~~~

``extract_parasitics`` drops the router's patches (the short pieces that
fill minimum area and via enclosure) from the database in memory; the other
stages therefore save before they extract, or extract in a session of their
own. The hold stage saved its database after its first round's extraction:
its first round added 3 delay cells, extracted, its second found nothing,
and the stage saved again at its end, so every net of ``7_hold`` lost its
patches. Minimum area, corner spacing and V1 enclosure by M2 are the rules
that the patches serve. Each extraction of the hold stage now runs on the
saved database in a session of its own (``flow/extract.tcl``, shared with
the new clock stage in ``flow/pcc_top/eco_stage.tcl``). Whether the 11 M2
wires that the GDS lost at KLayout's short-segment joins came from the same
loss is judged by the release run below.

Clocks
~~~~~~

Analysis of the development build's ``7_hold`` database with its extracted
parasitics at SS (own scripts, not committed): one branch net of the
register tree, ``clknet_3_6_0_clk_regs``, drives 24 leaf buffers over 62 by
39 um (37 fF and 5.9 kOhm of wire). Its loads see 205 ps of slew and arrive
465 to 515 ps, 17 to 67 ps after the driver's output, where the other
branches of that level take 2 to 28 ps. Its 271 flops arrive at 513 to
573 ps (mean 546 ps), against means of 479 to 520 ps under the other seven
branches. All 97 sinks that sign-off put more than 50 ps after the port
registers' mean hang on this branch. The latest sinks of the rest of the
tree are the stream output registers behind two far-flop buffers at the end
of 81 and 71 um feed nets (558 ps), and their setup paths bind the top
(+11 ps).

The clock stage (``7_clock``, ``flow/pcc_top/clock_split.tcl``, after the
second ECO round's clean-up route) gives each branch net of the register
tree (a BUFx12 that drives only BUFx12s) whose loads see more than 95 ps at
SS a second driver of the same cell on the same input net, cuts the loads in
two at the median of their box's longer side and moves each driver to the
middle of its half. The changed nets get global routes, and a clean-up stage
(``7_clock_clean``, the ECO rounds' clean-up script) routes every net again
from the guides. A third ECO round (``7_swap``, the ECO script with the
second round's settings, and its clean-up route ``7_swap_clean``) then
repairs setup by threshold swaps and hold on that extraction, and the hold
stage follows as before.

The stage was worked out on the development build's ``7_fix_clean``
database, in a version that routed only the changed nets itself and then
repaired setup (own runs, figures from the flow's reports and own estimates
at SS):

=============================== ============ ===========
figure                          before       after
=============================== ============ ===========
nets split (threshold 100 ps)   -            4
port registers' latest arrival  +61.4 ps     +25.3 ps
after their mean
setup WNS, split only           +11.0 ps     -16.6 ps
setup WNS after the swaps                    +12.7 ps
hold WNS at FF                  -14.7 ps     -6.2 ps
=============================== ============ ===========

The port register set here is the flow's own (718 registers that a timing
path joins to a data port, clock gates left out), not sign-off's 786, so the
figures are estimates; sign-off's own figure for the development build was
63.9 ps where this estimate gave 61.4 ps. The hold misses after the split
are at scan inputs and at partition inputs, where the hold stage has room
for its delay cells. Two other versions were run and not kept: the split
alone at 150 ps (one net; port registers at +50.3 ps, setup +3.2 ps), and
with it a swap of the buffers behind the latest port registers to BUFx12f,
which the timer put 10 ps earlier with the old wires, but which once routed
gained 4 ps at one buffer and slowed the other loads of the shared feed net
by 8 ps (+54.8 ps).

In the release run the two stream output branches came at 97.5 and 99.6 ps
(100.5 and 101.6 ps in the development build), so the threshold is 95 ps,
and the split takes the same four nets. Three arrangements of the route
after the split were stopped or failed there before the one above: a route
of the changed nets alone inside the split stage left 29 shorts of the split
clock nets with their neighbours through 64 iterations and every retry; a
route of every net inside the split stage ended with 201 nets unrouted; and
threshold swaps at the start of the hold stage, after the clean-up route,
were followed by 241 shorts and spacing violations that the hold stage's
route did not clear through 64 iterations and a retry. The causes of the
last two were not found; the L and R cells' pins are the same. After the
clean-up route the release run's top had setup -5.4 ps at SS and hold
-3.3 ps at FF (flow's extraction), and the port registers' latest arrival
was +24.2 ps at SS and +18.6 ps at FF after their mean (own estimate as
above).

Development build and release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release run's databases equal the development build's through the
second ECO round (``7_fix``), and its clean-up route ``7_fix_clean`` differs
(setup +1.0 ps against +11.0 ps at SS): the development build's clean-up
route of that round ran before the stage was given the full re-route
settings (``ECO_CLEAN_NETS=all``, ``ECO_CLEAN_RETRY=1``), as its stamp
shows, and was not made again.

Release run
-----------

``make -j3 signoff`` from a clean checkout with an empty build folder
(``/var/cache`` on this machine), begun on the style-passed files before the
development build's sign-off and continued at later commits as the fixes
above landed: each continuation kept the finished stages whose inputs had
not changed, by their content stamps. A continuation at commit feea012
gave a signed-off top with 93.5 ps of flat skew, and the last continuation,
at a1f889c, rebuilt the release 1.1 top from its clock stage with the tree
change of "Delay buffer bypass and threshold swaps". The stage inputs of
a1f889c are those of every stage's last run.

* The partition: rebuilt from synthesis, its final database byte-identical
  to release 1.0's; sign-off SIGNOFF PASS with 27 checks passed and the
  release 1.0 figures (setup +7.9 ps, hold +5.7 ps), and its five own checks
  pass. ``signoff run signoff/pcc_partition.toml --release`` on that build:
  ``SIGNOFF PASS pcc_partition: 28 passed; not applicable: lock, frozen,
  antenna, rebuilt, levels, faults`` (``lock`` not applicable there, since
  that checkout has no lock beside it; ``signoff lock`` in the project's own
  checkout gives LOCK PASS).
* The frozen top: rebuilt through its final database, byte-identical to
  release 1.0's at every stage compared (``7_eco_clean``, ``7_split``,
  ``7_trim`` and the final database).
* The release 1.1 top at feea012: its databases through the second ECO round
  (``7_fix``) are byte-identical to the development build's; from there on
  it follows the stages above. The clock stage split four branch nets
  (``clknet_3_1_0_clk_regs``, ``clknet_3_6_0_clk_regs`` and the two stream
  output branches); after its clean-up route setup was -5.4 ps at SS and
  hold -3.3 ps at FF, after the third ECO round and its clean-up route
  +8.4 ps and +3.4 ps, and the hold stage added no cell (flow's extraction).

Sign-off of the release 1.1 top in the release run (``make -j3 signoff`` at
feea012): ``SIGNOFF PASS pcc_top_eco: 30 passed; not applicable: lock,
antenna, rebuilt, record``. ``signoff run signoff/pcc_top_eco.toml
--release`` on the same build, in the same checkout, against the figures
that the first run recorded: ``SIGNOFF PASS pcc_top_eco: 31 passed; not
applicable: lock, antenna, rebuilt`` (``lock`` not applicable there, as for
the partition). Its flat clock skew, 93.5 ps, left 6.5 ps of the 100 ps
limit, less than the spread seen between machines, so the run was continued
with the tree change below. The feea012 column of the table in "Release run
at a1f889c" gives that top's figures.

Delay buffer bypass and threshold swaps
---------------------------------------

The latest 675 sinks of the feea012 top's flat tree hang on two delay
buffers that the tree builder added for balance (``delaybuf_12_clk`` and
``delaybuf_13_clk``, behind five clock gates of
``u_stream_merge.g_output[0].g_partition[3].u_buffer``). Every register
under them arrived 24.0 to 26.4 ps after the mean of the top's registers at
SS on the split stage's timing, and the registers of every other delay
buffer at most 8.8 ps after it. The clock stage now takes out each delay
buffer whose registers all arrive more than 20 ps after the mean
(``CLOCK_BYPASS_LATE_PS``), and it took out exactly those two.

A first continuation of the release run with that change alone (commit
1115c79, in a copy of the build folder) reached the following after the
third ECO round's clean-up route (``7_swap_clean``, flow's timing on its
extraction):

======================================= ============= =============
figure                                  feea012       bypass
======================================= ============= =============
latest top register at SS               548.4 ps      532.8 ps
setup at SS after the third round       +8.4 ps       -3.8 ps
hold at FF after the third round        +3.4 ps       +1.3 ps
======================================= ============= =============

Two things stopped it. The third round's repair had reached +11.2 ps on the
stream output paths (``read_select`` of the merge buffers to
``stream0_data``), and the re-route of every net that follows it took them
to -3.8 ps. The hold stage then put delay cells at five ``stream1_data``
registers (1.3 to 2.6 ps at FF), whose launch flops, the skid registers of
output 1, are clocked 57 ps earlier. The route kept 7 shorts and end-of-line
violations between the delay cell's net at ``stream1_data[48]`` and the
flop's scan input net (``_10644_``) at the flop's pins, near (287.3, 139.2),
through 12 attempts. A version of the hold stage that moved such a cell by
twice its width and routed again (834fa52, not kept) left the same 7
violations at the same place, so the cause lies at the flop's pins, not at
the delay cell's place.

A stage of threshold swaps (``7_vt``, ``flow/pcc_top/vt_swap.tcl``) now
makes the last repairs of both between the third round's clean-up route and
the hold stage. LVT and RVT cells share footprints, so it routes nothing
again and the extraction stays valid:

* hold: the launch flop and the LVT data cells of each path under 3 ps at FF
  go to RVT, where every swapped output keeps 20 ps of setup slack. It
  swapped the five skid registers (+7.1 to +7.4 ps each) and two input
  buffers of the writeback bus (+3.1 and +3.0 ps), and left hold at +3.2 ps.
* setup: the RVT data cells of each path under 5 ps at SS go to LVT, unless
  the swaps take hold under 3 ps at any corner or mode. Nine cells of one
  stream output path went to LVT, and setup came to +11.6 ps.

The hold stage then added no delay cell, the split stage split no wire, and
the trim stage swapped nothing (partition trunk branches 200.1 and 204.5 ps).

Release run at a1f889c
~~~~~~~~~~~~~~~~~~~~~~

The release run was continued at a1f889c in the same copy of its build
folder. Its stages through ``7_swap_clean`` are those of the first
continuation, whose stage inputs equal a1f889c's, and ``7_vt`` and every
later stage ran at a1f889c. The partition and the frozen top were not built
again (their stage inputs did not change). ``make -j3 signoff`` at a1f889c:
``SIGNOFF PASS pcc_top_eco: 30 passed; not applicable: lock, antenna,
rebuilt, record``, and every own check at both levels PASS. A first
``signoff run --release`` on that build, at 3546aca (the same stage inputs
with three more bench tests), stopped in its faults check when the disk
filled (``OSError: No space left on device``, then a missing
``report.json`` of one fault's run). It was started again after space was
freed, and had not ended when that machine was replaced.

=============================== ====================== =====================
figure                          feea012                a1f889c (release)
=============================== ====================== =====================
setup at SS                     +8.4 ps                +11.6 ps
                                (``stream0_data[90]``)  (``stream0_slot[3]``)
hold at FF, TT, SS              +3.4, +11.7, +19.2 ps  +3.2, +12.3, +17.6 ps
port register skew at SS, FF    23.1 ps, 20.2 ps       25.8 ps, 24.2 ps
clock slew at TT                43.8 ps                43.3 ps
routing, DRC, LVS               pass                   pass
static IR drop                  1.655%                 1.655%
power at TT                     179.63 mW              179.62 mW
cells, wire                     51,260; 930,417 um     51,263; 930,326 um
flat setup at SS                +8.3 ps                +8.3 ps
flat hold at FF (func, shift)   +4.3 ps, +3.4 ps       +3.2 ps, +3.2 ps
flat clock insertion at SS      454.8 to 548.4 ps      455.4 to 532.8 ps
flat clock skew                 93.5 ps                77.4 ps
partition port slack (SS, FF)   +194.2 ps, +4.3 ps     +200.3 ps, +8.2 ps
=============================== ====================== =====================

Sign-off's limits are 50 ps for the port register skew, 60 ps for the clock
slew, 2.5% for the IR drop and 100 ps for the flat skew. The flat figures
come from the flat timing check (both netlists, 48,209 flops and 18 SRAM
clock pins). In the a1f889c top the earliest sinks are the partitions' SRAM
clock pins (455.4 to 465.3 ps), and the latest are the ``stream1_data``
output registers (532.8 ps). The flat skew of 77.4 ps leaves 22.6 ps of the
limit, more than twice the 9.5 ps spread seen between machines. The flat
hold at FF (+3.2 ps, ``skid_record[65]`` of output 1 to ``stream1_data[65]``)
keeps the hold stage's 3 ps floor. The worst partition port at FF is ``stream1_data[30]`` of
``u_partition_nw``, and 773 of 786 ports are timed (13 with a reason).
SLVT share is 0% of 51,263 cells, scan shift 8 chains of 6,026 to 6,027
flops with 0 of 527 bits wrong, reset 0 of 11 control outputs unknown,
hand-off read-back 24 of 24 items in both modes. The layout picture
``runs/pcc_top_eco_route.png``, made again from the a1f889c top's final DEF
by ``flow/pcc_top/image.py``, is byte-identical to that of the feea012 top
at its 900 by 750 pixels.

Release run on a second machine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the first machine was replaced, ``make -j3 signoff`` ran again on a
new machine of the same kind, from a clean checkout of 3546aca (the stage
inputs of a1f889c, with the bench tests of review cases V4, V5 and V9) with
an empty build folder.

* The partition: ``SIGNOFF PASS pcc_partition: 27 passed``, every own
  check PASS, and its sign-off figures equal to release 1.0's (setup
  +7.9 ps at SS, hold +5.7 ps at FF, 39,484 cells, 441,711 um of wire,
  37.915 mW). ``signoff run signoff/pcc_partition.toml --release`` on that
  build took 20 minutes: ``SIGNOFF PASS pcc_partition: 28 passed; not
  applicable: lock, frozen, antenna, rebuilt, levels, faults``.
* The frozen top: every stage figure of the flow's own reports equals the
  release 1.0 record (clock tree stage +18.1 ps, global route +6.0 ps,
  47,925 cells, +7.4 ps at SS and +4.2 ps at FF after the ECO stage). The
  machine of "Repeatability" gave +9.4 ps at global route and 47,962 cells
  from the same stage inputs.
* The release 1.1 top: the second ECO round's clean-up route gave +1.0 ps
  at SS, as in the first machine's release run. After the clock stage's
  clean-up route the flow read -2.8 ps at SS and -4.4 ps of hold at FF,
  before the third ECO round, after its clean-up route -3.8 ps and +1.3 ps
  (the first machine's figures of "Delay buffer bypass and threshold
  swaps"), and after the threshold swap stage +11.6 ps and +3.2 ps with
  51,263 cells, as on the first machine. Every own check gave PASS with the
  first machine's figures: flat setup +8.3 ps at SS, flat hold +3.2 ps at
  FF in both modes, insertion up to 532.8 ps and skew 77.4 ps, worst
  partition port +8.2 ps at FF, and scan shift, reset, SLVT share and
  hand-off read-back. Sign-off: ``SIGNOFF PASS pcc_top_eco: 30 passed;
  not applicable: lock, antenna, rebuilt, record``, with the twelve faults
  caught, and the 15 figures that it wrote to ``runs/signoff.csv`` equal to
  the first machine's in every digit. The whole ``make -j3 signoff`` took
  431 minutes, beside CI runs and the partition's ``--release`` run.
* ``signoff run signoff/pcc_top_eco.toml --release`` was started beside the
  top's sign-off run and was stopped by the kernel's out-of-memory killer
  after 8.6 minutes (16 GB resident, with the other run's 13 GB), after 9
  checks had passed. It was not started again, since the about 45 minutes
  that it needs were not left in that machine's session. The release 1.1
  top therefore has no ``--release`` verdict.

Build on a third machine
~~~~~~~~~~~~~~~~~~~~~~~~

The second machine was replaced too. On a third machine of the same kind,
``make -j3 eco-top build/pcc_top/final/pcc_top.odb`` was started from the
checkout of 2331564 (the stage inputs of a1f889c) with an empty build
folder, to build only what ``signoff run signoff/pcc_top_eco.toml
--release`` reads and then to run it alone. Later commits of that session
changed documents only.

* The partition's flow took from 17:07 to 20:02 (about 2 hours 55 minutes).
  Every stage figure equals the record of "Scan chain reorder": routed
  before the ECO -30.2 ps setup, -10.4 ps hold at FF and 55 slew
  violations; first ECO round +2.5 ps and +6.1 ps at FF; second ECO round
  +8.3 ps and +6.1 ps at FF with 39,484 cells.
* The frozen top: clock tree stage +18.1 ps and global route +6.0 ps, the
  release 1.0 record's figures, and before its ECO round +12.4 ps at SS and
  +4.2 ps of hold at FF.
* The release 1.1 top reached its detailed route at 22:04 (clock tree stage
  +7.1 ps, global route +12.5 ps, 51,172 cells). Its ECO, clock and
  threshold swap stages were still running when the session's time for
  runs ran out, so ``--release`` was not started. The release 1.1 top still
  has no ``--release`` verdict.

Not done
--------

* ``signoff run --release`` on the release 1.1 top has no verdict on any of
  the three machines ("Release run at a1f889c", "Release run on a second
  machine", "Build on a third machine"). Its inputs take about 5 hours to
  build here, and the run itself about 45 minutes with 16 GB.
* The second machine's run of the release 1.1 top repeated the first
  machine's flow, sign-off and own-check figures, so no spread of this tree between
  the two machines was seen. The cause of the earlier spread on the machine
  of "Repeatability" was not found.
* The moved-cell version of the hold stage did not find the cause of the 7
  violations at ``stream1_data[48]``'s pins. The threshold swap stage leaves
  that endpoint without a delay cell, and the cause was not found.
* The ungated leaf about 44 ps late in release 1.0's tree was not looked at
  again in that tree. In the release 1.1 tree the latest ungated flops hung
  on the 24-leaf branch above, which the clock stage splits.
