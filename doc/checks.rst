Natoma-PCC own checks
=====================

Unknown outputs after reset
---------------------------

``scripts/reset_xcheck.py`` simulates a level in Icarus with four-state
values. Every flop and SRAM word starts unknown. ``rst_n`` is held low for 8
cycles with all other inputs at 0 and then released, and the level runs for
200 more cycles at 1 GHz with the inputs unchanged.

The check judges each output whose name ends in ``_valid``, ``_ready``,
``_credit``, ``_last``, ``_empty`` or ``idle``. ``scan_out`` is listed but not
judged.

The check passes when none of these outputs has an unknown or floating bit
at any falling clock edge of the 200 cycles after release.

.. code-block:: sh

   scripts/reset_xcheck.py --top pcc_top
   scripts/reset_xcheck.py --top pcc_partition
   scripts/reset_xcheck.py --top pcc_partition --netlist build/pcc_partition/synth/pcc_partition.v
   scripts/reset_xcheck.py --top pcc_top --netlist build/pcc_top/synth/pcc_top.v build/pcc_partition/synth/pcc_partition.v
   scripts/reset_xcheck_cases.sh

The RTL run reads ``rtl/*.v`` with the kit's model of the clock gate. A
netlist run reads the kit's cell models instead, and the netlists of the
blocks that the top instantiates follow the top's netlist. Because the kit
models only the RVT cells, the LVT and SLVT cells get renamed copies of those
models in the work folder. The SRAM model is read without its specify block,
which Icarus cannot parse. ``--set PORT=VALUE`` gives an input another value,
and ``--cycles`` and ``--reset-cycles`` change the run.

The cases are ``tests/cases/xcheck_*.v``: one RTL module and one gate netlist
whose valid register has no reset term.

SLVT share
----------

``scripts/slvt_share.py`` counts the kit's logic cells of a level by
threshold flavour: ``_L`` (LVT), ``_R`` (RVT) and ``_SL`` (SLVT). It reads a
Verilog netlist, where each module's cells count once for each instance of
the module, or a database through OpenROAD. Taps, fillers and decaps are left
out, and so are macros and blocks that the netlist does not define, such as
the SRAMs and the top's partitions.

The check passes when SLVT cells are at most 32% of the counted cells. The
LVT and RVT shares are printed beside it. A netlist statement that is neither
a declaration nor a cell instance fails the check.

.. code-block:: sh

   scripts/slvt_share.py build/pcc_partition/synth/pcc_partition.v
   scripts/slvt_share.py build/pcc_partition/5_3_place.odb
   scripts/slvt_share_cases.sh

``--limit`` sets another limit in percent, and ``--top`` picks the top of a
netlist with several modules. The cases are ``tests/cases/slvt_*.v``: a
two-level netlist at 40% SLVT, of which a flat count of module definitions
would give 29%, and a netlist with a behavioural block.

Scan shift
----------

``scripts/scan_shift_sim.py`` takes a scan-stitched netlist or database. It
first traces each chain in the netlist, flattened by Yosys, from
``scan_in[i]`` through buffers and inverters to the next scan flop's ``SI``,
and on from each flop's ``QN`` or ``Q``, until it reaches ``scan_out[i]``.
This gives the length of each chain and its inversion parity. SDFH flops have
only ``QN``, so a chain with an odd number of flops and inverters inverts.
The check fails on a chain that stops, forks, loops or ends on another
chain's output, and on a scan flop that is on no chain.

Verilator then shifts a random pattern into all chains at once, with
``scan_en`` and ``test_mode`` at 1, all other inputs at 0 and a 100 MHz
clock, for the length of the longest chain plus 64 cycles. Each flop starts
at a random value drawn from the seed. Each bit that has passed through a
whole chain is compared with the bit shifted in one chain length earlier,
inverted if the chain inverts.

The check passes when all chains are traced, all cell inputs are driven and
no compared bit is wrong.

.. code-block:: sh

   scripts/scan_shift_sim.py build/pcc_partition/5_3_place.odb
   scripts/scan_shift_sim.py build/pcc_top/5_1_global.odb --extra PARTITION_NETLIST
   scripts/scan_shift_sim_cases.sh [OUTPUT_FOLDER]

A database is written out as Verilog first. Because the top chains run
through the partitions, a top netlist needs the netlist of each block that it
instantiates. These are given with ``--extra`` (here the partition's netlist
from the database that the top's partition views came from). Taps, fillers and
decaps are removed before Yosys reads the netlists, because they are three
quarters of a routed netlist's instances. Yosys writes the remaining
hierarchy back out for Verilator.

The cell models are generated in the work folder from the TT Liberty files of
the flavours that the netlist uses. Each output pin's ``function``, each
``ff`` group's ``clocked_on`` and ``next_state`` and each ``latch`` group's
``enable`` and ``data_in`` become Verilog, and a product term that a function
does not need is dropped. The kit writes the scan flop's mux with its
redundant consensus term, which would otherwise keep the functional input's
logic in the model. Liberty state tables are not read, and the clock gates
(``ICGx*``) share one written model instead. In it, a latch that is open while
``CLK`` is low holds ``ENA`` or ``SE``, and ``GCLK`` is ``CLK`` and the latch.
A cell with an asynchronous clear or preset, a bus pin, a three-state output
or another state table is not modelled and fails the check. The SRAM keeps the
kit's behavioural model without its specify block.

Verilator has no unknown value, and an undriven input would shift as 0 or 1
where a four-state simulator shows x. To make up for this, a cell input that
is unconnected or has no driver fails the check before the build, and a flop
that never loads its chain's bits keeps its random start value and shows as
wrong bits. Because the bench holds all inputs other than the clock and
``scan_in`` constant and all modules are inlined, the constant scan enable
removes the functional logic from the model. Verilator builds with 4 jobs at
``-O2``, and the model runs on one thread.

.. list-table:: Run times on the routed netlists
   :header-rows: 1

   * - Level
     - Chains
     - Trace
     - Build
     - Shift
     - Total
   * - ``pcc_partition``
     - 4 of 1,886 to 1,887 flops
     - 18 s
     - 70 s
     - 0 s
     - 1.5 min
   * - ``pcc_top``
     - 8 of 5,862 to 5,863 flops
     - 60 s
     - 276 s
     - 1 s
     - 5.6 min

The trace includes Yosys, and the build includes writing the models. The
times were taken on a shared machine with a load of 12 to 15. Each tool run
is limited to 1,200 s (``--timeout``), and ``--seed`` changes both the
patterns and the start values.

The cases come from ``tests/cases/scan_stitch.py``, which synthesizes
``tests/cases/scan_tiny.v`` with Yosys to the kit's RVT cells, swaps its 21
flops to ``SDFHx1`` and stitches two chains of 10 and 11 in name order, so
that one chain inverts and one does not. Built as it is, the netlist must
pass. With ``--damage open`` a flop's ``SI`` is tied low, with ``enable`` a
flop's ``SE`` is tied low (the chain traces but shifts wrong), with
``crossed`` the two chains swap outputs, and with ``floating`` a flop's ``SE``
is left unconnected. Each must fail. The good netlist must also fail without
Verilator on the path, and with a limit of 2 s on each tool run and a stand-in
``verilator`` that never ends. That case used to run a real build against a
limit of 5 s. A CI run on an idle machine built in 4 s, and the case passed the
check it was meant to fail, which is why its time-out no longer depends on the
length of a build. The cases write to ``build/checks/scan_shift_sim_cases``
unless another folder is given.

Flat timing
-----------

``scripts/flat_timing.tcl`` times the top with its four partitions in
OpenSTA, one corner and one mode a session (``make flat-timing`` runs SS and
FF in ``func`` and ``shift``). It reads the final netlists of both levels
and links ``pcc_top``. It then reads the top's SPEF, the partition's SPEF once
for each instance (``read_spef -path``), and the top's constraints with the
clock propagated. A warning while reading a SPEF, a driver with loads but no
parasitics, a link warning other than empty tap or fill cells, or a clock
that is not propagated stops the session with an error.

Each session writes setup and hold WNS and TNS with the five worst paths of
each. The ``func`` session at SS also writes the clock's late arrival at every
flop and SRAM clock pin of the whole design, with the limits of 600 ps
insertion and 100 ps skew. The ``func`` sessions also write the port slack
table. For each partition port, it gives the worst setup slack at SS or hold
slack at FF over the four instances, measured at the partition's pin with
clock reconvergence credit off. With the credit on, a pin's slack takes the
credit of its endpoint's worst path. A port with no path is listed as
unconstrained. Each report ends on ``flat check: PASS`` or ``flat check:
FAIL`` with the reasons, and the make target fails unless all four pass.

In ``shift`` mode, OpenSTA lets no rising edge through a clock gate whose
test input is held at 1. The session therefore sets the held inputs of the
gates to unknown, which keeps the gated flops timed.

The kit's scan flops check SI only while SE is 1 (the ``when`` conditions of
their Liberty), and OpenSTA does not apply those conditions under case
analysis. Where constant propagation gives a scan flop's SE the value 0 (the
``func`` mode, which holds ``scan_en`` at 0), the session disables that
flop's SI checks and does not count its SI pin as an unconstrained
endpoint. The report states how many flops this applies to. Before this
change, the ``func`` session at SS on the global routes of the rebuilt top
timed the path from the scan input port through the partition's hold cell
into the partition's first chain flop at -84.7 ps, on a pin that the held SE
keeps from the flop.

``scripts/flat_timing_cases.sh`` runs the SS ``func`` session on bad inputs in
``tests/cases/flat_timing_*``: a missing partition SPEF, a copy of the
partition's SPEF with a net renamed, one with every other net dropped, a copy
of the partition's netlist with a port renamed, the clock at 2.5 GHz, every
late clock delay 40% longer, a skew limit of 20 ps, and the ``func``
constraints with ``scan_en`` left free (every SI is then checked, and the scan
input path above fails setup). Each must fail with the text on its first line.
The damaged copies are made at run time in the case folder from the real
files.

Port budget split
-----------------

The port budgets of the partition are revised from flat slack. Before the
top is routed, ``flow/pcc_top/estimate.tcl`` (``make
build/top_estimate/pcc_top.spef``) writes the top's netlist and its
parasitics from global routes, with the same names as the finishing stage,
and the flat sessions read them in place of the routed top's. Global-route
parasitics are estimates, and a table made from them says so.

``scripts/port_split.tcl`` times the partition alone in OpenSTA against its
constraints, one corner a session. For each port it lists the worst slack of
the paths that start at it (an input) or end at it (an output), setup at SS
and hold at FF. ``scripts/port_budget.py`` sets this beside the flat port
slack of the same port. Because the port delay splits one path between the two
sides, the flat slack is the sum of the partition's slack and the spine's. The
spine's slack is therefore the difference. For each interface and direction
the script gives the worst of the three and the port delay that would leave
both sides the same slack (``make port-budget``). A table that cannot be read,
has fewer than 700 timed ports, or names a port of no interface stops the
script. ``scripts/port_budget_cases.sh`` runs three such tables from
``tests/cases/port_budget_*.txt``, each of which must fail with the text on
its first line.

Stream trace
------------

``scripts/stream_trace.py`` explains the stream throughput figure of the
testbench's workload run. It builds the testbench in Verilator with a probe
that logs, each cycle, both outputs, the stream merge's buffers and credits,
the command decoder and each partition's bank grants. It then runs the
workload for the given seeds and assigns a cause to each cycle of the window
without a transfer (a refill or a full write queue holding the bank, the other
output, no credit, or a command that arrived late and why). ``--rtl`` traces
another copy of ``rtl/``, and ``--tb`` runs another copy of ``tb/``, such as
the patched copies of release 1.1 in ``build/eco/source``. The script fails when a lost
cycle has no cause or when its count of lost cycles differs from the figure in
the bench's log. ``--cases`` runs two short traces from ``tests/cases/`` (one
with a cycle that nothing explains, one whose count differs from its log),
each of which must fail.

Hand-off read-back
------------------

The SDC files of the hand-off are written by ``flow/handoff_sdc.tcl``, not
copied from ``constraints/``. The session reads the level's hand-off netlist
with the LEF of its cells and macros, loads SS, TT and FF with the hand-off
SPEF at each, and reads the source constraints with the installed port budget
procedures. ``write_sdc`` then writes the constraints as the timer holds them.
Every value is a number in the kit's units, which a ``set_units`` line at the
head of the file states. A port delay that counts from the mean clock arrival
names the register that the procedure chose with ``-reference_pin``. With all
three corners loaded, that register is the one nearest the mean at every
corner, so the file holds at each. Duplicates are dropped, because the SRAM
library is read once a corner and its derates come three times. The same
session writes the worst setup and hold slack at SS and the unconstrained
endpoints under the source constraints to
``build/handoff_check/LEVEL_MODE.reference``.

``scripts/handoff_readback.tcl`` then reads each level in OpenROAD, one mode
a session, from the kit's technology, cell and SRAM views and the hand-off
files alone, and sources nothing installed. The top links its partitions by
the partition's hand-off LEF and SS Liberty. Each check prints a ``PASS`` or
``FAIL`` line, and the session ends on ``PASS handoff_readback LEVEL MODE``
or ``FAIL handoff_readback LEVEL MODE`` with the failed checks and a
non-zero exit.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - pass rule
   * - ``netlist``
     - The netlist links without a warning. Taps and fillers are the only
       cells allowed without a timing view.
   * - ``sdc stands alone``
     - Every line is an SDC command on literal objects. A ``source``, a
       procedure, a variable, a control command or any query other than
       the ``get_*`` and ``all_*`` commands is refused.
   * - ``parasitics``
     - The SPEF reads without a warning and every net with a load is
       annotated. A net whose driver has no load may stay without
       parasitics.
   * - ``constraints``
     - The SDC reads without a warning and defines a clock.
   * - ``setup slack``, ``hold slack``
     - The worst slack at SS is within 0.5 ps of that under the source
       constraints.
   * - ``unconstrained``
     - No endpoint is unconstrained that the source constraints time.
   * - ``lef pins``
     - The abstract's signal pins equal the netlist's ports in name,
       direction and bus width, and each has a shape.
   * - ``lef supply``
     - There is a power and a ground pin, and every supply shape lies on
       the supply pin layer (M6 in the partition, M9 in the top).
   * - ``lef obstructions``
     - Every routing layer from M1 to the supply pin layer has an
       obstruction.
   * - ``liberty`` (each corner)
     - The model reads, holds the level's cell, and its pins equal the
       netlist's ports. The models list the abstract's supply pins as plain
       inputs, and these are left out.

The LEF and Liberty checks run in the ``func`` session. Each timing step needs
the one before it, and the first that fails ends the timing checks. The view
checks run once the netlist links. The level's LEF and Liberty are read after
the timing, because their cell has the same name as the linked design. When
they were read first, they took the wire delay off the nets of the tiny
level's ports.

``make handoff`` ends with ``handoff-readback``, both levels in both modes,
and ``make signoff`` runs the two levels as ``handoff_readback_partition``
and ``handoff_readback_top``. ``HANDOFF_PARTITION`` and ``HANDOFF_TOP`` name
the folders of the views (``build/handoff/pcc_partition`` and
``build/handoff/pcc_top``), and ``HANDOFF_CHECK`` the work folder
(``build/handoff_check``). Views of a placed database have no clock tree and
take ``HANDOFF_CLOCK_TREE=0``, which keeps the clock ideal when the SDC is
written.

No routed database was at hand for the runs below. The partition's views
came from its placed database (``make ci-flow top-views top-synth
TOP_VIEWS_FROM=placed``), and the top's from its placed database (``make
top-place TOP_VIEWS_FROM=placed``). In both, ``flow/views.tcl`` wrote the LEF
and Liberty. The netlists and SPEF (placement estimates) were written from
the same databases after the finishing stage's renaming. The check was run
at commit 5b2bbe6 with ``HANDOFF_CLOCK_TREE=0`` and 4 threads, and the four
sessions took 3.0 min with their SDC writing.

.. list-table:: Read-back of the placed views
   :header-rows: 1

   * - Level
     - Mode
     - Setup WNS at SS
     - Hold WNS at SS
     - Unconstrained endpoints
     - Verdict
   * - ``pcc_partition``
     - func
     - -1.1 ps
     - -6.7 ps
     - 0
     - PASS
   * - ``pcc_partition``
     - shift
     - 6,792.7 ps
     - -6.7 ps
     - 7,751
     - PASS
   * - ``pcc_top``
     - func
     - 22.9 ps
     - 20.7 ps
     - 0
     - PASS
   * - ``pcc_top``
     - shift
     - 6,372.9 ps
     - 38.9 ps
     - 19,449
     - PASS

Each slack equals that under the source constraints to the 0.1 ps printed,
and each unconstrained endpoint is also unconstrained under the source
constraints. These are figures of placed databases with ideal clocks, not
sign-off figures. The abstracts had 786 signal pins (partition) and 740
(top), as many as the netlists' ports, with the supply pins on M6 and M9. The
top's SPEF leaves 22 nets without parasitics. These are the reserved inputs
``command_data[31:10]``, which have no load.

Three more runs were made at commit 5a48deb. The former hand-off copy of
``constraints/pcc_partition_func.sdc`` fails ``sdc stands alone`` with 49
of 63 commands refused, the first being ``if`` on line 5 and ``source`` on
line 32. The placed top's netlist and SPEF written without the renaming
fail ``parasitics`` on STA-1652 (``pin scan_en_tree_1_1112718:0 not
found``), the clash of net and instance names that ``flow/names.tcl``
removes. With ``HANDOFF_CLOCK_TREE=1`` on the placed partition, each of the
1,570 port delays of each mode takes
``u_stream_reader.g_output[0].read_data[89]$_SDFF_PP0_/CLK`` as its
reference pin, and both modes read back with the slack of the source
constraints (without a tree these slacks mean nothing).

``scripts/handoff_readback_cases.sh`` (``make handoff-readback-cases``, a CI
step) builds a tiny level of 9 scan flops and a clock gate from
``tests/cases/handoff_tiny.v``. ``tests/cases/handoff_tiny_place.tcl`` places
it in a 21.6 um square with supply pins on M6, and
``tests/cases/handoff_tiny_final.tcl`` writes its netlist and SPEF from the
saved database. ``flow/views.tcl`` writes its LEF and Liberty at three
corners, and ``flow/handoff_sdc.tcl`` its SDC from
``tests/cases/handoff_tiny_func.sdc`` and ``handoff_tiny_shift.sdc`` with the
clock propagated, so that the port delays take a reference pin. Both modes
must pass. Each ``tests/cases/handoff_*.sed`` then damages one file of the set
and each ``.env`` changes a setting, and each must fail with the text on its
first line.

.. list-table:: Cases
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Damage
   * - ``handoff_lef_pin_removed``
     - the abstract loses ``in_data[2]``
   * - ``handoff_lef_direction_flipped``
     - ``out_valid`` is an input in the abstract
   * - ``handoff_lef_no_power_pin``
     - the abstract loses ``VDD``
   * - ``handoff_lef_supply_off_layer``
     - ``VDD`` is on M5
   * - ``handoff_netlist_port_renamed``
     - the netlist calls ``in_valid`` ``in_enable``
   * - ``handoff_liberty_truncated``
     - the SS model ends at line 199
   * - ``handoff_sdc_sources_script``
     - the SDC sources the installed procedures
   * - ``handoff_sdc_procedure``
     - the SDC calls ``at_mean_arrival`` in place of the reference pin
   * - ``handoff_sdc_lost_input_delay``
     - ``in_data[1]`` has no input delay
   * - ``handoff_sdc_ideal_clock``
     - the shift SDC leaves the clock ideal
   * - ``handoff_spef_dropped_net``
     - the SPEF loses the net ``mixed1``
   * - ``handoff_reference_unparsed``
     - the source figures end on a line of another form
   * - ``handoff_missing_spef``
     - the SPEF named does not exist

All 15 runs came out as expected in 45 s at a machine load of about 7
(commit 5a48deb).

``make handoff`` on the routed partition with the revised port budgets and
the top built on it (flow of commit c0ef2d4) read back the partition in both
modes and the top in ``func`` with all lines PASS. The top's abstract and
Liberty had 740 pins against 740 ports. The top's ``shift`` session was
still running when this was written.

Spine cut
---------

``flow/pcc_top/spine_cuts.tcl`` (``make top-spine-cuts``) measures how much
of each spine layer the global route uses where signals cross the spine. The
spine is the band between the top edge of the south partitions and the bottom
edge of the north partitions. The check reads a global-routed top database
(``TOP_ROUTED``, by default the first global route) and cuts the spine
vertically at gcell centres inside the core, at least ``SPINE_CUT_STEP_UM``
(5.4 um) apart. For each cut and each layer of ``SPINE_LAYERS`` (M4 and M6)
it counts the following:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - column
     - count
   * - ``tracks``
     - the layer's tracks across the spine
   * - ``macro``
     - tracks inside a macro that has an obstruction on the layer
   * - ``power``
     - tracks taken by shapes of the supply nets on the layer, straps and
       via pads alike
   * - ``free``
     - the tracks that are left
   * - ``used``
     - guides of signal nets on the layer that span the cut
   * - ``share``
     - used over free

A supply shape takes a track when a minimum-width wire on that track would
come closer to the shape than the layer's spacing for the shape's width. The
spacing is read from the technology LEF's spacing table, which asks 0.072 um
beside any M4 or M6 shape wider than the minimum and the minimum spacing
beside a minimum-width pad. The shape's length is widened by the same spacing,
so a cut just beside a via pad loses the pad's tracks. A track that a macro
and a supply shape both take counts as the macro's.

The check passes when, at each cut, the guides of each layer are at most
``SPINE_TRACK_BUDGET`` (70%) of that layer's free tracks. M4 and M6 are judged
separately, so that a full M4 cannot hide behind a light M6. The check also
fails when the database has not exactly four partitions, no gcell grid or no
guides, when a layer is not a horizontal routing layer or has no track across
the spine, and when a layer of ``SPINE_STRAP_LAYERS`` (M6) has no supply shape
in the spine. M4 need not carry supply shapes, and the report states how many
it found on each layer and how many tracks they take at a cut.

.. code-block:: sh

   make top-spine-cuts
   make top-spine-cuts TOP_ROUTED=build/pcc_top/7_1_groute.odb
   make top-spine-cuts-cases TOP_ROUTED=build/pcc_top/7_1_groute.odb

The report (``build/pcc_top/reports/spine_cuts.txt``, and the same lines in
its log) has one line a cut and layer, then the worst cut of each layer and
the verdict ``PASS spine_cuts`` or ``FAIL spine_cuts`` with the worst share
of each layer. On the global route after the clock tree of the flow at
commit cabdc52 it read:

.. list-table::
   :header-rows: 1

   * - layer
     - supply shapes
     - tracks taken by supply
     - worst cut
     - used of free
   * - M4
     - 48,032 via pads
     - 0, or 274 to 324 at an M5 strap
     - x = 312.07 um, beside a VSS strap
     - 975 of 1,505 (64.8%)
   * - M6
     - 1,539 straps and via pads
     - 106 (58 at x = 4.28 um)
     - x = 203.78 um
     - 637 of 1,260 (50.6%)

The M4 pads belong to the via stacks from the M2 rails up to the M5 straps,
and therefore stand at each rail under each strap. The cuts step 5.70 um (ten
gcells of 0.57 um) and the straps 5.4 um, so 8 of the 72 cuts fall within a
strap's pads and their spacing, and the worst M4 cut is one of them. It lies
1 nm inside the spacing of the 0.104 um pads of the strap at x = 312.09 to
312.21 um. The cut before it at x = 306.38 um, between straps, has 989
guides on 1,821 free tracks (54.3%).

Two weaknesses remain. Cuts that miss a strap's pads read the free tracks
between straps, so the check sees most straps only where the cut step happens
to meet them. A cut at every strap would close that. The count is also made
at a single x. An M4 wire that runs past a strap pair must clear both the VDD
and the VSS pads, which take about 590 tracks together by the same spacing
rule. The per-cut share therefore understates what long M4 wires lose at the
straps.

``scripts/spine_cuts_cases.sh`` (``make top-spine-cuts-cases``) runs the
check on the same database with each case of ``tests/cases/spine_cuts_*``.
A ``.env`` case changes settings and a ``.tcl`` case writes a damaged copy of
the database first. Each must fail with the text on its first line.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - input
   * - ``spine_cuts_tight_budget``
     - a budget of 60%, which M4 breaks at the two strap cuts near x = 315
       um (64.8% and 62.7%), while the earlier check's share of M4 and M6
       together, over all their tracks, peaks at 50.7%
   * - ``spine_cuts_no_guides``
     - every net's guides cleared
   * - ``spine_cuts_no_straps``
     - every supply shape and via with an M6 pad removed
   * - ``spine_cuts_vertical_layer``
     - M5 given as the spine layer

All four failed as expected on that database (1 min 12 s).

Results and failures
--------------------

Each check runs from the repository's root, writes its work files under
``build/checks/``, prints one final line ``PASS <name> ...`` or
``FAIL <name> ...`` with its figure, and exits non-zero on failure. A check
that cannot run (a missing tool or file, a crash, a time-out, an unread line
of a tool's output) fails.

Each check's script of cases ends on ``N passed, N failed`` and exits
non-zero when a bad input gets through or, for the scan check, when the good
netlist fails.
