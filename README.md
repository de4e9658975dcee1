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

Release 1.0 rests on one `make -j3 signoff` from an empty build folder on
the files of commit a8e69f5 (`runs/release.rst`). The design is not signed
off: `pcc_partition` gives SIGNOFF PASS (28 checks), and `pcc_top` gives
SIGNOFF OPEN with 28 checks passed and one goal open, stream throughput. All
ten of the project's own checks pass on the final layouts. No `signoff run
--release` was made, since the top is not at PASS. RTL freeze is declared
at commit f8a2ccd: the RTL in `rtl/` is not changed after it without a new
full run of both levels.

Closed in this release:

* Both levels are built, routed and checked from an empty build folder in
  about 4 hours, and the partition's figures equal those of its earlier
  sign-off at fc96162 exactly.
* The top meets setup (+7.4 ps at SS) and hold (+4.2 ps at FF) in sign-off,
  and flat timing across both levels meets both in both modes at SS and FF
  (setup +6.8 ps, hold +2.4 ps at FF), with 459.0 to 542.7 ps of clock
  insertion and 83.7 ps of skew over 46,897 flops and 18 SRAM clock pins.
* The top's static IR drop passes at 1.65% (VDD) and 1.60% (VSS) against
  2.5%, with the partitions' 37.92 mW each counted. The M7 strap pair over
  the partitions' supply pin middles and M8 straps every 10 um feed them
  (`runs/top_clock_route.rst`, section "Power feed over the partitions").
* The top's clock slew is 35.1 ps at TT against 60 ps. The flop that had
  101.8 ps on a branch net has its own buffer.
* A stage after the top's clean-up route splits long wires on paths within
  10 ps of a setup miss. It fixed the `rst_n` wire of an earlier build
  (-36.8 to +5.5 ps) and finds nothing to split in the release build.
* The hand-off views of both levels (`make handoff`: GDS, LEF, Liberty at
  SS, TT and FF, netlists, SPEF, stand-alone SDC by mode) are built from the
  final layouts and read back in OpenROAD in both modes.

Open:

* Stream throughput is 1,995.8 records per kcycle against 2,000. Every lost
  cycle is traced to its cause and three changes were tried and not kept
  (`runs/stream_throughput.rst`). This goal alone keeps the top at SIGNOFF
  OPEN.
* The requirements place the halo SRAMs in the spine. The column stands at
  the spine's west end beside it (review row U1).
* The top's clock group balancing leaves one leaf of ungated flops about
  44 ps late. The tree builder put half of the ungated tree about 35 ps
  after the other half (`runs/top_clock_route.rst`). Flat skew stays within
  its limit.
* `flow/eco_clean.tcl` and `flow/pcc_top/eco_clean.tcl` share about 20
  lines, as do other pairs of flow and case scripts that the `duplicates`
  tool lists. They were left as they are so that the release build and its
  stage inputs stay unchanged.
* The documents had a style pass in this release. The scripts did not,
  since their text is an input of the stages that the release was built
  with.

Figures below come from the release run (`runs/release.rst`), unless a row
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
`N passed, N failed`. On a clean clone of commit e09d94f it gave 20 passed,
0 failed in 22.5 minutes on 15 cores, with two layout runs sharing the
machine.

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
built. Two settings apply to that top only: far flops of one clock leaf share
a buffer, and two ECO stages follow the clean-up route (a second ECO round
and endpoint delay cells judged on extracted parasitics). Its hand-off views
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
