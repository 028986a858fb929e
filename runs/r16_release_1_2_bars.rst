==============================================
R28 and R29: release 1.2 with the release bars
==============================================

Release 1.2's sign-off in R27 wrote the four configurations' figures to
runs/signoff.csv with ``--record`` and did not apply the release bars, so the
faults of the four configurations were not planted. R28 and R29 ran ``make
signoff THREADS=5 SIGNOFF_FLAGS=--release``, each from a fresh clone next to
the locked limits with an empty build folder and an empty home folder.

R28: the grade's offset fault refused
=====================================

R28 ran from a fresh clone of commit 86e626a, which differs from R27's commit
1fbc5bb only in the route step's report text (the taken-out chain buffers are
counted apart from the balance buffers) and in the README. Revision A's grid
and the four layouts were built in 68 minutes, the signoff command and the
own scripts ran on the four configurations side by side at three threads
each, and the whole run took 100 minutes.

.. code-block:: text

   SIGNOFF PASS sifaka_rpe: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS sifaka_rpe_b: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS sifaka_rpe_b1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF FAIL sifaka_rpe_a160 (not signed off): 31 passed; failed: faults; not applicable: rebuilt, levels

The record check passed on all four (17 of 17 figures within the bound of
runs/signoff.csv), so the four layouts rebuilt with R27's figures. Five of
the grade's six faults were caught. The sixth was refused before it was
planted:

.. code-block:: text

   ERROR faults       5 of 6 items passed, 500 s
           error sram_offset_window_missed: a fault needs a patch or a build (or both), and one of fails and command

The fault ``sram_offset_window_missed`` ran the own target check with an
offset window of 5 to 6 ns in the environment, a changed target rather than
a bad input, and had no patch or build. It now plants revision A's final
database, whose SRAMs are clocked with their flops, in place of the grade's,
and the check must then report ``FAIL   sram_offset_slow``. By hand on R28's
build, the own target check on revision A's final database with the grade's
constraints and windows read:

.. code-block:: text

   FAIL   sram_offset_slow   7 SRAMs, own offset -0.013 ns (tensor) to 0.276 ns (lb1), target 0.250 to 0.550 ns, outside: tensor -0.013, region_ram 0.018, lb0 0.019, label_ram 0.020, parent_ram 0.022, hist 0.050
   FAIL   sram_offset_fast   7 SRAMs, own offset -0.013 ns (tensor) to 0.099 ns (lb1), target 0.080 to 0.250 ns, outside: tensor -0.013, parent_ram 0.006, label_ram 0.007, lb0 0.010, region_ram 0.010, hist 0.013
   FAIL   clock_spread       clk 0.397 ns max - min over 4914 flops, late at the slow corner, target at most 0.390 ns
   FAIL   clock_insertion    clk mean 2.070 ns over 4914 flops, late at the slow corner, target at most 2.000 ns

A trial of the faults check alone (``signoff run ... --only faults``, since
the signoff command runs no release with ``--only``, with this one fault's
``release`` flag set to false in the trial's checkout only) planted the new
fault and caught it:

.. code-block:: text

   PASS  faults       1 of 1 items passed, 68 s

R29: release 1.2 with the release bars
======================================

R29 ran from a fresh clone of commit 3e579bc, which differs from R28's
commit only in the grade's fault ``sram_offset_window_missed`` above. Revision
A's grid and the four layouts were built in 64 minutes, and the signoff
command with the release bars and the own scripts on the four configurations
took 27 minutes more: 91 minutes in all.

.. code-block:: text

   SIGNOFF PASS sifaka_rpe: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS sifaka_rpe_b: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS sifaka_rpe_b1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS sifaka_rpe_a160: 32 passed; not applicable: rebuilt, levels

.. list-table:: Faults, frozen and record checks in R29
   :header-rows: 1
   :widths: 22 26 26 26

   * - Configuration
     - faults
     - frozen
     - record
   * - ``sifaka_rpe``
     - 5 of 5
     - N/A (freezes nothing)
     - 17 of 17
   * - ``sifaka_rpe_b``
     - 5 of 5
     - 4 of 4
     - 17 of 17
   * - ``sifaka_rpe_b1``
     - 5 of 5
     - 5 of 5
     - 17 of 17
   * - ``sifaka_rpe_a160``
     - 6 of 6
     - 5 of 5, TopMetal1 included
     - 17 of 17

The figures of revisions B and B1 and of the grade equal R27's and R28's:
revisions B and B1 at setup +0.176 and +0.170 ns and hold +0.054 and
+0.051 ns; the grade at setup +0.024 ns, hold +0.088 ns, 648,913 um2 of cells
and 38.88 mW. The grade's final database is byte for byte R28's, and its
route step made R26's 17 edits (two new ``sg13g2_buf_2``, two chain buffers
taken out, no balance buffer taken out).

Revision A repeated R28 up to the placed and scan-stitched database, whose
stage key and content were R28's; its tree stage, with the same key, wrote a
different database. The tree stage's logs differ in one line, the result of
the placer's mirroring step (``optimize_mirroring``) after hold repair:

.. code-block:: text

   R28  [INFO DPL-0022] HPWL after           1525097.7 u
   R29  [INFO DPL-0022] HPWL after           1525098.5 u

The installed OpenROAD sorts the nets for mirroring by their bounding-box
wire length alone, starting from a map keyed by memory address, so nets of
equal length are taken in an order that can change from run to run; OpenROAD
made the step deterministic in a later version ("dpl: make
optimize_mirroring deterministic", The-OpenROAD-Project/OpenROAD pull
request 10573). Every later stage of revision A then differed a little:

.. list-table:: Revision A in R28 and R29, signoff command
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R28 (equal to R27)
     - R29
   * - Setup slack, slow corner
     - +0.187 ns
     - +0.182 ns
   * - Hold slack, fast corner
     - +0.035 ns
     - +0.036 ns
   * - Cell area
     - 634,566 um2
     - 634,476 um2
   * - Wire length
     - 1,734,285 um
     - 1,734,002 um
   * - Power, workload, typical
     - 33.36 mW
     - 33.37 mW
   * - IR drop
     - 0.077 %
     - 0.076 %
   * - Clock insertion / spread, ``clk``, own target check
     - 2.070 / 0.397 ns
     - 2.085 / 0.398 ns

Each lies inside the bounds of the record check, which passed 17 of 17. The
step is in the shared placement and tree stages of every revision and of the
grade, whose keys release 1.2 keeps as release 1.1's, so the flow still runs
it; revisions B and B1 and the grade came out unchanged in R29. After R29,
``signoff run signoff/sifaka_rpe.toml -j 15 --record`` on R29's build
(``SIGNOFF PASS sifaka_rpe: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``) wrote R29's figures of revision A to
runs/signoff.csv, so that the record holds the release run's figures for all
four configurations.

The own scripts passed on all four: scan shift 9 of 9, four-state reset run
4 of 4, floorplan and scan check 35 of 35 (the grade at 61.3 % placed
utilization, bound 61.5 %), the target check (2 of 2 on revisions A, B and
B1, 6 of 6 on the grade), and the timing models within 1.5 ps (A), 1.7 ps
(B), 1.8 ps (B1) and 1.3 ps (grade) of the block at every corner, bound
10 ps. The grade's own target check:

.. code-block:: text

   PASS   utilization_freeze   50.6 % for the scan-inserted netlist of the floorplan, target 51 +/- 1 %
   PASS   outline_aspect       core 2479.68 x 619.92 um, 4.000:1 east-west, target 4:1 within 1 %
   PASS   sram_offset_slow     7 SRAMs, own offset 0.277 ns (lb0) to 0.489 ns (lb1), target 0.250 to 0.550 ns
   PASS   sram_offset_fast     7 SRAMs, own offset 0.116 ns (lb0) to 0.178 ns (lb1), target 0.080 to 0.250 ns
   PASS   clock_spread         clk 0.348 ns max - min over 4914 flops, late at the slow corner, target at most 0.390 ns
   PASS   clock_insertion      clk mean 1.948 ns over 4914 flops, late at the slow corner, target at most 2.000 ns
   6 passed, 0 failed

.. image:: r16_final_a160.png
   :width: 100 %

The picture is the grade's routed layout in R29.
