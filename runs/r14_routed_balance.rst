=============================================
R22 to R26: clock balance on the routed wires
=============================================

Release 1.2's run R21 left the speed grade's ``clk`` spread at 0.531 ns against
the specification's 0.39 ns (section 13.7), because the tree step's leaf
balance works on the placement estimate. R22 to R26 try a balance on the
routed database's extraction, as a step of the grade's own after the shared
route stage (``flow/grade_route.tcl``, settings ``ROUTE_BALANCE_*`` and
``ROUTE_TRUNK_*`` in ``flow/settings_a160.mk``). Each trial started from R21's
routed database (``route.odb`` of the grade, commit 00ffe6f, stage keys equal
to those of the working tree) in a separate work folder, ran the new step and
then the shared finish stage, at eight threads (R22) or four (R23 to R26), on
the working tree between commits b97d29b and 58b54dd and after it. The clock
figures are the step's own (flow) on its extraction of the routed database,
and the own target check's on the final database where a trial got that far.

Where the late arrivals lay
===========================

On R21's final database the 4,914 ``clk`` flops (SRAMs and clock gates left
out) arrive at the slow corner between 1.780 and 2.311 ns. The flops behind
each clock gate arrive within 0.02 to 0.16 ns of each other, so a gate is a
group that one edit at its ``CLK`` pin moves as a whole. The early end is the
sixteen ranker entries' gates (1.78 to 1.90 ns) and a few others; the late end
is five gates of the tile classifier and the region merger (2.24 to 2.31 ns)
and the register tree's free flops. Those 1,383 flops hang below one root,
``clkbuf_0_clk_regs``, which the tree builder put behind a chain of four delay
buffers (``delaybuf_52_clk`` to ``delaybuf_55_clk``, 0.13 to 0.14 ns each); they
arrive between 1.91 and 2.27 ns with a mean of 2.13 ns, against 2.02 ns for
all flops.

R22: groups moved into a window
===============================

The step measures each flop's late arrival, chooses the window of 0.34 ns that
the fewest groups fall outside, and moves each group outside it by one edit:
the gate's or leaf buffer's input pin one or two buffer levels up the tree, or
a ``sg13g2_buf_2`` of its own ahead of the pin (+0.14 ns). New buffers are
legalized around locked cells, the changed nets are routed again by the
incremental global router and the detailed router, and the database is
extracted again, in two rounds.

.. code-block:: text

   Round 1: 4914 flops, clk late arrival 1.813 to 2.339 ns, spread 0.527 ns
     window 1.912 to 2.252 ns, 39 groups outside, 39 edits
   Round 2: 4914 flops, clk late arrival 1.915 to 2.292 ns, spread 0.377 ns
     window 1.915 to 2.255 ns, 1 groups outside, 1 edits
   Final: 4914 flops, clk late arrival 1.915 to 2.248 ns, spread 0.333 ns

Thirty-one gates got a buffer and eight moved up. The finish stage then ended
at setup +0.062 ns and hold +0.070 ns. The own target check passed the spread
and failed the insertion:

.. code-block:: text

   PASS   sram_offset_slow    7 SRAMs, own offset 0.277 ns (lb0) to 0.489 ns (lb1), target 0.250 to 0.550 ns
   PASS   sram_offset_fast    7 SRAMs, own offset 0.116 ns (lb0) to 0.178 ns (lb1), target 0.080 to 0.250 ns
   PASS   clock_spread        clk 0.353 ns max - min over 4914 flops, late at the slow corner, target at most 0.390 ns
   FAIL   clock_insertion     clk mean 2.025 ns over 4914 flops, late at the slow corner, target at most 2.000 ns

Delaying 1,500 early flops by 0.14 ns raised the mean by 0.04 ns.

R23: a window held to the mean, leaf buffers moved up
=====================================================

R23 chose, of the windows whose edits keep the predicted mean within a goal,
the one with the fewest edits, and let every leaf buffer move up. The window
fell to 1.812 to 2.152 ns with 79 edits, but 40 of them could not be made,
since many leaf buffers chose the same net above, which then had 8 loads. The
round's other moves hung leaf buffers on the trunk nets of the register tree,
which slowed their other loads: the second round measured 1.811 to 2.337 ns
and a mean of 2.008 ns, no better than before. The run was stopped. The step
now plans the loads that it adds to each net, and moves only clock gates and
the tree step's balance buffers up.

R24: a stronger trunk
=====================

R24 first made the ``sg13g2_buf_8`` of the tree's top four levels (17 buffers)
``sg13g2_buf_16``. The timer, on the old wires with the new cells, read the mean
1.925 ns before any balance edit. Once the resized cells were legalized and
their nets routed and extracted again, the second round measured 1.879 to
2.330 ns with a mean of 2.029 ns, against a predicted 1.978 ns. The run was
stopped, and the trunk is left as the tree stage builds it
(``ROUTE_TRUNK_DEPTH = -1``).

R25: balance buffers taken out
==============================

R25 let the step take out the tree step's balance buffers (``sg13g2_buf_2``,
0.19 to 0.24 ns each) where a leaf net's flops are late, and take out more of
them, latest first, while the predicted mean is over its goal and their flops
stay inside the window. The first round made 47 edits (22 buffers, 18 balance
buffers out, 7 moves up), and its prediction held:

.. code-block:: text

   Round 1: 4914 flops, clk late arrival 1.813 to 2.339 ns, spread 0.527 ns, mean 2.007 ns
     window 1.892 to 2.232 ns, 47 edits, 0 leaf nets left outside, predicted mean 2.039 ns
   Round 2: 4914 flops, clk late arrival 1.896 to 2.238 ns, spread 0.343 ns, mean 2.036 ns

The mean stayed 0.03 ns above R22's own-check figure on the step's scale, so
the run was stopped in its second round.

R26: the register tree's delay chain
====================================

R26 tries each window on the tree as it is and on the tree with one chain
buffer taken out: a buffer alone on its input net, with 100 flops or more
below it. Taking out ``delaybuf_53_clk`` moves the register tree's 1,383 flops
0.13 ns earlier, and the window then needs no delaying buffers.

.. code-block:: text

   Round 1: 4914 flops, clk late arrival 1.813 to 2.339 ns, spread 0.527 ns, mean 2.007 ns
     window 1.790 to 2.130 ns, 14 edits, 0 leaf nets left outside, predicted mean 1.956 ns
     delaybuf_53_clk          removed, loads to delaynet_52_clk    -0.134 ns, 1383 flops

The first round's prediction held within 0.02 ns on the mean. In the second
round the step took out a second chain buffer (``delaybuf_32_clk``, 105 flops
of the tile classifier's gates) and gave two ranker gates a buffer each:

.. code-block:: text

   Round 2: 4914 flops, clk late arrival 1.811 to 2.212 ns, spread 0.401 ns, mean 1.972 ns
     window 1.826 to 2.166 ns, 3 edits, 0 leaf nets left outside, predicted mean 1.973 ns
   Final: 4914 flops, clk late arrival 1.829 to 2.162 ns, spread 0.333 ns, mean 1.974 ns

In all, 13 pins moved up (12 clock gates and one balance buffer), two chain
buffers were taken out and two buffers were added. The step's report counts
the two chain buffers under "balance buffers removed", a wrong label; no
balance buffer was taken out in R26. The finish stage changed 5 cells and
ended at setup +0.024 ns and hold +0.088 ns (fast corner). The own target
check passed all six items:

.. code-block:: text

   PASS   sram_offset_slow    7 SRAMs, own offset 0.277 ns (lb0) to 0.489 ns (lb1), target 0.250 to 0.550 ns
   PASS   sram_offset_fast    7 SRAMs, own offset 0.116 ns (lb0) to 0.178 ns (lb1), target 0.080 to 0.250 ns
   PASS   clock_spread        clk 0.348 ns max - min over 4914 flops, late at the slow corner, target at most 0.390 ns
   PASS   clock_insertion     clk mean 1.948 ns over 4914 flops, late at the slow corner, target at most 2.000 ns

The SRAM clocks hang below the same chain as their capture flops, so their own
offsets did not move. The settings of R26 are those of commit 708b80c, which
release 1.2's run R27 rebuilt from a clean checkout (runs/r15_release_1_2.rst).

Before and after
================

Clock figures are the own target check's (late arrivals at the slow corner,
on its extraction); slacks are the path-class report's (``scripts/path_classes.tcl``)
on the same extraction, setup at the slow corner and hold at the fast one.
R22's and R26's rows come from their final databases; R21's are release 1.2's
first layout of the grade, whose figures equal R20's.

.. table:: Clock tree

   ==========================  =========  =========  =========
   Figure                      R21        R22        R26
   ==========================  =========  =========  =========
   clk insertion, mean         1.983      2.025      1.948
   clk spread                  0.531      0.353      0.348
   clk arrival, min            1.780      1.885      1.803
   clk arrival, max            2.311      2.237      2.151
   SRAM offset, slow           0.28-0.49  0.28-0.49  0.28-0.49
   SRAM offset, fast           0.12-0.18  0.12-0.18  0.12-0.18
   ==========================  =========  =========  =========

.. table:: SRAM read and enable slack, slow corner (ns)

   ================================  =========  =========  =========  =========
   SRAM                              read R22   read R26   A_MEN R26  A_WEN R26
   ================================  =========  =========  =========  =========
   u_gradient.u_lb0                  0.459      0.459      4.667      4.007
   u_gradient.u_lb1                  0.640      0.640      3.752      4.380
   u_region_merge.u_label_ram        0.796      0.796      4.562      3.821
   u_region_merge.u_parent_ram       0.792      0.792      4.540      3.966
   u_region_merge.u_region_ram       0.607      0.607      3.970      4.261
   u_tile_accum.u_hist               0.585      0.585      3.958      3.777
   u_tile_accum.u_tensor             0.499      0.499      4.151      3.792
   ================================  =========  =========  =========  =========

R20's worst SRAM read was 0.459 ns (lb0) and its worst enable 3.751 ns
(lb1, ``A_MEN``), as runs/r12_speed_grade.rst gives.

.. table:: Worst paths by class (setup / hold, ns)

   ========================  ===============  ===============  ===============
   Class                     R20              R22              R26
   ========================  ===============  ===============  ===============
   SRAM read data            0.459 / 1.577    0.459 / 1.577    0.459 / 1.578
   SRAM enables              3.751 / --       3.752 / 0.101    3.752 / 0.101
   SRAM address and data     --               3.752 / 0.098    3.765 / 0.135
   core reset recovery       2.898 / 0.400    2.391 / 0.428    2.474 / 0.428
   scan_en (flow bound)      4.552 / --       3.929 / --       3.928 / --
   input ports               --               0.088 / 0.093    0.411 / 0.093
   output ports              --               0.831 / 0.106    0.612 / 0.116
   flop to flop              0.024 / 0.079    0.062 / 0.093    0.024 / 0.092
   ========================  ===============  ===============  ===============

The dashes are figures that R20's record does not give. In R26 the worst
flop-to-flop path is R20's (``u_tile_accum.acc_sxy[20]``), now ending at
+0.024 ns again. R22's worst input path ended at the enable of a ranker clock
gate (``u_ranker.inferred_gate_2/GATE``, +0.088 ns); R26's ends at a flop of the
pixel input (+0.411 ns).
