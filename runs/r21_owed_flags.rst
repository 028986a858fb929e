======================================================================
R39 and R40: owed-count flags, the grade's attempts, a clean release
======================================================================

The mended RTL of R36 left the 160 MHz grade outside three of its own targets
(``clk`` spread 0.776 ns, mean insertion 2.081 ns, placed utilization
62.2 % in R37). R39 is the work on that: one RTL change to the ranker's list
stage, three attempts at the grade's layout, and unit-level trials on the
merger's sums. R40 is the layout of revisions A, B, B1 and the grade from a
clean checkout and the signoff command with the release bars on it.

RTL
===

The list stage decided SEND_WAIT and SEND_LOST from a compare of two 32-bit
frame counts (``next_lost + 1 == frame_count_next`` and its negation), and
the rank array's clear followed from it: the grade's path from
``frame_count`` to ``entry_valid`` had -0.12 ns in R36. The list stage now
keeps one 32-bit count of the lost markers owed, with registered flags for
zero, one and all ones (commit 21aa0d0). The count rises for each frame that
ends while a list is sent and falls for each lost marker taken, modulo 2^32,
as the difference of the two counts did, and the flags give the compare's
transitions exactly, the wrap at 2^32 included. The frame numbers keep only
their 16 bits, and the next lost marker's number is the frame count less the
owed count (commit 8caa080), so it needs no register.

Two forms were dropped on the way:

* The first form chose the next count as ``owed + 1`` or ``owed - 1`` by
  ``list_take``. Yosys shared one adder behind a select of its operand, and
  revision A's trial layout read -1.82 ns at global route from
  ``m_axis_cand_tready`` through the 32-bit carry chain to the flags (run
  stopped). The count plus and minus one now come from a module of their own
  (``rpe_ranker_step``), which Yosys maps on its own, and the flags are
  chosen from values of the registered count alone.
* With ``next_lost`` still a register, the synthesized cells grew by
  1,407 um^2, the floorplan moved to the next core step (2495.04 x
  623.70 um), and the signoff command's goals check failed revision A's trial
  layout on the die area (1.6258e6 against at most 1.6064e6 um^2). Without
  the register the floorplan's cells take 537,345 um^2 and the core is
  revision A's outline again.

Function: the locked bench passes 16 of 16 on A, B and LP (the run with
65,537 lost frames behind one list included), coverage passes, and mutants
catch 90 % / 95 % on A, 93.3 % / 95 % on B and 83.3 % / 95 % on LP (still
under its bar, pending). A differential simulation of the ranker of commit
28bd112 against the new one (Verilator, random inputs with long stalls, two
million cycles, 297,293 lost frames) gave no mismatch; with the LOST exit's
flag swapped for ``owed_two`` it gave mismatches from cycle 118. The
simulation was run in a scratch folder and is not part of the project's
tests.

The grade's attempts
====================

Each attempt was built at four threads in a working checkout from the
ranker of commit 21aa0d0, with revision A's trial floorplan (core 2495.04 x
623.70 um, one step larger than revision A's outline). The figures are the
flow's at the slow corner on its estimate (global route) or extraction
(later steps), and the own target and floorplan checks'.

Attempt 1: hold margin
----------------------

In R37 hold repair took 28,530 um^2. The grade repaired hold to 0.1 ns before
routing, as revision A does, and ended with +0.050 ns at the fast corner
after the finish stage's routed repair, which works on the extraction to
0.05 ns. The attempt repairs hold to 0.05 ns before routing
(``HOLD_MARGIN`` of the grade, commit cb37986).

.. code-block:: text

   grt          hold cells 16,683 um^2 in 1,022 (R37: 27,321 um^2 in 1,673); setup -1.003 ns, merged_sum[30]
   grade_route  Round 1: 4953 flops, clk late arrival 1.618 to 2.388 ns, spread 0.770 ns, mean 2.042 ns, setup WNS -0.362 ns
                  window 1.813 to 2.153 ns, 255 edits, 4 leaf nets left outside, predicted mean 2.004 ns
                Final: 4953 flops, clk late arrival 1.727 to 2.204 ns, spread 0.477 ns, mean 2.019 ns, setup WNS -0.390 ns
   grade_size   Skew: u_region_merge.u_merged_gate.u_cell gets clock_skew_0, its flops' setup slack -0.390 to -0.299 ns
                Skew: u_region_merge.u_merged_gate.u_cell gets clock_skew_1, its flops' setup slack -0.299 to -0.210 ns
                After the sizing, extracted again: setup WNS -0.161 ns
   finish       Setup WNS -0.245 ns (slow corner), hold WNS 0.050 ns (fast corner), 0.182 ns (slow corner)
   own checks   clock_spread 0.608 ns, clock_insertion 2.022 ns, utilization_placed 59.8 % (644,154 um^2)

The placed cells fit the bound with room (644,154 um^2 would be 60.84 % of
revision A's outline). The only failing paths are the merger's sums, from
the region table's read-capture flops (``region_word``, on the register
tree, which the tree builder puts behind four delay buffers) to the flops
behind the merger's gate (``u_merged_gate``, on the gated tree, captured
about 0.40 ns earlier at global route). The finish stage's repair again
expected more than the extraction gave (-0.161 to -0.245 ns).

Attempt 2: balance on the extraction only
-----------------------------------------

The tree step's leaf balance works on the placement estimate, which reads
the spread wider than the extraction does, and in attempt 1 the routed
balance took out 198 of its 260 buffers again. The attempt leaves the tree
step's balance out (``BALANCE_ROUNDS`` 0) and lets the routed balance give a
group one or two ``sg13g2_buf_2`` in series.

.. code-block:: text

   grt          hold cells 17,273 um^2 in 1,058; setup -0.987 ns, merged_sum[30]
   grade_route  Round 1: 4953 flops, clk late arrival 1.602 to 2.369 ns, spread 0.768 ns, mean 1.981 ns, setup WNS -0.428 ns
                  window 1.851 to 2.191 ns, 128 edits, 2 leaf nets left outside, predicted mean 2.035 ns
                Final: 4953 flops, clk late arrival 1.732 to 2.277 ns, spread 0.545 ns, mean 2.027 ns, setup WNS -0.442 ns

The routed tree came out with the same spread and a lower mean, but the
balance left a wider spread, a higher mean and a worse setup slack than
attempt 1's. The run was stopped before the sizing, and the change was not
kept.

Attempt 3: the merger's sums
----------------------------

The merger's sum ``merged_sum = base_sum + decode(score code)`` decodes a
16-bit code by a barrel shift of its 12-bit mantissa and adds it in a
parallel-prefix form written bit by bit. The mapped path is a shift and a
chain of about 35 NAND stages. Forms of it were synthesized on their own
(``make synth-unit UNIT=rpe_region_merge``) and timed without wires or
clock skew at the slow corner against 6.25 ns:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Form
     - ``merged_sum``
     - ``base_sum``
     - Area change
   * - As built
     - 4.70 ns
     - 4.48 ns
     - --
   * - Shift by the exponent in 33 bits, no decrement
     - 4.51 ns
     - 4.52 ns
     - +956 um^2
   * - Carry-select adder (two 16-bit halves) in a module
     - 5.02 ns
     - 3.03 ns
     - +3,547 um^2
   * - Prefix adder in a module, decode outside
     - 4.88 ns
     - 3.24 ns
     - +3,615 um^2
   * - Decode and prefix adder in one module
     - 4.41 ns
     - 2.42 ns
     - +2,295 um^2

None takes the merged sum much below 4.4 ns, since the decode's shift and a
32-bit add stand in series, so none was taken to a layout. A third skew
buffer at the merger's gate (``SKEW_STEPS`` 3 on attempt 1's balanced
database) was also tried: the step took two buffers as before, because the
gate's flops launch paths with no room for a third, and the run was stopped.

R40: clean checkout and release bars
====================================

The flow of attempt 1 (hold repaired to 0.05 ns before routing in the
grade) was laid out from a clean clone of commit 39c06fa with ``make layouts
THREADS=15``: revision A's grid, then A, B and the grade at five threads each,
then B1's metal-only change of B. Two things went wrong on the way and were
mended in the flow, each by a commit of its own:

* The first clean clone (commit cb37986) stopped in revision A's global route
  stage: the incremental pass after the repair stopped on congestion around
  the repair's cells (GRT-0116), although the full pass before it had left
  no overflow. The incremental pass now only warns, and the full pass after
  it decides (commit 0deb77f); on the same placement it left no overflow.
  The clone was made again at 39c06fa.
* Revision A's finish stage ended at -0.668 ns from -0.252 ns after routing.
  The routed repair predicted +0.084 ns, but its fanout repair had put an
  ``sg13g2_buf_1`` on eight loads of the rank array's insertion compare
  (0.138 pF, 0.871 ns of slew once extracted), since it estimates the nets
  that it changes without their wires. Revision A now repairs a second time
  on the first round's extraction, as revision B already did (commit
  0e74516). The clean checkout took that commit by ``git pull`` and redid
  A's two repair rounds and GDS from its routed database, whose stage key
  the commit leaves unchanged; the second round ended at +0.051 ns.

The signoff command then wrote each configuration's figures to
runs/signoff.csv (``--record`` with the checks that give them: bench, size,
placement, routing, power, slack, constrained, exceptions), and that file and
the grade's pending rows were committed (aae2bbd) and pulled into the clean
checkout. ``make signoff SIGNOFF_FLAGS=--release THREADS=15`` then found every
layout's stage keys unchanged, built nothing, and ran the signoff command on
each configuration at three threads with the own scripts.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Figure
     - A
     - B
     - B1
     - A160
   * - Synthesized cells
     - 31,545
     - 32,773
     - 32,767
     - 31,545
   * - Setup slack, slow (signoff)
     - +0.051 ns
     - +0.067 ns
     - +0.058 ns
     - -0.169 ns
   * - Hold slack (signoff)
     - +0.054 ns
     - +0.053 ns
     - +0.053 ns
     - +0.050 ns
   * - Placed cells (signoff)
     - 636,590 um^2
     - 647,230 um^2
     - 647,230 um^2
     - 642,650 um^2
   * - Placed utilization (own check)
     - 60.1 %
     - 61.1 %
     - 61.1 %
     - 60.7 %
   * - ``clk`` mean insertion / spread, slow (own check)
     - 2.073 / 0.643 ns
     - 2.108 / 0.682 ns
     - 2.107 / 0.681 ns
     - 2.035 / 0.530 ns
   * - Workload power, typical (signoff)
     - 33.485 mW
     - 33.189 mW
     - 33.189 mW
     - 39.013 mW

Revision B1 is B's final database with 14 spare cells rewired, as before.
Revision B's trial layout of R39 (three threads, the larger floorplan) had
ended at +0.071 ns of setup and +0.051 ns of hold in the flow's figures.
The grade's steps gave:

.. code-block:: text

   grade_route  Round 1: 4933 flops, clk late arrival 1.757 to 2.366 ns, spread 0.609 ns, mean 2.058 ns, setup WNS -0.356 ns
                  window 1.852 to 2.192 ns, 250 edits, 0 leaf nets left outside, predicted mean 2.026 ns
                Final: 4933 flops, clk late arrival 1.779 to 2.309 ns, spread 0.530 ns, mean 2.032 ns, setup WNS -0.402 ns
   grade_size   Skew: u_region_merge.u_merged_gate.u_cell gets clock_skew_0, its flops' setup slack -0.402 to -0.311 ns
                Skew: u_region_merge.u_merged_gate.u_cell gets clock_skew_1, its flops' setup slack -0.311 to -0.222 ns
                After the sizing, extracted again: setup WNS -0.174 ns
   finish       Setup WNS -0.169 ns (slow corner), hold WNS 0.050 ns (fast corner), 0.137 ns (slow corner)
   own checks   clock_spread 0.530 ns, clock_insertion 2.035 ns, sram_offset_slow 0.449 to 0.574 ns (region_ram outside),
                sram_offset_fast 0.165 to 0.207 ns, utilization_placed 60.7 %

The grade's hold cells take 15,154 um^2 (R37: 28,530 um^2), and its placed
cells fit the 61.5 % bound. Its setup misses on the merger's sums alone (4
endpoints), the signoff command's electrical check finds one pin over its
slew limit (the region table's ``A_ADDR[3]``, 0.866 ns against 0.595 ns at
the slow corner, driven by a ``sg13g2_buf_2`` of the fanout repair over about
330 um), and its clock spread, mean insertion and the region table's slow
SRAM offset miss the own targets. These stand in signoff/pending with
their figures and causes, and the grade is not signed off.

The release run gave:

.. code-block:: text

   SIGNOFF PASS sifaka_rpe: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS sifaka_rpe_b: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS sifaka_rpe_b1: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF ERROR: signoff/pending: sifaka_rpe_a160:targets:clock_spread must name one check of this configuration (...)

Revisions A, B and B1 pass the release bars, each with its five planted
faults caught and its figures equal to runs/signoff.csv, and the own scripts
pass on each: scan shift 9 of 9, four-state reset run 4 of 4, target check 2
of 2, floorplan and scan check 35 of 35, timing models within 1.5, 1.0 and
1.1 ps, and the SRAM path list (worst read +1.016, +1.008 and +1.008 ns).
The lock check is not applicable in the clone, which has no lock folder
beside it; in the working checkout it passes. The grade's sign-off stopped
on its own-target pending rows, whose keys named no check of the
configuration; commit 440736a moved them under keys of the project's own,
and the grade's release run was made again from the same clone
(``make REVISION=a160 SIGNOFF_FLAGS=--release signoff-revision``):

.. code-block:: text

   FAIL  electrical   15 of 19 items passed
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_region_merge.u_region_ram.u_macro/A_ADDR[3] 0.8663 ns (at most 0.5952)
   FAIL  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.1692 ns (at least 0), u_region_merge.region_word[57]$_DFF_PN0_/Q to u_region_merge.merged_sum[30]$_DFF_PN0_/D; 4 of 10735 endpoints miss
   ERROR faults       4 of 7 items passed
           error freeze_outline_from_the_layout: the command fails without the fault: ... check-targets] Error 1
           error sram_offset_window_missed: the command fails without the fault: ... check-targets] Error 1
           error scan_enable_tree_missing: the command fails without the fault: ... check-targets] Error 1
   SIGNOFF FAIL sifaka_rpe_a160 (not signed off): 28 passed; failed: slack, electrical, faults; not applicable: lock, rebuilt, levels

Its own scripts pass except the target check (scan shift 9 of 9, four-state
4 of 4, floorplan and scan check 35 of 35, timing models within 1.4 ps, SRAM
path list with the worst read at +0.554 ns).

.. image:: r21_final_a160.png
   :width: 100 %

The picture shows the grade's routed layout of R40.

Not run
=======

The grade's attempt 2 was stopped before its sizing and attempt 3 before
its finish stage, so they have no final figures. No full signoff run was
made on the attempts' layouts; revision A's trial layout of commit 21aa0d0
was signed off with the own scripts (SIGNOFF FAIL on goals and record, as
above) and then replaced. Revision LP was not laid out on the present RTL;
its bench, coverage and mutants ran (mutants 83.3 %, pending).
