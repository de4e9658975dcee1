Release 1.0
===========

``make -j3 signoff`` ran once from a fresh checkout with an empty build
folder on a new machine, on the files of commit a8e69f5 (a fresh checkout of
e901383 with the make rule change of a8e69f5, committed in the run's first
minutes), about 4 hours from synthesis to the top's last verdict. The run
was started as ``make partition-final``, which was stopped three minutes in,
at the partition's global placement, and continued by ``make -j3 signoff``
from there. It built every stage of both levels, the ECO stages, the hand-off
views, ``signoff run --record`` on each level and the project's own
checks on the final layouts. Later commits up to the release record change
only documents, run records, a test-case generator of CI
(``tests/cases/scan_stitch.py``) and the make rule that turns a sign-off run
into a status. No stage input changed while the run went on.

============================== ============================ =======
step                           time                         threads
============================== ============================ =======
partition, synthesis to views  91 min                       8
partition sign-off and checks  13 min, beside the top's run 8
top, scan to views             102 min                      4
top sign-off                   48 min (DRC 47.5 min)        8
top own checks                 15 min, beside the sign-off  1 to 8
============================== ============================ =======

Verdicts
--------

::

   SIGNOFF PASS pcc_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pcc_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The top is open on one goal, stream throughput (1,995.8 against 2,000
records per kcycle, ``signoff/pending``, ``runs/stream_throughput.rst``).
Every other check of the top passes, ``ir`` among them, so no ``signoff
run --release`` was made. All ten own checks pass.

The make summary of this run printed PASS for the top, because the rule
took the run's exit status, which is 0 for OPEN too. The rule now takes the
word of the run's SIGNOFF line. With the two status files removed, ``make
signoff`` on the same build folder ran no stage again and printed::

   signoff_pcc_partition        PASS
   signoff_pcc_top              OPEN
   flat_timing                  PASS
   partition_floorplan          PASS
   slvt_partition               PASS
   slvt_top                     PASS
   scan_shift_partition         PASS
   scan_shift_top               PASS
   reset_xcheck_partition       PASS
   reset_xcheck_top             PASS
   handoff_readback_partition   PASS
   handoff_readback_top         PASS
   make: *** [flow/signoff.mk:164: signoff] Error 1

Figures
-------

========================== =============================== ===============================
figure                     ``pcc_partition``               ``pcc_top``
========================== =============================== ===============================
setup at SS                +7.9 ps                         +7.4 ps
hold at FF, TT, SS         +5.7, +13.7, +23.8 ps           +4.2, +12.9, +22.1 ps
slew, capacitance          292.2 ps, 10.1 fF (limits 320,  305.4 ps, 15.7 fF
                           23.04)
clock slew at TT           35.5 ps (limit 60)              35.1 ps
port register skew at SS   24.1 ps (limit 50)              31.4 ps
static IR drop             0.450% VDD, 0.348% VSS          1.654% VDD at halo SRAM bank 0,
                           (limit 0.5%)                    1.603% VSS at ``u_partition_se``
                                                           (limit 2.5%)
power at TT                37.92 mW                        178.48 mW with the partitions
routing, DRC, LVS          0, 0, pass                      0, 0, pass
cells placed               39,484                          47,925 without the partitions
utilization                54.3%                           75.0%
mutants                    30 of 30, control 19 of 20      29 of 30, control 18 of 20
coverage                   100% lines, 100% branches       100% lines, 100% branches
========================== =============================== ===============================

Flat timing (``scripts/flat_timing.tcl``) on both final layouts:

============================ ==========================================
figure                       result
============================ ==========================================
setup at SS                  +6.8 ps (func), +6,312.0 ps (shift)
hold at FF                   +2.4 ps in both modes
hold at SS                   +16.8 ps (func), +20.7 ps (shift)
clock insertion at SS        459.0 to 542.7 ps, skew 83.7 ps, over
                             46,897 flops and 18 SRAM clock pins
by level                     top 472.9 to 542.7 ps, partitions 459.0 to
                             534.0 ps
partition port slack         setup +188.5 ps at SS, hold +2.4 ps at FF,
                             773 of 786 ports timed, 13 with a reason
============================ ==========================================

SLVT share 7.86% (partition) and 0% (top). Scan shift: the partition's 4
chains of 1,886 to 1,887 flops with 0 of 262 bits wrong, the top's 8 chains
of 5,862 to 5,863 flops with 0 of 527 bits wrong. Reset: no control output
unknown after reset at either level. The hand-off views of both levels read
back in both modes.

Against the figures before the run
----------------------------------

The partition's figures equal those of its run at fc96162. The top's flow
timing equals that of its rebuild at 5960555 at every stage (tree +18.1 ps,
global route +6.0 ps, clean-up route +7.4 ps, hold +4.2 ps at FF). The
figures in the README that came from earlier layouts are replaced by those
above. The flat hold at FF is 2.4 ps, against 1.5 ps on the layout of
0bf00d1, and the clock spread is 83.7 ps against 81.2 ps.
