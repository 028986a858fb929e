============================================
R17: release 1.1, three revisions signed off
============================================

R17 is the release run of release 1.1, from a fresh clone of commit ffeaf37
next to the locked limits, with a build folder of its own that started empty
and an empty home folder. ``make layouts THREADS=8`` built revision A's grid,
then the layouts of revisions A and B side by side, then revision B1's
metal-only change of revision B, in 55 minutes. The first ``make signoff``
on these layouts asked for ``--record`` and ``--release`` together, which the
signoff command refuses (the record must be written in a run of its own), so
its three sign-offs stopped with SIGNOFF ERROR while the own scripts ran and
passed. The signoff command then ran once on each configuration with
``--record`` (5 threads each, side by side).

.. code-block:: text

   SIGNOFF PASS sifaka_rpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sifaka_rpe_b: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS sifaka_rpe_b1: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       4 of 4 items passed     (sifaka_rpe_b against revision A's final database)
   PASS  frozen       5 of 5 items passed     (sifaka_rpe_b1 against revision B's, base layers included)

The own scripts passed on every revision: scan shift (9 of 9, every chain
with the spare flops), four-state reset run (4 of 4, ID 0x5250_4541,
0x5250_4542 and 0x5250_4231), target check (2 of 2), floorplan and scan
check (35 of 35, placed utilization 59.9 %, 60.9 % and 60.9 % against
61.5 %), timing models against the block (largest optimism 1.5, 1.7 and
1.8 ps and largest pessimism 1.1, 1.4 and 1.4 ps, against 10 ps) and the
density deck (8 layers under their global minimum, none over its maximum,
window rules not formed).

.. table:: Sign-off figures of R17

   ============================  ============  ============  ============
   Figure                        Revision A    Revision B    Revision B1
   ============================  ============  ============  ============
   Setup slack, slow corner      +0.187 ns     +0.176 ns     +0.171 ns
   Hold slack, worst corner      +0.035 ns     +0.054 ns     +0.051 ns
   Cell area                     634,566 um2   644,315 um2   644,315 um2
   Synthesized cells             31,508        32,762        32,755
   Power, workload, typical      33.36 mW      33.51 mW      33.51 mW
   Static IR drop                0.077 %       0.072 %       0.072 %
   Clock skew, ``clk``           0.378 ns      0.534 ns      0.536 ns
   Mutants caught (all/control)  27/30, 19/20  28/30, 19/20  28/30, 19/20
   Largest frame-end latency     282 cycles    282 cycles    282 cycles
   ============================  ============  ============  ============

Against R14, revision A gained 0.11 ns and revision B 0.12 ns of setup
slack, mainly from the clock tree's shorter trunks (run record
r09_clock_tree.rst), and both lost some hold slack, which stays positive.
Revision B's synthesized cell count rose by 143 because its sector tests and
ID value now stand in modules of their own. The spare cells add 5,944 um2 to
each revision. runs/signoff.csv holds R17's figures for the three
configurations. The signoff command noted on every configuration that the
kit's extra DRC rules were not run on a release of over 10,000 cells.

Mutant survivors are judged unobservable by reasoning, as at release 1.0
(run record r03_mutants.rst). In revision A they are 1 (``base_load``), 27
(a prefix-adder carry) and 28 (``flatten1_sector``) of all mutants and 108
(an extra PARENT read in the row-end flatten) of the control set. In
revisions B and B1 they are 1 and 28 (the prefix-adder carry, numbered after
revision B's changes) and 108.

Release sign-off
================

The recorded figures were committed as 2b0bf25, which the clone then pulled,
and ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran on R17's layouts
(no stage was rerun) in 23 minutes.

.. code-block:: text

   SIGNOFF PASS sifaka_rpe: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS sifaka_rpe_b: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS sifaka_rpe_b1: 32 passed; not applicable: rebuilt, levels
   PASS  faults       5 of 5 items passed     (each configuration)
   PASS  record       17 of 17 items passed   (each configuration)

Every own script's fault entry, the timing models without their derate
included, made its script fail in each configuration, and the own scripts
passed again on all three revisions with the figures given above.
