===============================================================
R34 and R35: the low-power revision LP, first layouts and power
===============================================================

Revision LP is revision A with the region merger's label maps and free-label
search behind clock gates of their own (``eco/sifaka_rpe_lp_rtl.patch``) and a
clock tree built for power (``flow/lp_tree.tcl``, ``flow/settings_lp.mk``).
Its target is a workload power of at most 25.0 mW at the typical corner
(specification, section 14). This record holds the power report that calls
for the RTL change, the function runs on LP's RTL, the tree trials at the
tree stage, and the first two layouts. Revision LP is not signed off: no
full ``make signoff`` has run on it.

The power report that calls for the RTL change
==============================================

The signoff command's power check of revision A (run R33, commit 198b2d2,
per-instance table ``power/instances.tsv``, workload at the typical corner)
gives 33.37 mW. By class, with the clock buffers taken as the instances of
the tree builder and the stage (``clkbuf*``, ``delaybuf*``, ``clkload*``,
``sram_clock_buffer*``):

.. table:: Power by class, revision A (R33) and revision LP (R34)

   ======================  ============  ==========  ============  ==========
   Class                   A cells       A (mW)      LP cells      LP (mW)
   ======================  ============  ==========  ============  ==========
   Flops                   5,127         14.974      5,128         9.844
   Clock buffers           1,786         10.966      1,994         8.125
   SRAMs                   7             4.915       7             4.915
   Logic and data buffers  72,564        2.236       72,551        2.218
   Clock gates             84            0.276       133           0.386
   Total                                 33.367                    25.488
   ======================  ============  ==========  ============  ==========

The logic count includes fill and tap cells. In revision A, 848 of the
merger's flops (``in_use``, ``extended``, ``is_child``, ``group_zero``,
``group_full``) are clocked every cycle although a bit changes only on a
decision's write, a row-end commit or a clear; this is the cause that the
RTL change removes. In R34 the flops take 5.13 mW less.

Function on LP's RTL
====================

* ``signoff run signoff/sifaka_rpe_lp.toml --only bench``: 16 of 16 items,
  ``bench_pixels_per_kcycle`` 2000 and ``bench_list_latency_cycles`` 45, as
  revision A's.
* ``--only lock,design,bench,coverage,mutants``: lock, design, bench and
  coverage pass; mutants fail, 80 % (24 of 30 caught, at least 85 %). The
  survivors are listed in ``signoff/pending``; three (18, 19, 32) lie in the
  label maps' next-value logic, which the locked bench does not observe
  within the decided bank. The bench is locked for this release and is not
  mended.
* ``make REVISION=lp gate-check`` (the RTL's exactness assertions on the
  locked bench under ``tests/cases/checks/lp_gate_monitor.sv``): 5 of 5
  cases pass. Counts over labels, worstcase, random, ranker and workload:
  2,781 new-label decisions, 4,817 extends, 94 unions of which 17 join a
  child in another bank than its root, 171 row-end commits and 31 clears,
  and no decision in the cycle of a row-end commit or a clear. That last
  case is therefore not exercised by the bench; in such a cycle every gate's
  enable is forced open by ``row_end_commit`` or ``map_clear``.
* ``make REVISION=lp four-state`` (Icarus, four-state reset run): 4 passed,
  0 failed; 540 assertion messages before the checks start are not counted
  (revision A: 99).
* The same gate check on LP's RTL with the ``in_use`` gates opened on
  ``stage_valid[3]`` (``tests/cases/checks/lp_gate_early.patch``) fails:
  ``in_use bank 0 changes behind its shut gate`` in every case.

Tree trials at the tree stage
=============================

Each trial ran ``flow/lp_tree.tcl`` on LP's scan database (commit 41e377b)
with three or four threads. Arrivals are the stage report's, late at the
slow corner over the 4,915 ``clk`` flops, with placement parasitics. The
power column is an **estimate**: OpenSTA's power of each clock buffer and
gate at the typical corner at the full clock rate, scaled by the rate of the
gate above it from revision A's sign-off activity (new gates at 0.5 %). The
same estimate gave revision A's tree-stage database 10.60 mW against the
11.24 mW measured on its layout, but gave trial e3 5.94 mW against the
8.51 mW that R34 measured with e3's settings, so it ranks trials and does
not predict the sign-off's figure; the cause of the gap is not traced.

.. table:: Tree trials (tree stage, placement parasitics)

   =====  ==============================================  =====  =====  =====  ======  =======
   Trial  Tree settings                                   Min    Mean   Max    WNS ns  Est. mW
   =====  ==============================================  =====  =====  =====  ======  =======
   A      revision A's database (R33's tree stage)        2.045  2.326  2.577  --      10.60
   e1     buffers buf_2, buf_4, root buf_8                2.474  2.842  3.130  +0.117  5.58
   e2     levels buf_4, leaves buf_2                      2.557  2.927  3.271  +0.029  5.32
   e3     levels buf_8, leaves buf_2                      2.264  2.629  2.918  +0.026  5.94
   e4     levels buf_8, leaves buf_4                      2.180  2.548  2.812  +0.117  6.18
   e5     e3 with root buf_16 and 150 um between buffers  2.828  3.206  3.400  +0.011  10.28
   e6     e3 without the builder's insertion delay        1.559  2.491  3.044  +0.025  4.72
   e7     e3, sized down to buf_2/4/8 at 0.24 ns slew     2.975  3.504  3.962  -0.202  3.03
   e8     e4, sized down to buf_2/4/8 at 0.30 ns slew     2.909  3.466  4.257  -0.270  2.92
   e9     e3, sized down to buf_2/4/8 at 0.15 ns slew     2.975  3.486  3.933  -0.168  3.17
   e10    e3, sized to buf_4/8 at 0.20 ns slew            2.764  3.225  3.667  +0.010  4.13
   e11    buffers buf_2, buf_4, root buf_4, 150 um        3.199  3.495  3.871  +0.019  4.24
   =====  ==============================================  =====  =====  =====  ======  =======

No trial reaches revision A's insertion. Sizing the builder's ``buf_8`` down
after the tree is built (e7 to e10) lowers the power but lengthens the tree
by 0.6 to 0.9 ns and widens the spread, since the builder balanced the
branches for the cells it placed; the balance would have to be redone after
sizing, which no trial did.

R34: layout with trial e3's tree
================================

``make REVISION=lp THREADS=5 gds`` at commit 41e377b (tree levels
``sg13g2_buf_8``, leaves ``sg13g2_buf_2``, no sizing), then the signoff
command's power check alone (``--only power``).

* Power: **25.488 mW**, 0.49 mW over the 25.0 mW goal (table above).
* Flow's final timing (``reports/finish.txt``): setup +0.093 ns at the slow
  corner, hold +0.051 ns at the fast corner. The signoff command's timing
  was not run on R34.
* Own target check on R34's final database with R34's activity: clk spread
  0.542 ns (target 0.40) and mean insertion 2.390 ns (target 2.00) late at
  the slow corner; 0.206 and 0.875 ns early at the fast corner. Full-rate
  clk buffers 467 (349 ``sg13g2_buf_8``, 118 ``sg13g2_buf_2``), switching
  19.14 pF with the clock net (slow corner, wire x1.12). Clock gate output
  slew at the slow corner up to 0.496 ns (``u_tile_accum.u_term_gate``),
  median 0.081 ns, 5 of 133 gates over 0.30 ns.
* For comparison, the same check on revision A's R33 database: spread
  0.398 ns, mean insertion 2.085 ns, fast corner 0.189 and 0.765 ns; 556
  full-rate buffers (all ``sg13g2_buf_8``), 24.49 pF; gate output slew up
  to 0.475 ns, 3 of 84 gates over 0.30 ns.
* Floorplan and scan check on LP's scan database (the same for R34 and
  R35): 35 of 35.

.. image:: r18_final_lp.png
   :width: 100%

R35: layout with trial e10's sizing
===================================

``make REVISION=lp THREADS=10 gds`` at commit 93bb19d (e3's tree, then
every clock buffer sized to ``sg13g2_buf_4`` or ``sg13g2_buf_8`` at a
0.20 ns slew limit at the slow corner).

The sizing pass turned 1,458 ``sg13g2_buf_8`` and 111 ``sg13g2_buf_2`` into
``sg13g2_buf_4``. At the tree stage the ``clk`` flops' arrivals were 2.764 /
3.225 / 3.667 ns (min / mean / max, late, slow corner, placement parasitics),
and the stage's repair ended at +0.010 ns of setup and +0.088 ns of hold at the
fast corner. At global routing, after antenna repair, setup was -0.334 ns
(TNS -3.747 ns) and hold at the slow corner -0.238 ns, against R34's -0.147 ns
and +0.088 ns there: the longer, wider tree costs both. The run had been started
as one ``make gds`` and went on into detailed routing.

After the finish stage, the flow's final timing was +0.055 ns of setup at the
slow corner and +0.018 ns of hold at the fast corner, with no router DRC. The
signoff command's power check alone (``--only power``) then gave:

* Power: **23.635 mW**, 1.37 mW under the 25.0 mW goal: flops 9.853 mW,
  clock buffers 6.220 mW (1,994), SRAMs 4.915 mW, logic and data buffers
  2.287 mW, clock gates 0.359 mW (133). Against R34 the clock buffers take
  1.905 mW less.
* Own target check on R35's final database with R35's activity: 467
  full-rate ``clk`` buffers, all ``sg13g2_buf_4``, switching 18.01 pF; clk
  spread 0.990 ns and mean insertion 3.048 ns late at the slow corner
  (targets 0.40 and 2.00 ns), 0.322 and 1.075 ns early at the fast corner;
  clock gate output slew up to 0.382 ns (``u_gradient.u_hold_gate``),
  median 0.053 ns, 3 of 133 gates over 0.30 ns.
* Placed standard-cell area 632,327 um2.

R35 meets the power goal with the tree's balance lost: the sizing pass made
every full-rate buffer ``sg13g2_buf_4`` after the tree builder had balanced
the branches for ``sg13g2_buf_8``, and nothing balanced them again. Its
signoff timing, clock and electrical checks have not run; a spread of
0.99 ns is likely to fail the sign-off's port-register bound (300 ps of the
mean, 500 ps with macros), which was not checked. The next step is a balance
after sizing, with delay in single-fanout chains at the roots of the early
branches as the plan of section 14.4 asks, judged at the tree stage and at
global routing before detailed routing.
