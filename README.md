# Natoma-PCC

Natoma-PCC is the cell-list particle cache of one tile of a
molecular-dynamics accelerator. It holds the tile's atoms binned into 128
spatial cells of 32 slots, streams whole cells to the tile's two pair
pipelines at up to two records a cycle, takes updated positions back from
the integrator, and moves every atom that leaves its cell to the right cell
or neighbor tile. It is hardened in ASAP7 at 1.0 GHz as two levels:
`pcc_partition` (32 cells in four 256x128 SRAM banks), placed four times,
and `pcc_top` (migration crossbar, halo buffer of two 256x128 SRAMs, stream
merge, network interface and configuration decoder in a spine between the
partitions).

![placed top level: the spine's cells between the four partitions, the halo SRAM column at the west edge](runs/pcc_top_place.png)

The specification is in `doc/interface.rst` (ports, registers, transfer
rules) and `doc/plan.rst` (units, floorplan, clocking, sizes and margins).
`doc/design_review.rst` lists the faults found in the plan and what covers
them, `doc/models.rst` the Murphi models, `doc/testbench.rst` the testbench
and its results, `doc/checks.rst` the project's own check scripts, and
`doc/integration.rst` the notes for chip integration. Run records are in
`runs/`, listed in `runs/README.rst`.

## Status

Release 1.1 adds command stores to the top's command path, a change after
the freeze with the stream throughput goal as its reason. The change is the
patch `eco/stream_commands.patch` on the frozen `rtl/` and `tb/`, with the
bench's three reset tests and the workload consumer's feed rule in patches
of their own (`eco/stream_commands_tests.patch`, `eco/stream_feed_rule.patch`); the
partition is unchanged, and the top is synthesized again from the patched
copy and built on the release 1.0 floorplan with its own sign-off
configuration (`signoff/pcc_top_eco.toml`, same limits, a `[frozen]` table
on the frozen top's pins and outline).

Release 1.1 is signed off at commit a1f889c's stage inputs. A release run
of `make -j3 signoff` from a clean checkout with an empty build folder,
continued at later commits as fixes landed (finished stages kept by their
content stamps; last continuation at a1f889c), gave:

* `pcc_partition`: SIGNOFF PASS (27 passed) with the release 1.0 figures,
  its final database byte-identical to release 1.0's; `signoff run
  --release`: SIGNOFF PASS (28 passed; not applicable: lock, frozen,
  antenna, rebuilt, levels, faults), again on a second machine from a
  clean checkout of 3546aca with the same figures.
* `pcc_top_eco` (the release 1.1 top): SIGNOFF PASS (30 passed) at
  a1f889c, and again at 3546aca (same stage inputs) on a second machine
  from a clean checkout with the same figures. `signoff run --release` has
  no verdict on this top: on the first machine it stopped when the disk
  filled and did not finish, on the second the out-of-memory killer stopped
  it beside the sign-off run, and no time was left to start it again
  (`runs/release_1_1.rst`). `lock` is not applicable in that checkout,
  which has no lock beside it; `signoff lock` in the project gives LOCK
  PASS.
* Every own check passes on both levels (flat timing, floorplan, SLVT
  share, scan shift, reset, hand-off read-back).
* The frozen top rebuilt byte-identical to release 1.0's through its final
  database.

The figures are in the table below and in `runs/release_1_1.rst`. The flat
clock skew is 77.4 ps against the limit of 100 ps. An earlier continuation
at feea012 was signed off too, with 93.5 ps. Its latest 675 sinks hung on
two delay buffers of the tree, which the clock stage now takes out, and a
threshold swap stage makes the last setup and hold repairs without a
re-route (`runs/release_1_1.rst`, "Delay buffer bypass and threshold
swaps").

Closed in release 1.1:

* Stream throughput: 2,000.0 records per kcycle in the workload run, with no
  lost cycle (`runs/stream_throughput.rst`, four RTL and bench pairs traced).
  The latency stays at 9 cycles and migrations at 250.0 per kcycle.
* The release 1.1 top's sign-off failures in the development build
  (routing, DRC, LVS and clocks) were traced and fixed in the flow
  (`runs/release_1_1.rst`): the hold stage saved its database after an
  extraction in the same session, which drops the router's patches, and one
  branch net of the register tree drove 24 leaf buffers with 205 ps of
  load slew. Extractions now run in a session of their own, and a clock
  stage splits each branch net whose loads see more than 95 ps.
* Flat skew margin: 77.4 ps of flat skew leaves 22.6 ps of the 100 ps
  limit, more than twice the 9.5 ps spread seen between machines, and the
  flat hold at FF (+3.2 ps) keeps the hold stage's 3 ps floor
  (`doc/plan.rst`, "Clock budget").
* Bench, coverage and mutants of the release 1.1 top: 100% lines and
  branches, 29 of 30 and 18 of 20 mutants, and twelve hand-written mutants
  of the new logic as sign-off faults (`doc/testbench.rst`). Review cases
  V2 to V5, V9, V10 and V11 are bench tests. The V10 check came after the
  release runs' sign-off of the bench (at 3546aca); `signoff run --only
  bench` on the release 1.1 top and CI ran it.
* Documents: the interface now states the throughput figure's further
  conditions (no partition and bank named on both outputs by outstanding
  commands, and cells of equal size in each cell time), that a written-back
  stream of a cell waits for `cache_idle` after the last writeback of the
  cell's previous written-back stream, that only a closed halo cell may be
  released, how an end marker waits, when a command stops being
  outstanding, and the register and port details that were missing. The
  plan's read latency and stream credits, the `cache_idle` port row and the
  release 1.1 sign-off claims were corrected, in every document that stated
  them.
* A third Murphi model holds the command path, with order, credit and
  deadlock properties and nine faults (`doc/models.rst`).
* A review of the change from the requirements, the interface and the patch
  ran ten cases and found no RTL fault (`doc/design_review.rst`, V1 to V12).
* Scripts: style pass, one ECO clean-up script for both levels, and one
  shared part of the bad-input case scripts.
* The top's flow repeats on this machine: runs of its clock tree and global
  route stages at 1, 4 and 8 threads gave byte-identical databases, and the
  release run rebuilt the partition's final database and the frozen top
  through its final database byte-identical to release 1.0. The caller's
  shell settings no longer reach the stages, and the global route's stamp
  now holds the views, libraries, parasitics rules, constraint helper and
  tool that it reads.

Open:

* `signoff run --release` on the release 1.1 top has no verdict (stopped
  by a full disk on the first machine and by the out-of-memory killer on
  the second; on a third its inputs were still building when the session
  ended its runs). Run alone, it needs about 45 minutes and 16 GB, after
  about 5 hours of building its inputs.
* The top's flow gave different figures on another machine from the same
  stage inputs (release 1.0 record against a clean checkout of ac71691):
  global route setup +6.0 against +9.4 ps, sign-off setup +7.4 against
  +28.6 ps, flat hold at FF +2.4 against +1.1 ps, flat skew 83.7 against
  93.2 ps. The cause was not found. A clean checkout of 3546aca on a
  second machine of the same kind gave the partition's and the frozen top's
  release 1.0 figures again (global route +6.0 ps, 47,925 cells, +7.4 ps at
  SS), so two machines agree and only the one of ac71691 differs. On the
  second machine the release 1.1 top's flow and own checks gave the first
  machine's figures too (setup +11.6 ps, flat skew 77.4 ps, flat hold
  +3.2 ps), SIGNOFF PASS (30 passed) and sign-off figures equal to the
  first machine's in every digit (`runs/release_1_1.rst`, "Release run on a
  second machine"). A third machine gave the partition's stage figures and
  the frozen top's through global route again ("Build on a third
  machine").
* The requirements place the halo SRAMs in the spine. The column stands at
  the spine's west end beside it (review row U1).
* `open_halo_count` (V9) adds no atom while a halo command may stand in the
  halo reader's second command slot, so that window is not judged
  (`doc/design_review.rst`). No run accepts a halo command in the cycle of
  another stream's last transfer of the same halo cell (V10), and no run
  judges the cache's response to a release that breaks the interface's rule
  or to a release of a free halo cell.
* The workload consumer's new feed rule was first committed inside the
  release 1.1 patch, with the RTL change. It now stands in a patch of its
  own, split out in a later commit; the earlier history keeps both together.
* The causes of three failed route arrangements were not found: a full
  route inside the clock split stage (201 nets unrouted), threshold swaps
  inside the hold stage (241 violations), and a delay cell at
  `stream1_data[48]` whose route kept 7 violations at the flop's pins, also
  after the cell was moved (`runs/release_1_1.rst`). The threshold swap
  stage now repairs that endpoint without a delay cell.
* The hold stage repeats the lock-and-legalize lines of the ECO and split
  scripts, and the clock stage their routing-layer setup (`duplicates`);
  shared procedures there would change the partition's and the frozen
  top's stage inputs. The threshold swap stage repeats the trim stage's swap
  procedure, and its hold and setup loops share their path search lines;
  sharing them would change the stage inputs of the signed-off release 1.1
  top.
* Three mutants survive in the release 1.1 top's sign-off (29 of 30 and
  18 of 20 control mutants caught, against limits of 26 and 14). No test
  catches them; `doc/testbench.rst` says for each why no port shows it.

Release 1.1 figures, from the release run at a1f889c (`runs/release_1_1.rst`):

| target | specification | measured |
|---|---|---|
| sign-off verdict | SIGNOFF PASS | partition SIGNOFF PASS, release 1.1 top SIGNOFF PASS; `--release` PASS on the partition, no verdict on the release 1.1 top |
| stream throughput | 2,000 records per kcycle | 2,000.0, no lost cycle (bench, workload run) |
| command to first record | <= 9 cycles | 9 |
| migration absorption | 250 per kcycle per partition | 250.0 |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; 29 of 30, 18 of 20 (sign-off) |
| top setup at SS | slack >= 0 | +11.6 ps (sign-off) |
| top hold at FF, TT, SS | slack >= 0 | +3.2, +12.3, +17.6 ps (sign-off) |
| routing, DRC, LVS | no violation | 0 router violations; DRC and LVS pass (sign-off) |
| port register skew | <= 50 ps | 25.8 ps at SS, 24.2 ps at FF (sign-off) |
| clock slew at TT | <= 60 ps | 43.3 ps (sign-off) |
| static IR drop, power | <= 2.5%; reported | 1.655%; 179.62 mW at TT with the partitions (sign-off) |
| frozen pins, pin order, outline | equal to the frozen top | pass (sign-off `frozen`) |
| SLVT share | <= 32% of cells | 0% of 51,263 cells |
| scan shift, reset | every chain shifts; no unknown control output | 8 chains of 6,026 to 6,027 flops, 0 of 527 bits wrong; 0 of 11 control outputs unknown after reset |
| flat timing, both modes, SS and FF | slack >= 0 | setup +8.3 ps SS; hold +3.2 ps FF (func and shift) |
| flat clock insertion, skew | <= 600 ps, <= 100 ps | 455.4 to 532.8 ps, skew 77.4 ps over 48,209 flops and 18 SRAM clock pins |
| partition port slack, flat | >= 0 | setup +200.3 ps at SS, hold +8.2 ps at FF; 773 of 786 ports timed, 13 with a reason |
| hand-off read-back | every item passes | 24 of 24, both modes |
| cells | reported | 51,263 placed in the final layout (frozen top 47,925) |

Release 1.0 figures below come from its release run (`runs/release.rst`), unless a row
names another run or commit. Its partition is identical in its figures to
that of fc96162.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack >= 0 | partition +7.9 ps, top +7.4 ps (sign-off) | runs/release.rst |
| | | flat +6.8 ps, inside the partitions | runs/release.rst |
| hold at FF and TT | slack >= 0 | partition +5.7 ps at FF, +13.7 ps at TT; top +4.2 ps at FF, +12.9 ps at TT (sign-off) | runs/release.rst |
| | | flat +2.4 ps at FF, +16.8 ps at SS | runs/release.rst |
| routing | no violation | 0 at both levels; DRC and LVS pass at both levels (sign-off) | runs/release.rst |
| clock insertion delay, skew (flat) | <= 600 ps, <= 100 ps | 459.0 to 542.7 ps, skew 83.7 ps, over 46,897 flops and 18 SRAM clock pins | runs/release.rst |
| partition clock window (plan) | 290 to 340 ps at SS | 281.5 to 326.1 ps after the tree stage (fc96162); 288.8 to 335.2 ps routed on the previous partition | runs/scan_reorder.rst, runs/partition_rebudget.rst |
| clock slew at TT | <= 60 ps | partition 35.5 ps, top 35.1 ps (sign-off) | runs/release.rst |
| partition port slack, flat | >= 0 | setup +188.5 ps at SS, hold +2.4 ps at FF, 773 of 786 ports timed, 13 with a reason (4 constant, 1 clock, 8 scan) | runs/release.rst |
| SLVT share | <= 32% of cells | partition 7.86%, top 0% (routed netlists) | runs/release.rst |
| partition utilization | 53% | 54.3% routed in the fixed outline | runs/release.rst |
| partition outline | at most 22,500 um2 | 22,402 um2, 179.98 x 124.47 um (1.45:1) | runs/signoff.rst |
| channel between partitions | <= 12 um | 11.92 um | doc/plan.rst |
| top outline | landscape, about 1.2:1 | 413.64 x 344.52 um, 1.20:1 | runs/top_column.rst |
| spine cut use of M4 and M6 | <= 70% of free tracks | M4 64.8%, M6 50.6% at the worst cut, global route after the tree (first column top) | doc/checks.rst |
| static IR drop | <= 0.5% partition, 2.5% top | partition 0.450% VDD, 0.348% VSS; top 1.654% VDD at halo SRAM bank 0, 1.603% VSS at `u_partition_se` (sign-off) | runs/release.rst |
| power | reported | partition 37.92 mW at TT; top 178.48 mW at TT with the partitions included (sign-off). The SRAMs' share rests on their typical Liberty view and the 5 mW SRAM limit, so it is an estimate | runs/release.rst |
| scan shift, reset | every chain shifts; no unknown control output | partition 4 chains, 0 of 262 bits wrong; top 8 chains, 0 of 527 bits wrong; no unknown control output after reset at either level (routed netlists) | runs/release.rst |
| command to first record | <= 9 cycles | 9 | runs/release.rst |
| stream throughput | 2,000 records per kcycle | 1,995.8 (open) | runs/stream_throughput.rst |
| migration absorption | 250 per kcycle per partition | 250.0 | runs/release.rst |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; partition 30 of 30, 19 of 20; top 100%, 100%, 29 of 30, 18 of 20 (sign-off) | doc/testbench.rst, runs/release.rst |
| size | 25,000 cells partition, 16,000 top (estimates) | 39,484 partition, 47,925 top (routed, without fill) | runs/release.rst |

Open items stand in `signoff/pending` with their figures.

## Tools

The flow needs the installed `signoff` command (the project's sign-off,
where only a verdict of SIGNOFF PASS counts as signed off), OpenROAD,
OpenSTA, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and
the ASAP7 platform in `$FLOW_HOME/platforms/asap7`. `make model` also needs
Rumur (Debian package `rumur`), and CI installs `tcl`, `tcllib` and `xvfb`.

## Test command

    make ci

It applies the release 1.1 patch (`make eco-source`) and then runs three
groups side by side. The first runs `signoff run --only
lock,design,bench,coverage,mutants` on the frozen top and `--only
lock,design,bench` on the partition, the four-state reset check, and the
bad-input cases of the project's own checks (reset, SLVT share, scan shift,
port budget, stream trace and hand-off read-back). The second runs the same
function checks on the release 1.1 top (`signoff/pcc_top_eco.toml`), its
stream trace and its reset check. The third runs the partition flow through
global placement with the floorplan and scan check, both tops' synthesis with
the placed partition's views, the SLVT share of the partition's netlist and
an early sign-off run on each top's synthesized netlist. It ends with a line
`N passed, N failed`. On a clean clone of commit 7c2769c it gave 20 passed,
0 failed in 14 minutes on 15 cores, with an empty home, beside a partition
flow run.

## Building

`make` builds every stage from the committed files into `build/` (make it a
link to a folder outside the checkout). Each stage saves a database, and a
stage is rebuilt when the content of its inputs changes. The frozen design
builds from `rtl/` into `build/pcc_partition` and `build/pcc_top`, and
`make handoff` gives its views in `build/handoff/` (GDS, the top's with the
partitions merged in, LEF abstract with supply pins, Liberty at SS, TT and
FF, netlist, SPEF from the flow's one extraction corner, and stand-alone SDC
for `func` and `shift` written by `write_sdc`), which it then reads back in
OpenROAD.

Release 1.1 is a change after the freeze. `make eco-source` applies the
patches in `eco/` to a copy of `rtl/` and `tb/` in `build/eco/source`, and
`make eco-top` builds the top again from that copy with the same scripts in
`build/pcc_top_eco`, on the frozen top's floorplan and with the partition as
built. Settings that apply to that top only: far flops of one clock leaf
share a buffer, and after the clean-up route come a second ECO round with
endpoint delay cells judged on extracted parasitics, a clock stage (a second
driver for each branch net whose loads see more than 95 ps of slew, and
late delay buffers of the tree taken out), a full re-route, a third ECO
round, a threshold swap stage for the last setup and hold repairs, and the
hold stage. Its hand-off views
are in `build/eco/handoff/`.

`make signoff` runs `signoff` on the partition and on the release 1.1 top
(`signoff/pcc_top_eco.toml`, whose `[frozen]` table compares its pins and
outline with the frozen top's layout), and the project's own checks on both
layouts (flat timing, floorplan, SLVT share, scan shift, reset, hand-off
read-back), and prints each verdict. The release 1.1 top's checks go to
`build/eco/checks`. A level's verdict is the word of its SIGNOFF line, so the
summary fails unless every run and check gives PASS. With `make -j3 signoff`
the partition's run and checks and the frozen top go on while the release
1.1 top is built. `make signoff-top` runs the top's sign-off and checks on
the frozen top. Other targets are `partition-route`, `partition-eco`,
`partition-final`, `partition-views`, `top-cts`, `top-route`, `top-eco`,
`top-final`, `flat-timing`, `handoff-readback`, `handoff-readback-cases`,
`top-spine-cuts`, `top-spine-cuts-cases`, `top-pin-access` and `model`. The
port budget tables come from `make port-budget` after a flat run, and
`make build/top_estimate/pcc_top.spef` gives the top's parasitics from its
global routes for a flat run before the top is routed.
