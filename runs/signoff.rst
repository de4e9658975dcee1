Sign-off runs
=============

Whole ``signoff run`` of each level, both modes at every corner, four jobs.
Each miss stands in ``signoff/pending`` with its figure. The runs of the
first pass (partition of ``partition_back.rst``, top of ``top_back.rst``)
are in the history of this file.

Release 1.0
-----------

The ``make -j3 signoff`` of ``runs/release.rst``, from an empty build folder
on the files of commit a8e69f5, with ``--record``::

   SIGNOFF PASS pcc_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pcc_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

========== ======= ============================================================
check      verdict figure (top)
========== ======= ============================================================
goals      OPEN    stream throughput 1,995.8 per kcycle (pending)
ir         PASS    1.654% VDD at halo SRAM bank 0, 1.603% VSS at
                   ``u_partition_se`` (limit 2.5%), with the M7 strap pair
                   and M8 every 10 um of commit 5960555
slack      PASS    setup +7.4 ps at SS, hold +4.2 ps at FF, +12.9 ps at TT,
                   +22.1 ps at SS
clocks     PASS    clock slew 35.1 ps at TT, port registers within 31.4 ps of
                   the mean at SS
electrical PASS    slew 305.4 ps at SS (limit 320), capacitance 15.7 fF
power      PASS    178.48 mW at TT on the workload, the partitions included
drc, lvs   PASS    DRC in 47.5 minutes
others     PASS    lock, size, structure, coverage, bench, design, crossings,
                   equiv, rtl, placement, gatesim, grid, parasitics, corners,
                   mutants, macros, exceptions, constrained, sdc, routing,
                   levels
========== ======= ============================================================

The partition's figures equal those of its run at fc96162 below.

Top with long wires split
-------------------------

The final layout of commit 0bf00d1 (``runs/top_clock_route.rst``, section
"Long wires split after the clean-up route"), with ``--record``, about an
hour at eight jobs, DRC 32 minutes of it::

   SIGNOFF FAIL pcc_top (not signed off): 27 passed; failed: ir; open: goals

========== ======= ============================================================
check      verdict figure
========== ======= ============================================================
ir         FAIL    4.04% VDD, 4.01% VSS (limit 2.5%), worst at the middle of
                   ``u_partition_se``: the first run that found a run of the
                   partition's own in its build folder and so counted each
                   partition's 37.92 mW (power 178.49 mW at TT in all)
goals      OPEN    stream throughput 1,995.8 per kcycle (pending)
clocks     PASS    the flop on a branch net of the run below has its own
                   buffer; the pending row ``pcc_top:clocks`` was removed
slack      PASS    setup +5.5 ps at SS, hold +1.5 ps at FF
others     PASS    electrical, drc, lvs, equiv, levels and the rest
========== ======= ============================================================

The cause of the ``ir`` failure and the grid that answers it are in
``runs/top_clock_route.rst``, section "Power feed over the partitions".

Top rebuilt on the signed-off partition
---------------------------------------

The final layout of commit e423b17 (``runs/top_clock_route.rst``), with
``--record``, 68 minutes at six jobs::

   SIGNOFF FAIL pcc_top (not signed off): 26 passed; failed: clocks, levels; open: goals

========== ======= ============================================================
check      verdict figure
========== ======= ============================================================
clocks     FAIL    clock slew 101.8 ps at TT (limit 60) on 1 of 16,713 pins,
                   ``u_stream_merge.g_output[1].g_partition[0].u_buffer.
                   filled[2]``, a flop on a branch net (pending
                   ``pcc_top:clocks``, added while the run went on, so the run
                   did not take it as open); port registers within 38.2 ps of
                   the mean at SS (limit 50)
levels     FAIL    no run of the partition's own had judged its GDS in this
                   build folder: the partition's PASS run of fc96162 was made
                   in the build folder of that ``make signoff``
goals      OPEN    stream throughput 1,995.8 per kcycle (pending)
slack      PASS    setup +6.1 ps at SS, hold +4.3 ps at FF, +12.6 ps at TT,
                   +26.0 ps at SS; shift mode the same hold
electrical PASS    slew 0.300 ns worst at SS (limit 0.32), capacitance 15.3 fF
ir         PASS    2.30% VDD, 1.60% VSS (limit 2.5%), worst at halo SRAM bank 1
power      PASS    26.84 mW at TT on the workload
mutants    PASS    29 of 30, 18 of 20 control
coverage   PASS    750 of 750 lines, 354 of 354 branches
drc, lvs   PASS    DRC in 48 minutes
others     PASS    lock, size, design, structure, bench, equiv, crossings, rtl,
                   placement, gatesim, grid, parasitics, corners, macros,
                   exceptions, constrained, sdc, routing
========== ======= ============================================================

The partition's layout of fc96162, copied into the build folder of these top
runs, was then judged there again without ``--record``, 14 minutes at four
jobs, so that the top's ``levels`` check finds a run of its own::

   SIGNOFF PASS pcc_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal the recorded ones (``record`` passes, 17 of 17 items).

The first run on the same top before the threshold swap stage was stopped
in its DRC: it had failed ``electrical`` on three slew pins (0.3657 ns
worst), which that stage now fixes, and ``clocks`` on the same pin as above.

Partition with the scan reorder
-------------------------------

The layout of ``make signoff`` from an empty build at commit fc96162
(``runs/scan_reorder.rst``), run again with ``--record`` once the rows of
``signoff/pending`` that nothing failed under were removed, 24 minutes::

   SIGNOFF PASS pcc_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========== ======= ============================================================
check      verdict figure
========== ======= ============================================================
slack      PASS    setup +7.9 ps at SS, hold +5.7 ps at FF (output hold of
                   ``stream1_data[67]``), +13.7 ps at TT, +23.8 ps at SS
electrical PASS    slew 0.292 ns worst (limit 0.32), capacitance 10.1 fF
clocks     PASS    clock slew 35.5 ps at TT (limit 60), port registers within
                   24.1 ps of the mean at SS
ir         PASS    0.450% VDD, 0.348% VSS (limit 0.5%)
power      PASS    37.92 mW at TT on the workload
mutants    PASS    30 of 30, 19 of 20 control
coverage   PASS    341 of 341 lines, 174 of 174 branches
goals      PASS    die area 22,402 um2 (at most 22,500)
drc, lvs   PASS
others     PASS    lock, size, structure, placement, design, crossings, equiv,
                   grid, parasitics, corners, exceptions, constrained, sdc,
                   macros, bench, rtl, routing, gatesim
========== ======= ============================================================

The same layout's first run, before the rows were removed, failed slack only
because the row ``pcc_partition:slack`` had nothing left under it, and
record because cell area and wire length differed from the figures then
recorded.

Partition, first port budgets
-----------------------------

The layout of ``partition_clock.rst``, 19 minutes::

   SIGNOFF FAIL pcc_partition (not signed off): 26 passed; failed: slack, clocks, electrical

The three failures are pending rows with nothing left under them. Every
check's own items passed:

========== ======= ============================================================
check      verdict figure
========== ======= ============================================================
slack      PASS    setup +0.16 ps at SS, hold +4.2 ps at FF, +10.4 ps at TT,
                   output hold +38.0 ps at FF
electrical PASS    slew 0.255 ns worst (limit 0.32), capacitance 10.5 fF
clocks     PASS    clock slew 34.8 ps at TT (limit 60), port registers within
                   13.4 ps of the mean
ir         PASS    0.457% VDD, 0.442% VSS (limit 0.5%)
mutants    PASS    30 of 30, 19 of 20 control
goals      PASS    die area 22,402 um2 (at most 22,500)
drc, lvs   PASS
others     PASS    lock, size, placement, structure, design, grid, macros,
                   crossings, coverage, equiv, bench, rtl, gatesim, corners,
                   parasitics, exceptions, constrained, sdc, power, routing,
                   record
========== ======= ============================================================

Partition, revised port budgets
-------------------------------

The layout of ``partition_rebudget.rst``, at commit c0ef2d4, 15 minutes::

   SIGNOFF FAIL pcc_partition (not signed off): 28 passed; failed: slack

========== ======= ============================================================
check      verdict figure
========== ======= ============================================================
slack      FAIL    setup -2.9 ps at SS (2 endpoints), hold -6.0 ps at FF on
                   ``scan_in[0]`` (1 endpoint), output hold +5.7 ps at FF
electrical PASS    slew 0.280 ns worst
clocks     PASS    clock slew 32.6 ps at TT
ir         PASS    0.440% VDD, 0.332% VSS
mutants    PASS    30 of 30, 19 of 20 control
others     PASS    as above
========== ======= ============================================================

Top of the column floorplan, first partition
--------------------------------------------

The layout of ``top_column.rst`` on the first partition, from a worktree
with copies of both layouts, 2 hours 5 minutes (DRC 7,210 s, mutants
4,618 s)::

   SIGNOFF FAIL pcc_top (not signed off): 24 passed; failed: record; open: slack, clocks, electrical, levels, goals

========== ======= ============================================================
check      verdict figure
========== ======= ============================================================
slack      OPEN    setup -15.9 ps at SS, ``rst_n`` to the network
                   interface's output clock gate (1 of 35,161 endpoints)
electrical OPEN    slew 0.332 ns on 2 pins at SS (limit 0.32)
clocks     OPEN    clock slew 83.1 ps at TT on 2 pins, port registers up to
                   56.2 ps from the mean at SS (28 of 786 over 50 ps)
levels     OPEN    the partition's GDS was judged by no run of its own in
                   that worktree
goals      OPEN    stream throughput 1,995.8 per kcycle
record     FAIL    cell, core and die area and wire length differ from the
                   recorded run of the previous top, as the floorplan changed
ir         PASS
drc, lvs   PASS
others     PASS    lock, size, design, structure, equiv, bench, coverage,
                   crossings, placement, rtl, grid, power, parasitics,
                   corners, macros, gatesim, exceptions, constrained, sdc,
                   routing, mutants
========== ======= ============================================================

Top on the partition with the revised budgets
---------------------------------------------

The layout of ``top_column.rst`` on the revised partition. Only the layout
checks were run (``--only lock,slack,clocks,electrical,ir,parasitics,
corners,lvs,grid,goals,size,placement,macros -j 6``, 25 minutes), so the
verdict is not a sign-off::

   SIGNOFF FAIL pcc_top (not signed off): 8 passed; failed: ir, slack, electrical, goals; open: clocks

========== ======= ============================================================
check      verdict figure
========== ======= ============================================================
slack      FAIL    every item passes (setup +12.6 ps at SS, hold +5.9 ps at FF,
                   +13.0 ps at TT), and the row in ``pending`` that had
                   nothing left under it is removed since
electrical FAIL    every item passes (slew 0.315 ns worst), row removed since
clocks     OPEN    clock slew 75.6 ps at TT on 3 pins; port registers within
                   21.4 ps of the mean
ir         ERROR   the workload run on the final netlists stopped with a
                   bench error (``stream1 cell 14 returned atom 1679 at slot
                   13, which is not there``); not explained yet
goals      ERROR   no bench figures in a run without the bench
lvs, grid  PASS    also parasitics, corners, size, placement, macros, lock
========== ======= ============================================================

A run of ``--only equiv,gatesim`` on the same layout followed. Its
equivalence check fails::

    fail registers: 2 of 16713 registers' next states differ from the synthesised netlist: stream1_data[48], u_stream_merge.g_output[1].u_output.skid_record[48]

So a stage of the top's flow changed the logic in front of those two
registers, and the workload's bench error in the IR check (wrong data on
stream1) follows from it. The first column top passed both checks with the
same flow, so the change depends on the run. The stage is not found yet.
Both registers take ``u_stream_merge.g_output[1].east_record[48]`` (skid
register directly, ``stream1_data[48]`` through an AO21), which the final
netlist drives from a NAND2 (``_41869_``) whose first input comes through
buffers that placement repair inserted (``place9550``). That cone is where
the comparison with the synthesized netlist should start.
The gate-level simulation of the same run fails 12 of its 24 items, every
one on stream1's data (``final/test=workload``, ``order``, ``stall``,
``refill`` and others, all seeds)::

    fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR 2199: stream1 cell 14 (0,1,3) returned atom 1679 at slot 13, which is not there
