===========================================
R21: release 1.2, four configurations built
===========================================

R21 ran from a fresh clone of commit 00ffe6f next to the locked limits, with an
empty build folder and an empty home folder: ``make signoff THREADS=5
SIGNOFF_FLAGS=--record``, 96 minutes. Revision A's grid came first, then the
layouts of revisions A and B and of the speed grade side by side at five threads
each, then revision B1's metal-only change, then the four sign-offs side by side
at three threads each.

.. code-block:: text

   SIGNOFF PASS sifaka_rpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sifaka_rpe_b: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS sifaka_rpe_b1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF ERROR: signoff/pending: sifaka_rpe_a160:targets:clock_spread must name one check of this configuration

The rows of revisions A, B and B1 in runs/signoff.csv did not change, so their
layouts rebuilt with release 1.1's figures. The grade's pending row was then
keyed as the project's own (commit 3c637fe, which changes no layout input), and
the signoff command ran again on the same grade layout:

.. code-block:: text

   SIGNOFF PASS sifaka_rpe_a160: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: setup_slack_ns=0.024433 hold_slack_ns=0.070945 power_mw=38.876 cell_area_um2=648936

The grade's layout is R20's to the last figure (setup +0.024 ns, hold
+0.071 ns, 61.3 % placed). The own scripts passed on every configuration
(scan shift 9 of 9, four-state 4 of 4, floorplan and scan check 35 of 35,
timing models within 1.6 ps), except the grade's target check (5 passed,
1 failed):

.. code-block:: text

   FAIL   clock_spread   clk 0.531 ns max - min over 4914 flops, late at the slow corner, target at most 0.390 ns

The grade's clock insertion was 1.983 ns and its SRAM offsets 0.28 to 0.49 ns
(slow) and 0.12 to 0.18 ns (fast), inside their windows. Faults are planted only
at a release, and no release-bar run was made.

.. image:: r13_final_a160.png
   :width: 100 %

The picture is the grade's routed layout.
