Natoma-PCC design review
========================

Each fault below is shown with a concrete case worked through step by step.
Rows R1 to R13 come from the review of the first plan, which was made from
the requirements and the plan alone, before design work started. Rows S1 to
S5 come from a second reading of the plan against the requirements, in which
nothing was run. Rows T1 to T14 come from working cases through the
specification as written ("Natoma-PCC design plan" and "Natoma-PCC
interface"). Rows U1 to U14 come from a review of the plan with the halo SRAMs
in a west column. That review was made from the requirements, the plan and
the kit's LEF and Liberty files alone, and nothing was run in it. Rows V1 to
V12 come from a review of the command stores of release 1.1.

Severity is high for lost or wrong data, a deadlock or a floorplan that cannot
be routed, medium for a throughput or margin loss in a case the specification
allows or a check that would fail, and low for a stated figure missed in a
corner case. No test or run named here has been run yet unless it says so.

Review of the first plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A cell holds A0 to A19. The writeback of slot 5 migrates and a refill
       copies A19 into slot 5. The later writeback of slot 19 (A19's new
       position) lands at or above the occupancy and is lost, or A19 is
       exported while a stale copy stays in slot 5.
     - high
     - Streams return a cell in descending slot order and the integrator
       writes it back in the same order, so a refill only moves a record whose
       writeback is done. A writeback that names a hole or a slot at or above
       the occupancy is dropped and counted.
     - Directed run (planned): migrate a record out of a cell, then write
       back the cell's former top record. Testbench assertion on writeback
       order.
   * - R2
     - ``stream0_ready`` falls after a stream has passed slot 6. A vacate of
       slot 3, whose refill source is the unread slot 19, is held. The filter
       stops, writeback stops in every partition, the integrator stops and
       the pair pipeline never raises ready again: deadlock.
     - high
     - A vacate only marks a hole and never waits. Refill runs in the
       background when it is safe. Nothing on the migration path waits on a
       stream output.
     - Murphi message model with an output stalled forever. Directed run
       (planned): ``stream0_ready`` low for 2,000 cycles with writeback at
       full rate.
   * - R3
     - The occupancy drops from 20 to 19 when a vacate is accepted, but the
       refill read waits up to 32 cycles for a streamed bank. A stream set up
       in between returns the departed record and misses A19, or an insertion
       at slot 19 is copied into the hole and A19 is lost.
     - high
     - A refill is one bank transaction (read, then write). The occupancy and
       hole mask change with it and the stream check covers the whole
       transaction.
     - Murphi pipeline model with arbiter delay. Directed run (planned): a
       stream and an insertion started on a cell during a refill.
   * - R4
     - The outputs stream NW bank 0 and NE bank 2 every cycle. A quarter of
       each partition's migration writes land on the streamed bank, so the
       outputs fall to 1.68 records a cycle, or the writes wait up to 32
       cycles and writeback stalls everywhere.
     - high
     - Budget per bank: a write queue for each bank, refills in idle bank
       cycles only, a small writeback queue for each partition.
     - Workload run (planned) with streams on the banks that migration writes,
       measuring both throughput figures.
   * - R5
     - Commands A (output 0, NW), C (output 0, NE), B (output 1, NE), D
       (output 1, NW). A single in-order port in NE sends C before B, so
       output 1 idles for 64 cycles although the outputs read different
       partitions.
     - medium
     - A stream port for each output in each partition, each in its output's
       command order.
     - Directed run (planned) with this command order, checked for two
       records a cycle.
   * - R6
     - Output 0 streams cell (0,0,0) and output 1 cell (2,0,1), both in
       partition 0 with one port, so 64 records take 64 cycles. Over a home
       cell's neighbors two picks collide 31% of the time, about 1.53 records
       a cycle sustained.
     - high
     - Two stream ports a partition (about 760 pins). A home cell and its
       neighbors never share a partition and bank.
     - Workload run (planned) with the pair-pipeline pattern, including
       neighbors in the home cell's partition.
   * - R7
     - A stream of an empty cell, or of a cell whose last unread record leaves
       mid-stream, has no record to carry ``last``. The merge never retires it
       and both outputs hang.
     - high
     - Such a stream ends with one transfer that has ``last`` and ``empty``.
     - Directed runs (planned): an empty cell, and a cell emptied while it is
       streamed.
   * - R8
     - Tile A's halo buffer is full, so its single network input buffer
       stops. Tile B loses credits, its migration queue and writeback stall,
       its halo cells are never freed, and A stops the same way: deadlock
       between tiles.
     - high
     - Two credit classes on network in, each with its own buffer (class 0
       for atoms and configuration, class 1 for halo atoms). Class 0 always
       drains because insertion never waits. T6 adds the condition for
       configuration reads.
     - Directed run (planned): halo buffer full while migrating atoms arrive,
       which must be inserted.
   * - R9
     - The router holds 8 credits and sends 5 flits. Reset falls mid-burst and
       clears the buffer, so flits are lost and the credit counts of the two
       sides disagree after reset.
     - high
     - The tile's reset also resets the router port. Every credit counter
       starts at 0 and each receiver returns its whole depth once it and every
       partition are out of reset.
     - Directed run (planned): reset with packets in flight, then a packet in
       the first cycle the credits allow.
   * - R10
     - With the halo SRAMs stacked at the spine's middle, about 1,300 signals
       must cross it on 1,490 M4 and M6 tracks (87%), with 565 partition pins
       facing the stack.
     - high
     - Halo SRAMs at the west end. One writeback bus with a valid for each
       partition. A two-stage merge so that only two streams cross the
       middle. Each vertical cut held to 70% of its M4 and M6 tracks. T9
       extends this to the pins that face the stack at the west end.
     - First top global route (planned): track use for each cut and the
       congestion map. Pin access of the turned SRAMs at the top's first
       detailed route.
   * - R11
     - Tapped at the spine's middle, the halo SRAM clock pins arrive at about
       110 to 150 ps while partition flops arrive at about 450 ps, a skew of
       300 ps against 100.
     - medium
     - All 18 SRAM clock pins are balanced sinks. The halo SRAMs hang on a
       branch with the partitions' delay.
     - Flat insertion and skew script with SRAM clock pins, from the first
       clock-tree run at each level (planned).
   * - R12
     - An SRAM pair draws about 2.2 W/mm2 over its footprint. Scaled from the
       kit's reference, the top's drop there is about 2.4%, over a 2% top
       share, while the partition's 1% share is five times its likely drop.
     - medium
     - IR drop split 0.5% to the partition and 2.5% to the top. Feed points on
       the M9 straps under each 16 um pad.
     - ``signoff`` IR check at both levels with the real feed points
       (planned).
   * - R13
     - Turned to R90, the halo SRAMs' M4 supply stripes run north-south and no
       planned strap reaches them: unconnected supply.
     - medium
     - An M6 macro grid with stacked vias over each turned SRAM.
     - ``signoff`` grid check at the top and the unconnected-supply check in
       CI (planned).

Review of the revised plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A refill moves an atom before its writeback, which then overwrites
       another atom. A cell has a hole at slot 3 left from the last step. A
       new stream returns slots 9 to 4 and 2 to 0. The bank is idle, so a
       refill moves P from slot 9 to slot 3, and an imported atom Q is written
       at slot 9. P's writeback (slot 9) then overwrites Q.
     - high
     - Adopted: a writeback pointer for each cell, set to 32 by each stream
       command and to the slot of each writeback applied. A refill moves only
       records at or above it.
     - Murphi message model with the pointer rule switched off (see
       "Natoma-PCC models"). Directed run (planned) with this sequence.
   * - S2
     - A stream reads a slot whose new record is still in the bank's write
       queue: an insertion into a hole while the bank streams another cell, or
       an in-place writeback followed by a stream of the same cell.
     - high
     - Adopted: the slot is reserved when the write is queued, and stream and
       refill reads take the newest queued write to the same word.
     - Directed run (planned): insertion and in-place write into a streamed
       bank, then a stream of the written cell.
   * - S3
     - When the home cell is read again for each neighbor, its bank has no
       free cycle for hundreds of cycles, so writes to it cannot drain.
     - medium
     - Adopted: commands interleave home cells so that no bank is read in two
       successive cell times by either output, and writes drain in the gaps.
       Each write queue holds one cell time of writes (4 entries), and a full
       queue takes the bank for one cycle. T1 shows a write pattern that this
       size does not cover.
     - Workload run (planned).
   * - S4
     - Nothing tells the host when migration has finished, so a new step can
       start while atoms are still moving.
     - high
     - Adopted: ``cache_idle`` at the top (from each partition's
       ``status_idle``), and a new step's first command waits for
       ``cache_idle`` at every tile. T4 shows a gap in this rule.
     - Directed run (planned): commands issued as soon as ``cache_idle``
       rises after a burst of migrations.
   * - S5
     - Dropped atoms and writeback errors are counted where nobody can read
       them.
     - medium
     - Adopted: the partition configuration bus has read data, and the top
       answers configuration reads on network out with
       ``network_out_kind`` = 1.
     - Directed run (planned): force each error, read each counter, clear it.

Review of the specification
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The integrator writes back four cells, one in each partition, in turn,
       which is exactly one writeback per partition every four cycles. A cell
       lies in one bank, so each partition's writes all go to one bank, 8 in a
       32-cycle cell time instead of the 2 the queue was sized for. When
       output 1 streams another cell of that bank in the same cell time, which
       the interleaving rule allows, the queue of 4 is full after 12 cycles
       and each later write takes the bank, so the output loses about 5 cycles
       in that cell time.
     - medium
     - Not adopted yet: ``WRITE_QUEUE_DEPTH`` = 8 would cost about 2,200
       scan flops (about 800 um2) a partition. The depth stays at 4 until the
       sustained run with this writeback order shows the loss.
     - Workload run (planned) with writebacks rotated over four cells in four
       partitions.
   * - T2
     - "Accepted writeback" can be read as entry into the partition. A cell
       has slots 9 to 0 live except a hole at 3. The writeback of slot 9
       enters behind three writebacks of other cells and the pointer becomes
       9. The bank is idle with an empty write queue, so a refill reads the
       old record from slot 9 and writes it to slot 3, and the occupancy falls
       to 9. When the filter reaches the writeback, slot 9 is at the
       occupancy, so the new position is dropped and counted, and the atom
       keeps its old position.
     - high
     - Adopted in the plan: the pointer moves in the cycle the filter applies
       the writeback, when its in-place write is queued or its slot vacated.
       The refill then waits for the empty write queue and reads the new
       record. The wording of "Natoma-PCC interface" needs to say so.
     - Directed run (planned) with this sequence. The Murphi message model
       moves the pointer at the filter.
   * - T3
     - A cell has occupancy 10 and a hole at slot 3. In one cycle the refill
       read of slot 9 is granted and an import for the cell picks the lowest
       hole, slot 3. Both write slot 3, and either the imported record or the
       moved one is lost.
     - high
     - Adopted in the plan: the bin manager changes a cell at most once a
       cycle, in the order filter, insertion, refill, and a request that loses
       is made again in the next cycle. "Natoma-PCC interface", section
       "Requests that meet", needs the row.
     - Directed run (planned): imports to a cell with a hole while its bank
       is idle.
   * - T4
     - Tile A exports atom P to tile B. A's ``cache_idle`` rises once P has
       left network out, and while P is in the router B's ``cache_idle`` is
       high as well. The host starts the next step, and B accepts a stream of
       P's new cell before P arrives. An arrival during a stream is returned
       at most once, so the stream can miss P and P's pairs with that cell are
       lost for the step.
     - high
     - Adopted: the host also waits until the tile network holds no
       migrating packet in flight, which the cache cannot see
       ("Natoma-PCC interface", section "Idle").
     - Directed run (planned) with a router model that holds an exported atom
       after the sender's ``cache_idle`` rises.
   * - T5
     - Neighbor tiles B and C each send a halo cell to A, and the router
       interleaves their halo atoms. B's end marker closes halo cell 0 with
       atoms of both, and the rest of C's atoms fill halo cell 1 with part of
       B's next cell. Each halo cell then holds atoms of the wrong region, and
       their pairs with the home cells are computed wrongly or not at all.
     - high
     - Adopted: the network delivers the atoms of one halo cell and its end
       marker from one source without atoms of another source in between
       ("Natoma-PCC interface", section "Halo cells").
     - Testbench network model with an assertion on this order (planned).
       Directed run (planned) with two sources.
   * - T6
     - Tiles A and B exchange migrating atoms while the host sends two
       configuration reads to each. In each tile the first reply waits for a
       network out credit and the second read, at the head of the class 0
       buffer, waits for the decoder. A's class 0 stops, the router's buffer
       toward A fills with B's atoms and B's network out runs out of credits.
       B stops the same way, and A's reply can never leave: deadlock.
     - high
     - Adopted: a reply register in the decoder and at most one
       configuration read outstanding for each tile, the host waiting for
       each reply ("Natoma-PCC interface", section "Configuration").
     - Directed run (planned): reads during migration in both directions with
       network out held without credits.
   * - T7
     - A command is accepted in cycle 0 while ``cache_idle`` is high, and a
       refill on the cell's bank is granted its read in cycle 2 or 3, since
       refills are not counted in ``cache_idle``. The refill holds the bank
       for three cycles, the stream's first read moves back, and the first
       record appears in cycle 10 or 11 against the 9 of the interface.
     - low
     - Adopted: "Natoma-PCC interface", section "Streams", counts a refill on
       the bank as contention, and the partition starts no refill in a cycle
       whose command register targets that bank. The alternative, a refill
       write through the write queue, was not taken.
     - Directed run (planned): a command onto a bank with a refill pending.
       Latency measured in the workload run with refill enabled.
   * - T8
     - The storage that the interface fixes comes to about 7,200 flip-flops in
       a partition (port registers, write, migration, writeback and import
       queues, cell state, configuration), about 2,600 um2 as SDFHx1 scan
       flops of 0.3645 um2. The 158 x 106 um outline at 53% leaves 2,962 um2
       for all cells, so about 17,800 other cells would get under 0.02 um2
       each, less than the smallest ASAP7 inverter (0.044 um2). At the top the
       stream buffers alone are 8,640 flip-flops, more than half the estimate
       of 16,000 cells.
     - medium
     - Adopted: the outline follows the first synthesis, as planned. The
       plan's estimate is about 4,400 um2 of cells a partition (about 172 x
       115 um) and about 30,000 cells at the top (a die of about 364 x 298 um,
       still 1.2:1). A migration queue of 4 entries saves about 200 um2 a
       partition if needed.
     - First synthesis of each level and the utilization check of the
       floorplan (planned).
   * - T9
     - With the partition's pins spread along its spine edge around ``clk``
       (about 113 um at three M5 tracks a pin), each west partition has about
       500 pins over the halo stack, which fills about 53 um of the spine's
       height over its west 84 um. Their wires must pass the stack eastward,
       where M4 is blocked by the SRAMs and M6 carries the stack's grid: about
       1,700 signals with the network and halo traffic on about 1,250 M4 and
       M6 tracks.
     - high
     - Adopted in the plan: every partition pin lies east of x = 93 um in the
       partition's frame, alternating M5 and M3 (57 um for 786 pins), with a
       6 um network column and the stack from 10 to 94 um. The cut through the
       stack then carries about 700 signals (56%).
     - First top global route, track use for each cut (planned). The CI
       floorplan check holds the pin span.
   * - T10
     - M6 and M8 both run east-west, so a top M8 strap meets a partition's M6
       supply pin only where it lies exactly over it. Mirroring reverses the
       order of VDD and VSS within each pitch, so an M8 strap over a north
       instance's VDD pin lies over VSS, or over no pin, in a south instance:
       unconnected supply.
     - medium
     - Adopted: M7 straps over the whole top cross every M6 supply pin of
       every instance and drop onto it.
     - ``signoff`` grid check at the top and the unconnected-supply check in
       CI (planned).
   * - T11
     - ``rst_n`` is low for one cycle. The top leaves reset a cycle before the
       partitions, whose output registers still hold a credit pulse or a
       record from the cycle before their reset. The top takes it, and its
       credit count disagrees with the partition's from then on.
     - medium
     - Adopted in the plan: the top keeps a copy of the partitions' reset
       stage, ignores every partition output and returns no credit while the
       copy is asserted. A reset of one cycle is then enough.
     - Directed runs (planned): resets of one and of several cycles in
       mid-traffic, and an access in the first cycle after reset ends.
   * - T12
     - Output 0's consumer holds ``stream0_ready`` low until output 1 gives the
       partner cell. The host has sent three commands for output 0 to cells of
       NW, then the one for output 1. NW has two stream registers for output 0,
       so the third command waits in the top's command path with the output 1
       command behind it. Output 1 never starts and output 0 never drains:
       deadlock, although "Natoma-PCC interface" calls the two outputs
       independent.
     - medium
     - Adopted: "Natoma-PCC interface", section "Streams", states that one
       command input serves both outputs, and the host issues the two
       commands of each pair of cells together.
     - Directed run (planned) with this order and a consumer that takes
       pairs.
   * - T13
     - The plan stands the halo SRAMs on their side (R90 and R270) in a 60 um
       spine. Their pins are small M4 shapes on the macro's edge and the
       macro blocks all of M4, so once the edge runs east-west no M4 wire
       can leave a pin and a via from M5 lands partly inside the blockage.
       The pin access trial on the top floorplan stopped on every pin class
       with DRT-0073 (no access point).
     - high
     - Adopted: the halo SRAMs stand upright (MY and R0, pins facing a shared
       channel) at the west end of a spine of 90.72 um, derived from the
       SRAM height, 8 rows above and below and the 1.08 um row halo. The
       die becomes 380.16 x 347.76 um with the current partition, 1.09:1
       against the requirement's landscape of about 1.2:1. A partition of
       about 190 x 118 um (1.62:1) would restore 1.2:1 but breaks the
       partition's limit of 1.5:1. Since then the SRAMs stand upright in a
       column at the west end, and the die is 413.64 x 344.52 um (1.20:1),
       rows U1 to U14.
     - Pin access trial on the new floorplan: 534 pins, no violation. Run
       record "Top placement and first global route".
   * - T14
     - The partition places its pins from about 29 um along its spine edge.
       In the west partitions, 243 nets of ``stream0`` leave right over the
       halo SRAMs' channel and run east to the merge, so the first top
       global route overflowed in the east SRAM's column (881 of 883
       markers) until the router detoured them.
     - medium
     - Adopted: the partition's pins keep off the west 66.4 um of its spine
       edge, two M5 tracks a pin, so that 786 pins take 75.4 um of the
       remaining 112.4 um. The floorplan check fails on a pin in that part of
       the edge (case ``floorplan_pin_over_halo``).
     - Floorplan check and its case; next top global route, spine cut check.

Review of the column floorplan
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - The requirements place the halo SRAMs in the spine. In the column they
       stand north and south of the spine's band at its west end. An upright
       SRAM with its halos (86.16 um) would fit in the 87.42 um band, and a
       pair side by side with a shared pin channel would give about 430 x
       345 um (1.25:1).
     - medium
     - Kept. Inside the band, each SRAM blocks M1 to M4 over 16.7 um of the
       spine's west end, where the 269 network pins and the halo traffic
       enter, and leaves M4 only beside it. The column keeps the band's
       tracks whole and puts the SRAMs beside the network interface, at the
       west end of the spine. The deviation from the floorplan rule is
       listed in the README's open items.
     - None by run. Stays open until the requirements' owner accepts it.
   * - U2
     - Each M5 strap in the spine reaches the M2 rails through a via stack
       whose M4 pads block one or two M4 tracks a rail. At a strap's x the
       busiest cut of the earlier route (1,271 M4 wires) would need 76% to
       84% of the free M4 tracks.
     - high
     - The spine cut check counts the tracks that power shapes and their
       via pads block at each cut and judges each layer against its own free
       tracks.
     - Spine cut check on the top's global route.
   * - U3
     - Each M6 strap pair blocks 13 tracks under the kit's wide-metal
       spacing, 104 for eight pairs, not 98 (the check measures 106, 13 or
       14 a pair).
     - low
     - The plan's count and the check's blocked tracks come from the grid
       as built.
     - Spine cut check on the top's global route.
   * - U4
     - The spine's 324 rows come from one cut of a route of the earlier
       floorplan, where the SRAMs stood in the spine. The cut now lies in the
       west pin field, and the margin at it was 3 M4 tracks.
     - medium
     - Judged at the first global route of the column floorplan, cut by cut.
     - Spine cut check on the top's global route, overflow of that route.
   * - U5
     - The spine cut check counted M4 and M6 together over all tracks, so an
       M4 use of 80% with light M6 read 64.5% and passed.
     - medium
     - The check reports and judges each layer on its own.
     - The check's case with one layer over budget.
   * - U6
     - The pin access trial covered the SRAMs at MY and R0. Bank 1 now
       stands at R180, and no keep-off stops the SRAM's M5 straps near its
       pin edge.
     - medium
     - Pin access trial on the column floorplan.
     - ``make top-pin-access`` on the column floorplan, and detailed
       routing of the top.
   * - U7
     - M5 power straps of either level may land on the partitions' M5 pin
       fields.
     - medium
     - Judged where it shows, at the pins in detailed routing of the top.
     - Detailed routing of the top with no violation at a partition pin.
   * - U8
     - The east edge's pin spans end on the partitions' edges, and some M6
       edge pins lie on tracks that meet a strap end at the core's edge.
     - low
     - Pins are placed inside the band with their spacing to the partitions.
     - Detailed routing of the top with no violation near the edges.
   * - U9
     - If skew were judged on derated arrivals, the plan's 470 to 540 ps
       window would read 120.5 ps.
     - medium
     - The flat check measures skew as the spread of the sinks' latest
       arrivals at SS with the derates (``doc/checks.rst``, Flat timing), so
       the window is judged as measured.
     - Flat timing check, clock section.
   * - U10
     - In the column the halo stream's wires are longer: about 319 um from
       the command decoder to the SRAM address registers and 425 to 460 um
       from the read registers to the east outputs.
     - medium
     - The stages are timed flat. A miss is fixed by a register in the
       column's pin channel, which the latency chain of 9 cycles has no room
       for, so placement has to meet it first.
     - Flat timing at SS on the column floorplan.
   * - U11
     - M5 and M7 run the same way, so M5 straps over the halo SRAMs reach M7
       only through M6, and the plan gave M6 only along the spine.
     - high
     - None needed. The top grid's M6 straps run over the column as well:
       in the power grid stage of the column floorplan eight M6 straps of
       each net cross each halo SRAM, and the stage finds every shape of
       VDD and VSS connected. The plan's Layers table is corrected.
     - Power grid stage of the top (connectivity), static IR drop at the
       top.
   * - U12
     - The IR shares rest on no strap pitches for M7 and M8, and the
       column's VDD comes from the east over M8 only.
     - low
     - The grid's pitches are given in the plan, section "Power grid and
       IR drop".
     - Static IR drop at both levels. On the first routed top of the
       column floorplan the worst drop is 2.30% of VDD (limit 2.5%) and
       1.60% of VSS, both at halo SRAM bank 1, which confirms the column
       as the weakest part of the feed.
   * - U13
     - Several figures disagree between sections: the pin field's start,
       the row halo, the migration queue's depth in the storage table, the
       clock pins' offset and the reason for 324 rows.
     - low
     - Corrected in the plan.
     - None by run.
   * - U14
     - The plan gives no threshold-voltage plan for the SLVT limit, and the
       top's 40,182 cells are 2.5 times the requirements' estimate.
     - low
     - The SLVT share is checked on every netlist at both levels. Of the
       top's cells, 16,713 are flops, most of them in the stream buffers.
     - SLVT share check, in CI and on the final netlists.

Review of the command stores
----------------------------

Rows V1 to V12 come from a review of release 1.1's command stores, made from
the requirements, "Natoma-PCC interface" and the RTL and bench patch alone.
Each case was run by the review in a copy of the bench with its own tests
and with a checker bound into the bench that sums every credit loop each
cycle (command credits to two, stream credits to nine, halo slots to two and
halo credits to three) and checks every store, queue and buffer against its
depth. Four deliberately broken copies of the new logic (store order, halo
release lost in a store, one extra command credit, ten stream credits) were
each caught by these runs, so the checker and the tests were seen to fail.
None of the cases found a fault in the RTL. The review's tests and checker
are not part of the bench, so a case whose last column names only the review
is covered in the bench by the runs named there, or not at all.

.. list-table::
   :header-rows: 1
   :widths: 5 45 10 40

   * - id
     - case
     - outcome
     - covered by
   * - V1
     - ``rst_n`` low for one cycle, then two, at 30 offsets into traffic on
       both outputs with a halo stream, then two stored commands in each
       partition store with the outputs held and released.
     - holds
     - The review's reset sweep. In the bench, ``store_reset`` (reset run)
       and the reset run's resets of one, six and ten cycles.
   * - V2
     - A command in the first cycle that ``command_ready`` is high after a
       reset of one and of ten cycles, for each source and output, with
       three more for the same store.
     - holds
     - ``ready_after_reset`` (reset run), for every store after resets of
       one and of ten cycles.
   * - V3
     - A second reset 0 to 14 cycles after the first, while the partitions
       are still returning their credits.
     - holds
     - ``second_reset`` (reset run), with ``rst_n`` high for 1 to 15 cycles
       between the two resets.
   * - V4
     - The consumer rule: at most four commands of one store and four halo
       commands of one output outstanding, each offered as early as
       possible, with random output ready from 10% to 100%, eight seeds of
       20,000 cycles.
     - holds, ``command_ready`` never low with a command offered
     - ``consumer_rule`` in the random runs, seeds 1 to 3, each 8,000 cycles
       with output ready from 10% to 100%, passed on the patched RTL. It
       failed on a copy whose halo command slot credits return six cycles
       late. The workload run feeds to this limit at full ready, and
       ``blocked_head`` checks the fifth command.
   * - V5
     - Random traffic with passes, migrations, halo releases, the reserved
       bits and bit 9 set on tile commands, halo bits [6:4] set, and a reset
       of one to three cycles on even seeds, 14 seeds.
     - holds
     - ``command_fields`` in the random runs, seeds 1 to 3, each four
       rounds of 1,000 cycles with resets of one and three cycles on seeds
       1 and 3, passed on the patched RTL with the model checking every
       port. It failed on a copy that sends a tile command with bit 9 set to
       the halo reader. The random runs' own traffic (a reset of five cycles
       in seed 2) runs before it.
   * - V6
     - An order queue full with 32 cells waiting, small cells and halo
       cells, output 0 mostly held, six seeds.
     - holds
     - ``blocked_head`` (order run) fills the order queue once.
   * - V7
     - First-record latency into an idle cache on every partition, bank and
       output, cells of 1 and 32 records, halo cells in both banks, and
       output 1 beside a full output-0 store of partition 0.
     - holds, 9 cycles at worst
     - The order run's latency checks on every partition and output;
       ``busy_partition`` checks output 1 beside a busy store.
   * - V8
     - ``cache_idle`` with all ten stores full and both outputs held,
       partition status reads, atoms inserted into cells with commands
       waiting.
     - holds
     - ``idle_stores`` (idle run), with 16 commands waiting.
   * - V9
     - A stream of an open halo cell that waits in the halo store while
       atoms arrive after its acceptance returned five atoms where two were
       held at acceptance. Release 1.0 does the same. The interface said
       "when the command is accepted".
     - document
     - "Natoma-PCC interface", section "Halo cells", now says that the
       stream returns the atoms held at one point between the command's
       acceptance and its first transfer, and which point is free. The
       design plan, section "Halo cells", takes the count when the halo
       reader starts the stream. ``open_halo_count`` (halo run) checks the
       plan's point on both outputs, for a command that waits in the halo
       store and one taken by an idle halo reader, and passed on the
       patched RTL. It failed on a copy that fixes the count at acceptance.
       Atoms that arrive while a command may be in the halo reader's second
       command slot are not judged.
   * - V10
     - A release of a halo cell while a stream of the same cell waits in the
       other output's store. The interface forbade a release only while
       another stream of it runs.
     - document
     - "Natoma-PCC interface", section "Halo cells", now forbids it while
       another stream of it is outstanding on either output. The bench's
       halo release check, ``check_halo_release`` with the assertions
       ``release_accepted_alone``, ``release_ends_alone`` and
       ``stream_after_free``, judges every halo command that the bench
       issues in every run. ``release_after_stream`` (halo run) releases a
       halo cell in the cycle after another stream of it ends, with each
       output in each role. With both, ``signoff run
       signoff/pcc_top_eco.toml --only bench`` passed on the patched RTL,
       15 of 15 items. The check failed on three broken copies of the bench,
       which release once the stream ahead is accepted, stream the halo cell
       behind a release that is still outstanding, and stream it in the
       cycle that the release frees it. It also found the random traffic of
       seeds 1 and 3 releasing a halo cell with another stream of it
       outstanding, which the model did not catch, and that traffic now
       leaves the release bit clear there. The RTL's response to a release
       that breaks the rule is not judged.
   * - V11
     - A command offered in the cycle that ``rst_n`` falls, while the
       registered ``command_ready`` may still be high.
     - not run
     - ``command_in_reset`` (reset run), for every store through resets of
       one and of ten cycles.
   * - V12
     - The four-state values of the new stores and order queue after reset,
       scan through the ninth buffer entries and their clock gates, and the
       timing of the new paths.
     - not run by the review
     - The reset check (Icarus, four-state) on the patched RTL and on the
       release 1.1 netlist, the scan shift simulation and sign-off timing
       of the release 1.1 layout.

Checked without a fault
-----------------------

The following were worked through and hold:

* the cell-to-partition mapping (a cell and its 26 neighbors never share a
  partition and bank)
* the 9-stage latency chain (no spare stage)
* the stream buffer depth against its 7-cycle credit loop
* the export, writeback and import credits against the required rates
* the spine's middle cut (about 67% of its M4 and M6 tracks with the sparse
  M6 straps)
* the top's edge pins against tracks
* the clock budget (450 ps planned against 600 ps)
* the IR split

The derivations are in "Natoma-PCC design plan", section "Sizes and
margins".
