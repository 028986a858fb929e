=====================================================
R27: release 1.2, the speed grade with its clock tree
=====================================================

R27 ran from a fresh clone of commit 1fbc5bb next to the locked limits, with
an empty build folder and an empty home folder, in two invocations of ``make
signoff`` in the same checkout:

1. ``make signoff THREADS=5 SIGNOFF_FLAGS="--release --record"`` built revision
   A's grid, the layouts of revisions A and B and of the speed grade side by
   side at five threads each, then revision B1's metal-only change, in 85
   minutes. The signoff command refused the pair of flags for each of the four
   configurations without running a check:

   .. code-block:: text

      SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

   The project's own scripts ran after it on all four layouts and passed
   (below).
2. ``make signoff THREADS=5 SIGNOFF_FLAGS=--record`` found every stage key
   unchanged, so no layout stage ran again, and ran the signoff command and
   the own scripts on the four configurations side by side at three threads
   each, in 39 minutes.

.. code-block:: text

   SIGNOFF PASS sifaka_rpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sifaka_rpe_b: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS sifaka_rpe_b1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS sifaka_rpe_a160: 30 passed; not applicable: rebuilt, levels, faults, record

Revisions A, B and B1
=====================

The rows of revisions A, B and B1 in runs/signoff.csv did not change, so their
layouts rebuilt with release 1.1's figures (setup +0.187, +0.176 and +0.170 ns;
hold +0.035, +0.054 and +0.051 ns). Their own scripts passed as in R21: scan
shift 9 of 9, four-state reset run 4 of 4, target check, floorplan and scan
check 35 of 35, and the timing models within 1.6 ps of the block.

The speed grade
===============

The grade's route step made R26's edits to the same figures, and its finish
stage ended at setup +0.024 ns and hold +0.088 ns on the flow's extraction,
as in R26. The signoff command read setup +0.024 ns and
hold +0.088 ns, 648,913 um2 of cells, 38.88 mW and an IR drop of 0.088 %, and
its frozen check passed 5 of 5 against revision A's final database with
TopMetal1.

The own target check on the grade:

.. code-block:: text

   PASS   utilization_freeze   50.6 % for the scan-inserted netlist of the floorplan, target 51 +/- 1 %
   PASS   outline_aspect       core 2479.68 x 619.92 um, 4.000:1 east-west, target 4:1 within 1 %
   PASS   sram_offset_slow     7 SRAMs, own offset 0.277 ns (lb0) to 0.489 ns (lb1), target 0.250 to 0.550 ns
   PASS   sram_offset_fast     7 SRAMs, own offset 0.116 ns (lb0) to 0.178 ns (lb1), target 0.080 to 0.250 ns
   PASS   clock_spread         clk 0.348 ns max - min over 4914 flops, late at the slow corner, target at most 0.390 ns
   PASS   clock_insertion      clk mean 1.948 ns over 4914 flops, late at the slow corner, target at most 2.000 ns
   6 passed, 0 failed

Its scan shift passed 9 of 9 (eight chains, 5,127 flops), the four-state reset
run 4 of 4 (ID 0x5250_4541, revision A's), and the floorplan and scan check
35 of 35 at 61.3 % placed utilization. The grade's timing models agreed with the block within 1.3 ps
(``m_axis_cand_tdata[41]``), with the reset and scan ports compared.

Release bars
============

Neither invocation applied the release bars, so the faults of the four
configurations were not planted in R27. The figures that a run with
``--release`` compares are those that the second invocation wrote to
runs/signoff.csv.

.. image:: r15_final_a160.png
   :width: 100 %

The picture is the grade's routed layout in R27.
