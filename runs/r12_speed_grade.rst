===========================================
R18 to R20: closing the 160 MHz speed grade
===========================================

The speed grade is revision A's netlist timed at 6.25 ns (``REVISION=a160``,
configuration ``sifaka_rpe_a160``). Its layout starts from revision A's grid
database through ``flow/eco_start.tcl``, the shared stage scripts run
unchanged from the grade's run folder, and the grade's own steps follow the
shared placement stage (``flow/grade_trees.tcl``) and the shared clock-tree
stage (``flow/grade_cts.tcl``). The trials R18 to R20 ran on the working tree
between commits 7a24ce0 and b2163dc and on b2163dc, each at five threads
through scan stitching and at six (R18) or eight (R19, R20) threads from the
clock tree on. Revision A's layout used for comparison was rebuilt at four
threads from release 1.1's inputs (stage keys equal to those of release 1.1).

Starting point
==============

Revision A's layout timed with the grade's constraints (``scripts/path_classes.tcl``
on its final database and extraction) fails by 0.70 ns, on the path that the
release 1.1 review named: ``u_ranker.read_pointer[1]`` through an
``sg13g2_nor2_1`` and four ``sg13g2_buf_1`` to ``u_cand_out.m_axis_cand_tdata[47]``.

.. code-block:: text

   class                      setup_ns    hold_ns  worst setup endpoint
   SRAM read data                0.129      1.675  u_tile_accum.tensor_capture[61]$_DFF_PN0_/D
   core reset recovery           0.887      0.266  u_gradient.sobel_mag_y_even[2]$_DFF_PN0_/RESET_B
   input ports                  -0.106      0.069  u_pixel_in.u_pair_gate.u_cell/GATE
   flop to flop                 -0.703      0.072  u_cand_out.m_axis_cand_tdata[47]$_DFF_PN0_/D

Synthesis at 6,250 ps gave the same netlist as at 7,140 ps (31,515 cells,
939,649 um2 without buffers in both). The ABC script maps for minimum delay
with area recovery and has no delay target, so the period does not reach the
mapper. The grade's netlist is therefore revision A's, and no RTL patch was
needed.

R18: fanout trees without sg13g2_buf_1, SRAM clock advance
==========================================================

R18 bans ``sg13g2_buf_1`` from repair (setting ``DONT_USE_CELLS``), so that
placement's 4,442 fanout buffers are at least ``sg13g2_buf_2``, and advances
every SRAM's clock by moving its clock buffer's input up the tree. The shared
tree stage ended at -0.445 ns on a chain of 38 single-load ``rebuffer`` cells
that its setup repair had strung on ``u_tile_accum.acc_sxx[1]`` (each 0.11 ns,
the path's hold slack through them 1.74 ns). The grade's tree step removes
such chains (34 in R18) and repairs setup without new buffers, which gave
-0.052 ns. The routed repair closed the layout.

.. code-block:: text

   Final
   Setup WNS        0.051 ns (slow corner)
   Hold WNS         0.054 ns (fast corner)

The signoff command's timing, placement and frozen checks passed on R18
(slack 39 of 39, clocks 16 of 16, electrical 19 of 19, frozen 5 of 5 against
revision A's final database with TopMetal1), at 648,650 um2 of cells (61.27 %
placed). The own target check measured the ``clk`` insertion at 2.080 ns and
the spread at 0.544 ns at the slow corner, both over the grade's targets
(2.00 and 0.39 ns).

R19: planned scan_en and reset trees, clock gate output buffers
===============================================================

At 6.25 ns the ``scan_en`` repair tree took 5.86 ns through 947 buffers, with
0.005 ns left against its bound, and the core reset tree 803 buffers. R19
replaces both trees, and the APB reset's, with planned trees of at most 8
loads a buffer (``GRADE_TREES``), and gives the five clock gates whose output
slew was over 0.25 ns (up to 0.51 ns, driving a subtree root and its fanout
copies) a ``sg13g2_buf_8`` of their own. The scan enables then arrive at
2.76 ns and the reset recovery slack rose from 1.40 to 2.95 ns. Setup closed
(+0.025 ns) at 61.19 %, but the clock spread rose to 0.642 ns, so the gate
buffers did not help the tree. The tree step also removes the input buffer
that placement put at the ``scan_en`` pin, so the pin drives the tree's two
top ``sg13g2_buf_16`` across the core. The signoff command's electrical check
passes on it, and it is left as it is.

R20: leaf balance, clock port buffer, SRAM input hold cells
===========================================================

R20 keeps R19's steps and adds three. Leaf nets whose flops arrive more than
0.12 ns ahead of the 75th percentile of the leaf means get one
``sg13g2_buf_2`` (175 nets). A ``sg13g2_buf_16`` beside the ``clk`` pin drives
the wire to the tree's root buffers. The 315 hold cells that fed SRAM inputs
only, put there with ideal clocks or before the advance, are removed ahead of
hold repair.

.. code-block:: text

   SRAM read data                0.459      1.577  u_gradient.lb0_capture[47]$_DFF_PN0_/D
   SRAM enables                  3.751      0.101  u_gradient.u_lb1.u_macro/A_MEN
   core reset recovery           2.898      0.400  u_ranker.g_entry[13].first_col[2]$_DFF_PN0_/RESET_B
   scan_en (flow bound)          4.552          -  u_ranker.read_pointer[1]$_DFF_PN0_/SCE
   flop to flop                  0.024      0.079  u_tile_accum.acc_sxy[20]$_DFF_PN0_/D

The signoff command's whole run on R20 (its nets renamed apart from the
instance names that the planned trees and the balance gave them, which the
command's netlist reader refused, and which the committed steps now avoid)
passed 30 checks, among them slack, clocks, electrical, frozen (5 of 5, with
TopMetal1), drc, lvs, routing, antenna, equiv, rtl, crossings, gatesim and
power (38.9 mW). It failed only the record check, for want of a row for the
grade in runs/signoff.csv. Its faults are planted only at a release and did
not run.

Before and after
================

The figures of the three trials are compared with revision A's layout in the
following table. Slacks are setup at the slow corner and hold at the fast
corner on the flow's extraction, and the clock figures are the own target
check's (late arrivals, slow corner).

.. table:: Speed grade trials

   ==========================  =========  =========  =========  =========
   Figure                      A at 6.25  R18        R19        R20
   ==========================  =========  =========  =========  =========
   Tree stage, after its step  --         -0.052     -0.014     -0.019
   Global route, repaired      --         -0.182     -0.370     -0.455
   Routed, before repair       --         -0.194     -0.128     -0.012
   Final setup (flow)          -0.703     +0.051     +0.025     +0.024
   Final hold (flow)           +0.072     +0.054     +0.053     +0.071
   SRAM read, worst            +0.129     +0.470     +0.460     +0.459
   SRAM enable, worst          +3.549     +3.319     +3.343     +3.751
   Reset recovery              +0.887     +1.400     +2.948     +2.898
   scan_en bound               +0.177     +0.088     +4.569     +4.552
   Placed utilization          59.9 %     61.27 %    61.19 %    61.29 %
   clk insertion, mean         2.070      2.080      2.060      1.978
   clk spread                  0.397      0.544      0.642      0.531
   SRAM offset, slow           --         0.30-0.50  0.29-0.49  0.28-0.49
   SRAM offset, fast           --         0.13-0.18  0.13-0.18  0.12-0.18
   ==========================  =========  =========  =========  =========

The first column's clock figures are R17's. R20 meets the insertion target and
every SRAM window, and misses the spread target of 0.39 ns.

Clock spread
============

Three attempts at the spread were made, and each was judged on the routed
layout's extraction. The clock gate buffers (R19) made it worse. Settings of
the shared tree stage alone (trunk buffers every 450 um, ``sg13g2_buf_16`` in
the buffer list, a cluster diameter of 100 um) were timed at the tree stage
and none moved the spread of the placement estimate by more than 0.03 ns.
The leaf balance (R20) brought it from 0.642 to 0.531 ns. The balance works
on the placement estimate, which read the spread at 0.74 ns where the
extraction reads 0.53 ns, and the late arrivals are spread evenly
(10th to 90th percentile 1.83 to 2.17 ns), so no one branch carries the miss.
A balance on the routed database's extraction, as an ECO, was not tried.
